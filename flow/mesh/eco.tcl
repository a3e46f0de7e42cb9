# ============================================================================
# eco.tcl
# Timing repair on the routed top, on extracted wires
# ============================================================================

source [file join [file dirname [info script]] timing.tcl]
open_timing $RESULTS_DIR/7_route.odb $TIMING_CORNERS
read_constraints

set block [ord::get_db_block]
extract_for_timing $RCX_RULES
set before [slack_table "Slack on extracted wires, before the ECO"]
puts $before

# Cells before the round, by master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Balance of the top's registers on extracted wires
# Global-route wires read the top's tree later than extraction does, so
# the delay cells that left the top's branch there can leave its registers
# early (41 ps before the tiles' registers in r025, which broke the flat
# hold at the scan outputs at FF). Where the registers lead by more than
# half a delay cell, one goes back in front of the top's tree.
global_route -start_incremental
set top_offset [expr {[arrival [branch_sinks top]] - [tile_target]}]
puts [format "top registers %+.1f ps from the tiles' registers" $top_offset]
if {$top_offset < -$CLOCK_DELAY_CELL_PS / 2.0} {
  set start [$block findInst clk_top_start]
  set net [[$start findITerm A] getNet]
  lassign [$start getLocation] x y
  $start setDoNotTouch 0
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [list clk_top_start/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_delay_top_eco -net_name clk_delay_top_eco
  $start setDoNotTouch 1
  $net setDoNotTouch 1
  set delay_net [[$start findITerm A] getNet]
  [[$delay_net getFirstOutput] getInst] setDoNotTouch 1
  $delay_net setDoNotTouch 1
  puts "inserted a delay cell in front of the top's tree"
}

# Output hold against the tiles' registers
# The top's constraints count its port budgets from the mean arrival at its
# own registers, but the mesh's ports count from all registers, which the
# tiles' registers set. At FF the tiles' latest registers arrive after the
# top's (27 ps in r025, where flat timing missed hold by 0.1 ps on
# m_axis_cor_tuser), so the core clock's outputs are held for that lead.
set fast_scene func_fast
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $TILE_MASTER} {
    lappend tile_pins [$inst findITerm clk]
  }
}
set tile_late [expr {[scene_arrival $tile_pins $fast_scene] + [tile_tree [mean_slew $tile_pins] fast]}]
set output_lead [expr {$tile_late - [scene_arrival [register_clock_pins] $fast_scene]}]
puts [format "tiles' latest registers at FF %+.1f ps from the top's registers" $output_lead]
if {$output_lead > 0} {
  set core_outputs [get_ports {s_axis_syn_tready m_axis_cor_tdata* m_axis_cor_tvalid m_axis_cor_tlast m_axis_cor_tuser}]
  for {set chain 0} {$chain < $CORE_CHAINS} {incr chain} {
    lappend core_outputs [get_ports "$SCAN_OUT_PORT\[$chain\]"]
  }
  foreach mode [dict keys $MODE_SDC] {
    set_mode $mode
    set_output_delay {*}[at_mean_arrival $CORE_CLOCK_PORT] -min [expr {-$output_lead}] $core_outputs
  }
  set_mode func
}

# Clock leaf slew
# The ingress slices sit beside their tile rows, so a leaf of their gated
# clock can span over 100 um with a few sinks, and its edge is slow at the
# far ones (62.8 and 66.3 ps at TT in the first tops of release 1.1, against
# 60). Such a leaf gets the largest tree cell, and a sink that is still slow
# gets a repeater beside it. A repeater halfway along the leaf landed in a
# channel next to the leaf, since the tiles lie between, and left the sink
# slower. Sign-off judges the edge at register clock pins only.
proc leaf_sinks {inst} {
  set sinks {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      set name "[string map {[ \\[ ] \\]} [[$term getInst] getName]]/[[$term getMTerm] getName]"
      lappend sinks [list $term $name [get_property [get_pins $name] slew_max]]
    }
  }
  return $sinks
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach inst $leaves {
  set worst [tcl::mathfunc::max 0.0 {*}[lmap sink [leaf_sinks $inst] {lindex $sink 2}]]
  if {$worst > $CLOCK_LEAF_SLEW_PS && [[$inst getMaster] getName] ne $CLOCK_LEAF_CELL} {
    puts [format "%s %s, sink slew %.1f ps, to %s" [$inst getName] [[$inst getMaster] getName] $worst $CLOCK_LEAF_CELL]
    replace_cell [$inst getName] $CLOCK_LEAF_CELL
  }
}
set repeaters 0
foreach inst $leaves {
  foreach sink [leaf_sinks $inst] {
    lassign $sink term name slew
    if {$slew <= $CLOCK_LEAF_SLEW_PS} {
      continue
    }
    lassign [[$term getInst] getLocation] sink_x sink_y
    set x [ord::dbu_to_microns $sink_x]
    set y [ord::dbu_to_microns $sink_y]
    puts [format "%s, sink slew %.1f ps, repeater at %.1f %.1f um" $name $slew $x $y]
    insert_buffer -buffer_cell $CLOCK_REPEATER_CELL -load_pins [list $name] -location [list $x $y] \
      -buffer_name clk_leaf_repeater_$repeaters -net_name clk_leaf_repeater_$repeaters
    incr repeaters
  }
}

# Repair
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN

# Only new and resized cells move. The others are locked around the
# legalization and set free again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
}
global_route -end_incremental
detailed_route -output_drc $RESULTS_DIR/reports/eco_drc.rpt -verbose 1
global_connect

extract_for_timing $RCX_RULES
set after [slack_table "Slack on extracted wires, after the ECO"]
puts $after

set out [open $RESULTS_DIR/reports/eco.rpt w]
puts $out $before
puts $out ""
puts $out $after
puts $out ""
puts $out [format "%-40s %8d" "cells added or resized" $changed]
close $out

write_db $RESULTS_DIR/7_eco.odb
