# ============================================================================
# detail_place.tcl
# Detailed placement and legality of the top's cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
read_db $RESULTS_DIR/5_1_stitch.odb

# Legal sites
set_placement_padding -global \
  -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $RESULTS_DIR/5_2_detail.odb
write_def $RESULTS_DIR/5_2_detail.def
