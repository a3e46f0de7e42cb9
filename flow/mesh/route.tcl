# ============================================================================
# route.tcl
# Global route, repair on routed wires and detailed route of the top
# ============================================================================

source [file join [file dirname [info script]] timing.tcl]
open_timing $RESULTS_DIR/6_cts.odb $TIMING_CORNERS
read_constraints

# Global route
# M8 and M9 carry only power, so signals and clocks stop at M7.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -congestion_report_file $RESULTS_DIR/reports/congestion.rpt

# Balance on the global routes
# The tree was balanced on placement estimates, with clock wires on M5.
# Wires of the top's tree in the crowded south strip come out slower than
# that, and the routed top's registers arrived 81 ps after the tiles'
# registers (r025). A delay cell therefore leaves a branch whose sinks
# arrive later than the tolerance after the tiles' registers, as long as
# the branch has one, and the branch is routed again.
estimate_parasitics -global_routing
set block [ord::get_db_block]

# The delay cell of a branch that drives no other delay cell
proc last_delay_cell {branch} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^clk_delay_${branch}\[0-9\]*\$" [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength [lsearch -all -inline -glob $loads clk_delay_*]] == 0} {
      return $inst
    }
  }
  return ""
}

set removed 0
for {set pass 0} {$pass < 4} {incr pass} {
  set target [tile_target]
  set late {}
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_delay_(top|sram_r\d_c\d)\d*$} [$inst getName] -> branch]} {
      lappend branches $branch
    }
  }
  foreach branch [lsort -unique $branches] {
    set offset [expr {[arrival [branch_sinks $branch]] - $target}]
    puts [format "branch %-14s %+6.1f ps from the tiles' registers" $branch $offset]
    if {$offset > $CLOCK_BALANCE_TOLERANCE} {
      lappend late $branch
    }
  }
  if {[llength $late] == 0} {
    break
  }
  global_route -start_incremental
  foreach branch $late {
    set inst [last_delay_cell $branch]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]

    # The tree's cells are kept from repair, which the netlist records.
    $inst setDoNotTouch 0
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
      }
    }
    puts "removed [$inst getName] from branch $branch"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "delay cells removed on global routes: $removed"

# Repair on the global routes
# Slew and load were repaired after the tree. A second electrical repair on
# global routes ran away here, adding buffers to nets that its own buffers
# had made, so only timing is repaired.
estimate_parasitics -global_routing
set before [slack_table "Slack at global route, before repair"]
puts $before
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set after [slack_table "Slack at global route, after repair"]
puts $after
check_placement -verbose

# Detailed route
detailed_route -output_drc $RESULTS_DIR/reports/route_drc.rpt -verbose 1

set out [open $RESULTS_DIR/reports/route.rpt w]
puts $out $before
puts $out ""
puts $out $after
close $out

write_db $RESULTS_DIR/7_route.odb
