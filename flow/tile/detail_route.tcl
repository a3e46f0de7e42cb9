# ============================================================================
# detail_route.tcl
# Detailed route of the tile and its extracted timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_corner_stage groute $REPAIR_CORNERS
set_dont_use $DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc [file join $reports_dir route_router_drc.rpt] \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1

# The database is saved ahead of extraction, which drops the router's
# patches.
save_stage route

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set violations [drc_count route]
read_extracted_parasitics route
report_stage route [list "router DRC violations" $violations]
