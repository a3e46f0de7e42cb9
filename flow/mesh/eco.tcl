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

# Input hold against the tiles' registers
# Flat timing counts the mesh's inputs from the mean of all registers, which
# the tiles' registers set, and the top's registers arrive after them (87 ps
# at SS in the first top of release 1.1, where flat timing missed hold on
# syndrome and scan inputs by 4.9 ps at FF). The core clock's inputs are held
# for the larger lag of the two corners.
set input_lag 0.0
foreach scene {func_slow func_fast} corner {slow fast} {
  set tile_mean [expr {[scene_arrival $tile_pins $scene] + [tile_tree [mean_slew $tile_pins] $corner]}]
  set input_lag [expr {max($input_lag, [scene_arrival [register_clock_pins] $scene] - $tile_mean)}]
}
puts [format "top's registers %+.1f ps after the tiles' registers, worst corner" $input_lag]
if {$input_lag > 0} {
  set core_inputs [get_ports {s_axis_syn_tdata* s_axis_syn_tvalid s_axis_syn_tlast s_axis_syn_tuser m_axis_cor_tready scan_en scan_mode}]
  for {set chain 0} {$chain < $CORE_CHAINS} {incr chain} {
    lappend core_inputs [get_ports "$SCAN_IN_PORT\[$chain\]"]
  }
  foreach mode [dict keys $MODE_SDC] {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival $CORE_CLOCK_PORT] -min [expr {-$input_lag}] $core_inputs
  }
  set_mode func
}

# Clock tree detours
# The branch points of the ingress slices' gated clocks fall on the tiles,
# so their buffers are legalized into the strips, and a leaf that stands
# beside its grandparent can hang from a parent at the other end of the die
# (a slice 1 leaf at 77.6, 172.3 um from a buffer at 23.8, 8.4 um, 428 um of
# wire, set the flat insertion of the first top of release 1.1 at 609.9 ps).
# A clock buffer whose path through its parent is longer than the straight
# one from its grandparent by over CLOCK_DETOUR_UM is driven by the
# grandparent, where the parent keeps another load.
proc driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  return [[$net getFirstOutput] getInst]
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

set detours {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set parent [driver_of $inst]
  if {$parent eq "" || ![string match clkbuf_* [$parent getName]]} {
    continue
  }
  set grandparent [driver_of $parent]
  if {$grandparent eq ""} {
    continue
  }
  set detour [expr {[distance $grandparent $parent] + [distance $parent $inst] - [distance $grandparent $inst]}]
  set parent_net [[$inst findITerm A] getNet]
  if {$detour > $CLOCK_DETOUR_UM && [llength [$parent_net getITerms]] > 2} {
    lappend detours [list $inst $parent $grandparent $detour]
  }
}
foreach detour $detours {
  lassign $detour inst parent grandparent length
  set input [$inst findITerm A]
  set target [[$parent findITerm A] getNet]
  puts [format "%s from %s to %s, %.1f um of detour" [$inst getName] [$parent getName] [$grandparent getName] $length]
  $input disconnect
  $input connect $target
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
