# ============================================================================
# load.tcl
# Settings, libraries and stage databases of the tile
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

proc read_libraries {} {
  foreach lib $::LIB_FILES {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db [file join $::results_dir $name.odb]
  read_sdc $::env(SDC_FILE)
  source $::PLATFORM_DIR/setRC.tcl
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc save_stage {name} {
  write_db [file join $::results_dir $name.odb]
}

# The net of a port, made if the netlist leaves the port unconnected
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net   [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
