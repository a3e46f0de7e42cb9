# ============================================================================
# timing_reports.tcl
# Timing summary and worst paths of one level
# ============================================================================

proc report_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc report_file {path} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  return $path
}

set top      [report_env REPORT_TOP]
set out      [report_env REPORT_OUT]
set paths    [report_env REPORT_PATHS]
file mkdir [file dirname $out]

# Libraries, netlist and parasitics
foreach lib [report_env REPORT_LIBERTY] {
  read_liberty [report_file $lib]
}
read_verilog [report_file [report_env REPORT_NETLIST]]
link_design $top
read_spef [report_file [report_env REPORT_SPEF]]

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc [report_file [report_env REPORT_SDC]]
set_propagated_clock [all_clocks]

# Drivers that the parasitics leave out are counted in the summary. Outputs
# that drive nothing, such as unused SRAM read data, are among them.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  error "parasitic annotation report not understood"
}

# Summary
set lines [list "Timing of $top" ""]
lappend lines [format "%-28s %s" netlist [report_env REPORT_NETLIST]]
lappend lines [format "%-28s %s" parasitics [report_env REPORT_SPEF]]
lappend lines [format "%-28s %s" constraints [report_env REPORT_SDC]]
lappend lines [format "%-28s %d, %d in part" "drivers without parasitics" $unannotated $partial]
lappend lines ""
foreach {side name} {max setup min hold} {
  set wns [sta::worst_slack -$side]
  if {abs($wns) > 1e20} {
    error "no $name path is timed"
  }
  lappend lines [format "%-28s %10.1f ps" "$name WNS" $wns]
  lappend lines [format "%-28s %10.1f ps" "$name TNS" [sta::total_negative_slack -$side]]
  lappend lines [format "%-28s %10d" "$name failing endpoints" [sta::endpoint_violation_count $side]]
}

set report [open $out w]
puts $report [join $lines \n]
puts $report ""
puts $report "Worst setup paths of each path group"
close $report

# Worst paths of each clock group
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out
set report [open $out a]
puts $report ""
puts $report "Worst hold paths of each path group"
close $report
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out

puts [join $lines \n]
