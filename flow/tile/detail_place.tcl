# ============================================================================
# detail_place.tcl
# Legal placement and timing repair at the slow corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage scan_stitch

set_dont_use $DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# The functional mode holds scan_en constant, and repair leaves a constant
# net alone. The case is lifted while repair builds the enable's tree.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
detailed_placement -max_displacement 50
global_connect

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# A second pass works on the legal places, which moved the cells of the
# first pass's paths.
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns $TNS_END_PERCENT
  detailed_placement -max_displacement 50
}
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
