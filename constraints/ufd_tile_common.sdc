# =============================================================================
# ufd_tile_common.sdc
# Derates, drivers and port budgets of the decoder tile
# =============================================================================

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Clock references
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_ref    [at_mean_arrival clk]
set clk_period [get_property [get_clocks clk] period]

# -----------------------------------------------------------------------------
# Mesh links
# -----------------------------------------------------------------------------

# The root hop runs flop to flop across the channel in one cycle. A word
# leaves its root register through one multiplexer and a buffer and is
# valid 250 ps after the clock, and it reaches the neighbor's pin 250 ps
# after the clock, which leaves 1.0 ns to the receiving register.
#
# Hold is shared the same way. The root register's clock-to-output is at
# least 22 ps at FF, so every link output is held to change no earlier
# than 15 ps after the mean clock arrival (-5 ps and the 10 ps hold
# uncertainty), which a register on an early leaf still meets through
# its multiplexer and buffer. The channel wire is not counted, and the
# top's tree holds neighboring tiles within 5 ps of each other at FF, so
# a word reaches the neighbor no earlier than 10 ps after its own mean
# arrival.
set link_outputs [get_ports {north_out* south_out* inner_out*}]
set link_inputs  [get_ports {north_in* south_in* inner_in* corner_north_in* corner_south_in*}]

set_output_delay {*}$clk_ref -max 1000 $link_outputs
set_output_delay {*}$clk_ref -min -5   $link_outputs
set_input_delay  {*}$clk_ref -max 250  $link_inputs
set_input_delay  {*}$clk_ref -min 10   $link_inputs

# -----------------------------------------------------------------------------
# Commands, syndromes and corrections
# -----------------------------------------------------------------------------

# Both ends of these ports are registers. An input takes 500 ps for the
# top's register and the wire from the south strip to the farthest tile
# row, and leaves 750 ps for the tile's buffer tree and register. An
# output takes 500 ps for the tile's register and pin buffer, and leaves
# 750 ps for the wire and the top's register.
#
# For hold, the top's register has a clock-to-output of at least 22 ps at
# FF and the route from the south strip to the nearest tile row takes at
# least 30 ps more with its repeaters, while the top's earliest registers
# led the tile's by 32 ps at FF in r020. An input therefore changes no
# earlier than 20 ps after the tile's mean arrival. The top balances its
# registers to the tile's, and the ones that take the outputs lagged them
# by at most 10 ps at FF in r020, which the same route covers, so the
# outputs keep the 10 ps that the uncertainty alone asks.
set control_inputs  [get_ports {rst_n cfg_distance* cmd_op* cmd_layer* syn_valid syn_bits*}]
set control_outputs [get_ports {cor_valid cor_data* sts_change}]

set_input_delay  {*}$clk_ref -max 500 $control_inputs
set_input_delay  {*}$clk_ref -min 20  $control_inputs
set_output_delay {*}$clk_ref -max 750 $control_outputs
set_output_delay {*}$clk_ref -min 0   $control_outputs

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------

# The top ties the straps of each tile beside its pins, so they take only
# 50 ps and leave the cycle to the side selection behind them. A tied
# input never changes, so its min of 0 costs nothing.
set strap_inputs [get_ports {tile_col tile_row*}]

set_input_delay {*}$clk_ref -max 50 $strap_inputs
set_input_delay {*}$clk_ref -min 0 $strap_inputs

# -----------------------------------------------------------------------------
# SRAM port
# -----------------------------------------------------------------------------

# Read data is registered at the pins. The SRAM's read, 240 ps with its
# derate, and the flank wire fit in 500 ps. Requests leave registers and
# need the SRAM's 55 ps of setup after the flank wire and the top's hold
# buffers, which 750 ps covers.
#
# The top clocks the SRAMs early, by 14 to 28 ps at FF in r023, and by
# less than 96 ps at any corner within its limit. The SRAM's earliest
# read, 196 ps after its clock with the derate at every corner, therefore
# changes the read data no earlier than 90 ps after the tile's mean
# arrival, with 10 ps left for variation. The SRAM
# needs 50 ps of hold and the 10 ps of uncertainty against a clock at
# least 13 ps early, with 15 ps of the trunk shared, so a request must
# change no earlier than 32 ps after the mean (-22 ps with the
# uncertainty).
set memory_inputs  [get_ports {mem_rdata_even* mem_rdata_odd*}]
set memory_outputs [get_ports {mem_addr_* mem_ce_* mem_we_* mem_wdata*}]

set_input_delay  {*}$clk_ref -max 500 $memory_inputs
set_input_delay  {*}$clk_ref -min 90  $memory_inputs
set_output_delay {*}$clk_ref -max 750 $memory_outputs
set_output_delay {*}$clk_ref -min -22 $memory_outputs

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Every chain enters and leaves the tile through a negative-level lockup
# latch, of the top or of the tile before, which passes its bit at the
# falling edge. A scan input therefore changes no earlier than half a
# period after the clock, of which 40% is counted, and a scan output is
# held to the same. The scan enable comes from the top's port through its
# buffer tree and keeps a min of 0.
set scan_inputs  [get_ports {scan_en scan_in*}]
set chain_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set scan_budget  [expr {0.4 * $clk_period}]

set_input_delay  {*}$clk_ref -max $scan_budget    $scan_inputs
set_input_delay  {*}$clk_ref -min 0               [get_ports scan_en]
set_input_delay  {*}$clk_ref -min $scan_budget    $chain_inputs
set_output_delay {*}$clk_ref -max $scan_budget    $scan_outputs
set_output_delay {*}$clk_ref -min -$scan_budget   $scan_outputs
