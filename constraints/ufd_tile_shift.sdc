# =============================================================================
# ufd_tile_shift.sdc
# Scan shift mode constraints of the decoder tile
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds scan shift on, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ufd_tile_common.sdc]
