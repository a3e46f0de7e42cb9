# ============================================================================
# power.tcl
# Rails and straps of the tile's supply grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

# The M6 straps are the tile's supply pins, where the top lands its M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid tile -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid tile -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid tile -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
