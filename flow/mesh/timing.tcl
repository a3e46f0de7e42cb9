# ============================================================================
# timing.tcl
# Modes, corners and libraries of the timing stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# Libraries of one corner, the tile's view and the SRAM's among them
proc corner_libraries {corner} {
  return [concat $::CORNER_LIB_FILES($corner) \
    [list $::SRAM_LIB $::env(TILE_VIEWS)/$::TILE_MASTER\_$corner.lib]]
}

# Reads a stage's database and times it in every mode at the given
# corners, one scene for each pair.
proc open_timing {database corners} {
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
  }
  read_db $database
  read_modes
  foreach mode [dict keys $::MODE_SDC] {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  source $::SET_RC_TCL
  set_dont_use $::DONT_USE_CELLS
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# The shift mode leaves scan_en free in the layout, because a clock gate
# whose test enable is held at 1 passes no edge in the timer, which would
# leave the gated registers' shift paths without hold repair.
proc read_modes {} {
  dict for {mode sdc} $::MODE_SDC {
    read_sdc -mode $mode $sdc
  }
  set_mode shift
  unset_case_analysis [get_ports $::SCAN_ENABLE_PORT]
  # Sign-off holds scan_en at 1 in this mode, so no path starts at it
  # there; freed here for hold alone, it must not pose as a crossing.
  set_false_path -setup -from [get_ports $::SCAN_ENABLE_PORT]
  set_mode func
}

# Constraints behind the tree: port budgets then count from the mean
# arrival at the top's registers.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_modes
  foreach mode [dict keys $::MODE_SDC] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Worst setup and hold slack and their totals in each scene, in ps
proc slack_table {title} {
  set lines [list $title [format "  %-12s %10s %12s %10s %12s" scene "WNS (ps)" "TNS (ps)" "hold (ps)" "hold TNS"]]
  foreach scene [sta::scenes] {
    lappend lines [format "  %-12s %10.1f %12.1f %10.1f %12.1f" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return [join $lines \n]
}

# Latest clock tree delay inside the tile at the slow corner, from its
# view, at the given slew at its clock pin. The table's first entry holds
# for an ideal edge and reads 6 to 8 ps short of the trunk's real slew.
proc tile_tree {slew {corner slow}} {
  set in [open $::env(TILE_VIEWS)/$::TILE_MASTER\_$corner.lib]
  set text [read $in]
  close $in
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"} \
          $text -> template values]} {
    error "the tile's slow view gives no clock tree delay"
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*?index_1\\(\"(\[^\"\]+)\"" $text -> slews]} {
    error "the tile's slow view has no template $template"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  if {[llength $slews] != [llength $values] || [llength $slews] < 2} {
    error "the tile's clock tree table does not match its template"
  }

  # Linear between the two entries around the slew, and beyond the table
  # along its last step
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
  lassign [lrange $values $i [expr {$i + 1}]] v0 v1
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Mean late rising slew at a list of pins
proc mean_slew {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] slew_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Mean late arrival at a list of pins. The slow corner gives the late
# arrival in every scene.
proc arrival {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the top's own edge-triggered registers on the core clock
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::CORE_CLOCK_PORT] -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] ni [list $::TILE_MASTER $::SRAM_MASTER]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Late arrivals at the tiles, the SRAMs and the top's registers
proc clock_table {title} {
  set tiles {}
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::TILE_MASTER} {
      lappend tiles [$inst findITerm clk]
    } elseif {$master eq $::SRAM_MASTER} {
      lappend srams [$inst findITerm clk]
    }
  }
  set registers [register_clock_pins]
  set tile_pin [arrival $tiles]
  set times [lmap iterm $registers {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
  set sram_times [lmap iterm $srams {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
  set tile_times [lmap iterm $tiles {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
  set lines [list $title]
  lappend lines [format "  %-44s %8.1f to %.1f" "tile clock pins" [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times]]
  set tree [tile_tree [mean_slew $tiles]]
  lappend lines [format "  %-44s %8.1f" "tile tree, from its slow view" $tree]
  lappend lines [format "  %-44s %8.1f" "tile registers, flat (pin mean plus tree)" [expr {$tile_pin + $tree}]]
  lappend lines [format "  %-44s %8.1f to %.1f" "SRAM clock pins" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
  lappend lines [format "  %-44s %8.1f to %.1f" "top registers" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  lappend lines [format "  %-44s %8.1f" "top registers, mean" [arrival $registers]]
  return [join $lines \n]
}

# Clock pins of a branch of the tree: the top's registers, or the SRAM pair
# of one tile
proc branch_sinks {branch} {
  if {$branch eq "top"} {
    return [register_clock_pins]
  }
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_${branch}_* [$inst getName]] && [[$inst getMaster] getName] eq $::SRAM_MASTER} {
      lappend sinks [$inst findITerm clk]
    }
  }
  return $sinks
}

# Late arrival at the tiles' registers: the mean at their clock pins plus
# the tree inside the tile
proc tile_target {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::TILE_MASTER} {
      lappend pins [$inst findITerm clk]
    }
  }
  return [expr {[arrival $pins] + [tile_tree [mean_slew $pins]]}]
}

# Mean late arrival of the rising edge at a list of pins in one scene
proc scene_arrival {pins scene} {
  set total 0.0
  foreach iterm $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [sta::db_to_sta_pin $iterm]]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "no rising arrival at [[$iterm getInst] getName] in $scene"
    }
    set total [expr {$total + $late}]
  }
  return [expr {$total / [llength $pins]}]
}

