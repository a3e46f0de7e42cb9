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

proc clock_label {clock} {
  if {$clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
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

# Slack of each path group and clock pair
#
# Each launch clock is searched alone, so that an endpoint that two clocks
# reach counts under both. Paths from unclocked inputs (the reset bounds)
# come from the search over every clock, where an endpoint that such an
# input shares with a clocked path counts under the worse of the two.
proc add_ends {rows_name ends check keep_unclocked} {
  upvar $rows_name rows
  foreach end $ends {
    set launch [clock_label [$end startpoint_clock]]
    if {$keep_unclocked != ($launch eq "-")} {
      continue
    }
    set key [list $check [$end path_group_name] $launch [clock_label [$end endpoint_clock]]]
    set slack [get_property $end slack]
    if {![dict exists $rows $key]} {
      dict set rows $key [list $slack 0.0 0 0 {} {}]
    }
    lassign [dict get $rows $key] worst total failing count starts finishes
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    incr count
    if {$launch eq "-"} {
      lappend starts [get_property $end startpoint]
    }
    if {[lindex $key 3] eq "-"} {
      lappend finishes [get_property $end endpoint]
    }
    dict set rows $key [list $worst $total $failing $count $starts $finishes]
  }
}

set rows {}
foreach {side check} {max setup min hold} {
  foreach clock [all_clocks] {
    add_ends rows [find_timing_paths -path_delay $side -from $clock \
      -group_path_count 100000000 -endpoint_path_count 1] $check 0
  }
  add_ends rows [find_timing_paths -path_delay $side \
    -group_path_count 100000000 -endpoint_path_count 1] $check 1
}

# A clock that times no path would leave its group out of every report.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set seen 0
  dict for {key row} $rows {
    if {$name in [lrange $key 2 3]} {
      set seen 1
    }
  }
  if {!$seen} {
    error "clock $name times no path"
  }
}

lappend lines ""
lappend lines "Slack of each path group and clock pair, ps (- is no clock)"
lappend lines ""
lappend lines [format "%-6s %-12s %-10s %-10s %10s %10s %8s %10s" \
  check "path group" launch capture WNS TNS failing endpoints]
set keys [lsort -index 0 -decreasing [lsort -index 1 [lsort -index 2 [lsort -index 3 [dict keys $rows]]]]]
foreach key $keys {
  lassign [dict get $rows $key] worst total failing count
  lappend lines [format "%-6s %-12s %-10s %-10s %10.1f %10.1f %8d %10d" {*}$key $worst $total $failing $count]
}

set report [open $out w]
puts $report [join $lines \n]
puts $report ""
puts $report "Worst setup paths of each path group"
close $report

# Worst paths of each path group
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out
set report [open $out a]
puts $report ""
puts $report "Worst hold paths of each path group"
close $report
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out

# Worst paths of each clock pair in a shared group
#
# The crossings and reset bounds share one group, whose worst paths above
# can all come from one pair.
foreach key $keys {
  lassign $key check group launch capture
  set pairs [llength [lsearch -all -exact -index 1 [lsearch -all -inline -exact -index 0 $keys $check] $group]]
  if {$pairs < 2} {
    continue
  }
  lassign [dict get $rows $key] worst total failing count starts finishes
  set from [expr {$launch eq "-" ? [lsort -unique $starts] : [get_clocks $launch]}]
  set to   [expr {$capture eq "-" ? [lsort -unique $finishes] : [get_clocks $capture]}]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set report [open $out a]
  puts $report ""
  puts $report "Worst $check paths of group $group from $launch to $capture"
  close $report
  report_checks -path_delay $side -path_group [list $group] -from $from -to $to \
    -group_path_count $paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $out
}

puts [join $lines \n]
