# ============================================================================
# abstract.tcl
# Abstract view and constraints of the routed tile for the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_corner_libraries slow
read_db [file join $results_dir final.odb]
source $PLATFORM_DIR/setRC.tcl
read_spef -corner slow [file join $results_dir ${DESIGN_NAME}_slow.spef]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the die but for the pins, which keeps
# the top's M5 and M6 out of the tile and leaves M7 free for its straps.
write_atomic {write_abstract_lef -bloat_occupied_layers} [file join $results_dir $DESIGN_NAME.lef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode's constraints as the routed tile resolves them, with the port
# budgets counted from the tree's mean arrival.
foreach mode [dict keys $MODE_SDC] {
  read_mode $mode
  write_atomic write_sdc [file join $results_dir ${DESIGN_NAME}_$mode.sdc]
}
