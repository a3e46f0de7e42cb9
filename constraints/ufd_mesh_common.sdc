# =============================================================================
# ufd_mesh_common.sdc
# Derates, drivers, port budgets and crossings of the decoder mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [get_ports {s_axis_syn_tready ring_out_data* ring_out_valid scan_out*}]
set_load 5  [get_ports {m_axis_cor_tdata* m_axis_cor_tvalid m_axis_cor_tlast m_axis_cor_tuser}]

# -----------------------------------------------------------------------------
# Clock references
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_ref         [at_mean_arrival clk]
set ring_ref        [at_mean_arrival ring_clk]
set clk_period      [get_property [get_clocks clk] period]
set ring_clk_period [get_property [get_clocks ring_clk] period]

# -----------------------------------------------------------------------------
# Syndrome stream
# -----------------------------------------------------------------------------

set syndrome_inputs  [get_ports {s_axis_syn_tdata* s_axis_syn_tvalid s_axis_syn_tlast s_axis_syn_tuser}]
set syndrome_outputs [get_ports {s_axis_syn_tready}]

set_input_delay  {*}$clk_ref -max 625 $syndrome_inputs
set_input_delay  {*}$clk_ref -min 0   $syndrome_inputs
set_output_delay {*}$clk_ref -max 625 $syndrome_outputs
set_output_delay {*}$clk_ref -min 0   $syndrome_outputs

# -----------------------------------------------------------------------------
# Correction stream
# -----------------------------------------------------------------------------

set correction_inputs  [get_ports {m_axis_cor_tready}]
set correction_outputs [get_ports {m_axis_cor_tdata* m_axis_cor_tvalid m_axis_cor_tlast m_axis_cor_tuser}]

set_input_delay  {*}$clk_ref -max 450 $correction_inputs
set_input_delay  {*}$clk_ref -min 0   $correction_inputs
set_output_delay {*}$clk_ref -max 450 $correction_outputs
set_output_delay {*}$clk_ref -min 0   $correction_outputs

# -----------------------------------------------------------------------------
# Configuration ring
# -----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]

set_input_delay  {*}$ring_ref -max 4500 $ring_inputs
set_input_delay  {*}$ring_ref -min 0    $ring_inputs
set_output_delay {*}$ring_ref -max 4500 $ring_outputs
set_output_delay {*}$ring_ref -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains 0 to 15 run on the core clock and chain 16 on the ring clock.
set core_scan_inputs  [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs  [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]

set_input_delay  {*}$clk_ref  -max [expr {0.4 * $clk_period}]      $core_scan_inputs
set_input_delay  {*}$clk_ref  -min 0                               $core_scan_inputs
set_output_delay {*}$clk_ref  -max [expr {0.4 * $clk_period}]      $core_scan_outputs
set_output_delay {*}$clk_ref  -min 0                               $core_scan_outputs
set_input_delay  {*}$ring_ref -max [expr {0.4 * $ring_clk_period}] $ring_scan_inputs
set_input_delay  {*}$ring_ref -min 0                               $ring_scan_inputs
set_output_delay {*}$ring_ref -max [expr {0.4 * $ring_clk_period}] $ring_scan_outputs
set_output_delay {*}$ring_ref -min 0                               $ring_scan_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous to both clocks. They enter through their
# synchronizers, or through the scan_mode bypass in test, and one core
# period bounds the wire to either.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# Configuration crosses from the ring clock to the core clock, and status
# back, only through request and acknowledge handshakes whose data holds
# while the request is up. One core period bounds each crossing, so that
# the data has settled before the synchronized request takes it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The status handshake takes the same bound in the other direction.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for crossings from the core clock to the ring clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
