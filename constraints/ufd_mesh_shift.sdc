# =============================================================================
# ufd_mesh_shift.sdc
# Scan shift mode constraints of the decoder mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Ring clock
# -----------------------------------------------------------------------------

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold  10 [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds scan shift and test mode on, so every flop takes its
# scan input and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] ufd_mesh_common.sdc]
