# =============================================================================
# ufd_tile_func.sdc
# Functional mode constraints of the decoder tile
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds scan shift off, so the scan multiplexers pass
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ufd_tile_common.sdc]
