# ============================================================================
# global_route.tcl
# Global route, repair on its wires, and the gate to detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_corner_stage cts $REPAIR_CORNERS
set_dont_use $DONT_USE_CELLS

foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Runs the router and returns the total overflow of its final congestion
# report. Congestion is allowed, so that a crowded die is reported here
# rather than lost in an error.
proc route_globally {} {
  return [route_report [list global_route -verbose -allow_congestion \
    -congestion_report_file [file join $::reports_dir groute_congestion.rpt]]]
}

# Runs a router command and returns the total overflow of its final
# congestion report
proc route_report {command} {
  tee -variable text $command
  puts $text
  if {![regexp {Final congestion report.*?\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "no overflow figure in the global router's report"
  }
  return $overflow
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The clock nets are known to the router from the constraints, which are
# read first.
estimate_parasitics -placement
read_mode func
set overflow [route_globally]
estimate_parasitics -global_routing
read_mode func
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair on the global routes runs only where the tree's estimate was too
# hopeful, because each change reroutes its nets.
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
# The routes are updated only for the nets that the repair touched: made
# anew, the whole die ended with one track of overflow where the first
# route had none.
if {$setup_slack < $GROUTE_SETUP_MARGIN || $hold_slack < 0} {
  global_route -start_incremental
  unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
  repair_design
  repair_timing -setup -setup_margin $GROUTE_SETUP_MARGIN -repair_tns $TNS_END_PERCENT
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}[hold_repair_options]
  set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
  detailed_placement
  global_connect
  set overflow [route_report {global_route -end_incremental -verbose}]
  estimate_parasitics -global_routing
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

# Detailed routing starts only from a die without overflow whose timing
# is nearly met.
set setup_slack [worst_slack -max]
set failures {}
if {$overflow > 0} {
  lappend failures "global route overflow $overflow"
}
if {$setup_slack < $ROUTE_WNS_LIMIT} {
  lappend failures "setup WNS $setup_slack ps below $ROUTE_WNS_LIMIT ps"
}

if {[llength $failures] > 0} {
  save_stage groute_rejected
} else {
  save_stage groute
}
report_stage groute [list "global route overflow" $overflow]
if {[llength $failures] > 0} {
  error "global route rejected: [join $failures {; }]"
}
