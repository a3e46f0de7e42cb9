# ============================================================================
# write_def.tcl
# DEF and netlist of one saved stage
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage $::env(STAGE)
read_db [file join $results_dir $stage.odb]
write_def [file join $results_dir $stage.def]
write_verilog -remove_cells [list $TAP_CELL_NAME] [file join $results_dir $stage.v]
