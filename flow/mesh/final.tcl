# ============================================================================
# final.tcl
# Fill, checks and the final database, DEF and netlist of the top
# ============================================================================

source [file join [file dirname [info script]] timing.tcl]
open_timing $RESULTS_DIR/$::env(FINAL_SOURCE).odb $TIMING_CORNERS

# Fill
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $RESULTS_DIR/final.v

# Checks
set violations [rule_check_count $RESULTS_DIR/reports/final_drc.rpt]
extract_for_timing $RCX_RULES
read_constraints
set table [slack_table "Slack on extracted wires"]
puts $table
set clocks [clock_table "Late clock arrival on extracted wires at the slow corner, derated, in ps"]
puts $clocks

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set out [open $RESULTS_DIR/reports/final.rpt w]
puts $out $table
puts $out ""
puts $out $clocks
puts $out ""
puts $out [format "%-40s %10d" "top standard cells, no taps or fill" $cells]
puts $out [format "%-40s %10.1f um2" "their area" $area]
puts $out [format "%-40s %10d" "router DRC violations" $violations]
close $out
report_checks -path_delay max -group_path_count 10 > $RESULTS_DIR/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $RESULTS_DIR/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $RESULTS_DIR/reports/final_electrical.rpt
report_design_area >> $RESULTS_DIR/reports/final.rpt
