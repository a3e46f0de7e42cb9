# ============================================================================
# load.tcl
# Settings, libraries and stage databases of the tile
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Procedures that wrap the router's own options
source $::env(PNR_HOOKS)

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# Constraints of each mode. Repair works in the first, with the scan
# enable left free.
set MODE_SDC [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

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

# ----------------------------------------------------------------------------
# Stages behind the clock tree
# ----------------------------------------------------------------------------

# Each corner's libraries are read under the corner's name.
proc read_corner_libraries {corners} {
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::CORNER_LIBS $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corner_stage {name corners} {
  read_corner_libraries $corners
  read_db [file join $::results_dir $name.odb]
  source $::PLATFORM_DIR/setRC.tcl
  set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLOCK_LAYER-$::MAX_ROUTING_LAYER
}

# The constraints of one mode, read once the parasitics are in place,
# because the port budgets then count from the mean arrival of the tree.
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc [dict get $::MODE_SDC $mode]
  set_propagated_clock [all_clocks]
}

# Cells, area and threshold shares of the stage, taps and fill left out
proc layout_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set figures [dict create cells 0 flops 0 clock_cells 0 cell_area 0.0 tap_area 0.0 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] == "CORE_WELLTAP"} {
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match SDF* [$master getName]]} {
      dict incr figures flops
    }
    set output [$inst getFirstOutput]
    if {$output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK"
        && ![string match SDF* [$master getName]]} {
      dict incr figures clock_cells
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr figures $flavor
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set figures core_area $core_area
  dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area]) / $core_area}]
  dict set figures slvt_share [expr {100.0 * [dict get $figures SL] / [dict get $figures cells]}]
  return $figures
}

# Earliest and latest clock arrival at the register clock pins of one
# corner, derates included, from the rising-edge latency report
proc clock_arrivals {corner} {
  tee -quiet -variable text [list report_clock_latency -scenes $corner -digits 1]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
    error "no clock latency at the $corner corner:\n$text"
  }
  return [list $early $late]
}

# Setup and hold of both modes at the loaded corners, clock insertion and
# cell figures, written to the stage's report. The parasitics must be in
# place, and the session is left in the last mode.
proc report_stage {stage {extra {}}} {
  set lines [list [format "%-34s %12s" figure value]]
  foreach mode [dict keys $::MODE_SDC] {
    read_mode $mode
    foreach corner $::REPAIR_CORNERS {
      lappend lines [format "%-34s %12.1f ps" "$mode setup WNS at $corner" [worst_slack -max -corner $corner]]
      lappend lines [format "%-34s %12.1f ps" "$mode setup TNS at $corner" [total_negative_slack -max -corner $corner]]
      lappend lines [format "%-34s %12.1f ps" "$mode hold worst at $corner" [worst_slack -min -corner $corner]]
      lappend lines [format "%-34s %12.1f ps" "$mode hold TNS at $corner" [total_negative_slack -min -corner $corner]]
    }
    if {$mode == "func"} {
      lassign [clock_arrivals slow] early late
      set insertion [list \
        [format "%-34s %12.1f ps" "clock insertion at slow, latest" $late] \
        [format "%-34s %12.1f ps" "clock insertion at slow, earliest" $early] \
        [format "%-34s %12.1f ps" "clock insertion budget" $::INSERTION_LIMIT]]
      report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > [file join $::reports_dir ${stage}_setup.rpt]
      report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 \
        > [file join $::reports_dir ${stage}_hold.rpt]
    }
  }
  set figures [layout_figures]
  lappend lines {*}$insertion
  foreach {key label} {cells "cells without taps or fill" flops "scan flops" clock_cells "clock tree cells"} {
    lappend lines [format "%-34s %12d" $label [dict get $figures $key]]
  }
  lappend lines [format "%-34s %12.1f um2" "cell area" [dict get $figures cell_area]]
  lappend lines [format "%-34s %12.1f %%" "utilization, cells and taps" [dict get $figures utilization]]
  lappend lines [format "%-34s %12.1f %%" "SLVT share" [dict get $figures slvt_share]]
  foreach {label value} $extra {
    lappend lines [format "%-34s %12s" $label $value]
  }

  set report [open [file join $::reports_dir $stage.rpt] w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}

# Checks the routed layout and returns the violation count that the
# checker reports, with the violations themselves in the stage's report
proc drc_count {stage} {
  return [rule_check_count [file join $::reports_dir ${stage}_drc.rpt]]
}

# Extracts the routed tile, writes STAGE.spef and reads it back for each
# loaded corner, as sign-off does.
proc read_extracted_parasitics {stage} {
  set spef [file join $::results_dir $stage.spef]
  extract_parasitics -ext_model_file $::RCX_RULES
  write_spef $spef
  foreach corner $::loaded_corners {
    read_spef -corner $corner $spef
  }
}

# Each view is written under a temporary name and renamed once complete,
# because the top reads them while the tile is rebuilt.
proc write_atomic {command path} {
  set partial $path.writing
  {*}$command $partial
  if {![file exists $partial] || [file size $partial] == 0} {
    error "nothing written to $partial"
  }
  file rename -force $partial $path
}
