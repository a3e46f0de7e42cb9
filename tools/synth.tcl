# =============================================================================
# synth.tcl
# Synthesis of the tile or the mesh top
# =============================================================================

lassign $argv top out
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)

# Macros come last, because the first library sets the units.
foreach lib [concat $env(LIBERTY_FILES) $env(MACRO_LIBERTY_FILES)] {
  read_liberty $lib
}
foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# Flops without a scan twin are barred, because the scan swap after the
# floorplan replaces each flop by the scan flop of the same drive.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources [list -top $top]
foreach module $env(BLACKBOXES) {
  lappend sources -blackbox $module
}
read_rtl {*}$sources {*}$env(RTL_FILES)

# Registers keep their RTL names and polarity, and none is joined or
# dropped for being constant from reset, so that sign-off pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, which
# the constraints can name only once the tree is built. A latency of 0 on
# every clock makes synthesis count them from the registers' edge too.
foreach clock [all_clocks] {
  set_clock_latency 0 $clock
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------

set mix [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
    set flavor other
  }
  dict incr mix $flavor
  incr total
}

set report [open $out/threshold.txt w]
puts $report [format "%-8s %8s %8s" flavor cells share]
dict for {flavor count} $mix {
  puts $report [format "%-8s %8d %7.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-8s %8d" total $total]
close $report
