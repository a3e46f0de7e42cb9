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
# The tree stage set the balance, and this stage moves no clock cell; the
# arrivals are only reported. The port budgets count from the register
# nearest the mean arrival, so the constraints are read again once the
# wires are known. Read on bare wires, they took a register 25 ps after
# the mean and read the top's worst input paths 22 ps short of sign-off
# (r043).
estimate_parasitics -global_routing
read_constraints
set clocks [clock_table "Late clock arrival at the slow corner on global routes, derated, in ps"]
puts $clocks

# Repair on the global routes
# Slew and load were repaired after the tree. A second electrical repair on
# global routes ran away here, adding buffers to nets that its own buffers
# had made, so only setup is repaired. Global routes read the long clock
# wires of the SRAM branches 40 to 60 ps slower than extraction does, so
# hold repair here buffered over 1,000 SRAM request and strip paths that
# met hold on extracted wires (r036, r037); hold waits for the ECO.
estimate_parasitics -global_routing
set before [slack_table "Slack at global route, before repair"]
puts $before
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set after [slack_table "Slack at global route, after repair"]
puts $after
check_placement -verbose

# Detailed route
detailed_route -output_drc $RESULTS_DIR/reports/route_drc.rpt -verbose 1

set out [open $RESULTS_DIR/reports/route.rpt w]
puts $out $clocks
puts $out ""
puts $out $before
puts $out ""
puts $out $after
close $out

write_db $RESULTS_DIR/7_route.odb
