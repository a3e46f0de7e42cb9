# ============================================================================
# eco.tcl
# Timing repair on the routed top, on extracted wires
# ============================================================================

source [file join [file dirname [info script]] timing.tcl]
open_timing $RESULTS_DIR/7_route.odb $TIMING_CORNERS

set block [ord::get_db_block]
extract_for_timing $RCX_RULES
read_constraints
set before [slack_table "Slack on extracted wires, before the ECO"]
puts $before

# Cells before the round, by master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The round repairs data paths only. The clock tree, its cells and the
# constraints stay as the tree and route stages left them.
global_route -start_incremental
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $HOLD_SETUP_MARGIN {*}[hold_repair_options]

# Slew on routed detours
# A net over its slew limit on extracted wires gets a buffer beside its
# driver for all its loads. The electrical repair of the whole design on
# routed wires added 3,601 cells and lost setup (r041).
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set slow_nets [get_full_name $net] 1
  }
}
if {[dict size $slow_nets] == 0 && [string match *VIOLATED* $slew_report]} {
  error "the slew report names violations that this round could not read"
}
set slew_buffers 0
foreach net_name [dict keys $slow_nets] {
  set db_net [$block findNet $net_name]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set box [$driver getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $ECO_SLEW_BUFFER -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_$slew_buffers
  incr slew_buffers
}
puts "slew buffers: $slew_buffers"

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
read_constraints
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
