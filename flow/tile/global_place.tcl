# ============================================================================
# global_place.tcl
# Timing-driven global placement of the tile
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage scan_swap

set_dont_use $DONT_USE_CELLS

global_placement \
  -timing_driven \
  -routability_driven \
  -density   $PLACE_DENSITY \
  -pad_left  $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
