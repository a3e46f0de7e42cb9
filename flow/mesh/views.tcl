# ============================================================================
# views.tcl
# Parasitics and timing view of the top at one corner
# ============================================================================

source [file join [file dirname [info script]] timing.tcl]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at every corner.
set corner $::env(CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $RESULTS_DIR/final.odb
source $SET_RC_TCL

set views $RESULTS_DIR/views
file mkdir $views
extract_for_timing $RCX_RULES

# The view's constraints leave out the driving cells of the inputs, which
# the model would otherwise count into every arc. They are read on the
# extracted wires, from which the port budgets take their register.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_spef $views/${DESIGN_NAME}_$corner.spef
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $views/${DESIGN_NAME}_$corner.lib

# Corner-free views come with the slow one
if {$corner eq "slow"} {
  write_sdc $views/$DESIGN_NAME.sdc
  write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
}
