# ============================================================================
# cts.tcl
# Clock tree from the inner-edge pin and repair at both corners
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_corner_stage place $REPAIR_CORNERS
set_dont_use $DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The constraints are read with ideal clocks while the tree is built.
set clock_tree_built 0
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# The skew bound goes to the tree builder through the tool's own options.
clock_tree_synthesis \
  -root_buf $CTS_ROOT_BUFFER \
  -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  {*}[tree_options $CTS_MAX_SKEW 0]

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# A lockup latch drives scan_out from the falling edge, which leaves 125 ps
# of the functional mode's 500 ps scan budget to its clock arrival above
# the mean, and a leaf of the tree arrives later than that. Each latch is
# moved to the input net of its leaf buffer, one level up the tree.
set block [ord::get_db_block]
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set clock_pin [[$block findInst "scan_lockup_$c"] findITerm CLK]
  set leaf_net  [$clock_pin getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set upper_net [[[$iterm getInst] getFirstInput] getNet]
      if {[$upper_net getSigType] == "CLOCK"} {
        $clock_pin disconnect
        $clock_pin connect $upper_net
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_order.tcl]
set lockups {}
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  lappend lockups "scan_lockup_$c"
}
lassign [regroup_chains $lockups] links_before links_after
puts "scan chain links between clock leaves: $links_before before the regrouping, $links_after after"

detailed_placement
global_connect
estimate_parasitics -placement
read_mode func

report_clock_latency -scenes slow -digits 1
report_clock_skew -scenes slow -digits 1
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# With the scan enable free, the shift paths from each flop to the next
# chain input are timed beside the functional ones, so hold is repaired
# for both modes at once. Hold buffers take setup slack from the paths they
# sit on, so setup is repaired again after them, and hold once more.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -repair_tns $TNS_END_PERCENT
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}[hold_repair_options]
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -repair_tns $TNS_END_PERCENT
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}[hold_repair_options]
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

save_stage cts

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts [list "chain links between clock leaves" "$links_before to $links_after"]
