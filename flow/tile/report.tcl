# ============================================================================
# report.tcl
# Timing, area and cell reports of the placed tile
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage place
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > [file join $reports_dir place_paths.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports_dir place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir place_electrical.rpt]
check_setup -verbose > [file join $reports_dir place_constraints.rpt]

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]

proc worst_slack_between {from to} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
  return [sta::time_sta_ui [$path slack]]
}
set slack_registers [worst_slack_between [all_registers -clock_pins] [all_registers -data_pins]]
set slack_inputs    [worst_slack_between [all_inputs] [all_registers -data_pins]]
set slack_outputs   [worst_slack_between [all_registers -clock_pins] [all_outputs]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set taps 0
set flops 0
set cell_area 0.0
set tap_area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines [list \
  [format "%-28s %12s"       figure value] \
  [format "%-28s %12.1f ps"  "setup WNS at SS" $wns] \
  [format "%-28s %12.1f ps"  "setup TNS at SS" $tns] \
  [format "%-28s %12d"       "failing endpoints" $failing] \
  [format "%-28s %12.1f ps"  "register to register" $slack_registers] \
  [format "%-28s %12.1f ps"  "input to register" $slack_inputs] \
  [format "%-28s %12.1f ps"  "register to output" $slack_outputs] \
  [format "%-28s %12d"       "cells without taps" $cells] \
  [format "%-28s %12d"       "taps and endcaps" $taps] \
  [format "%-28s %12d"       "scan flops" $flops] \
  [format "%-28s %12.1f um2" "cell area" $cell_area] \
  [format "%-28s %12.1f um2" "core area" $core_area] \
  [format "%-28s %12.1f %%"  "utilization, cells and taps" $utilization]]
dict for {flavor count} $flavors {
  lappend lines [format "%-28s %12.1f %%" "share of ${flavor}VT cells" [expr {100.0 * $count / $cells}]]
}
lappend lines [format "%-28s %12.1f ps" "WNS limit" $PLACED_WNS_LIMIT]

set summary [open [file join $reports_dir place_summary.rpt] w]
foreach line $lines {
  puts $summary $line
  puts $line
}
close $summary

if {$wns < $PLACED_WNS_LIMIT} {
  error "placed WNS of $wns ps misses the limit of $PLACED_WNS_LIMIT ps"
}
