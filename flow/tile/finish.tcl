# ============================================================================
# finish.tcl
# Fill, final database, DEF and netlist of the routed tile
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_corner_stage eco $REPAIR_CORNERS

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

# All three are written ahead of extraction, which drops the router's
# patches. The netlist leaves out the cells without logic.
save_stage final
write_def [file join $results_dir final.def]
write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] [file join $results_dir final.v]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set violations [drc_count final]
read_extracted_parasitics final
report_stage final [list "router DRC violations" $violations]
