// ============================================================================
// ufd_mesh_scan_tb.sv
// Scan shift testbench of the mesh netlist
// ============================================================================

`timescale 1ns / 1ps

module ufd_mesh_scan_tb;

  logic        clk;
  logic [16:0] scan_in;
  wire  [16:0] scan_out;

  ufd_scan_shift_check #(.CHAINS(17)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run the shift at 100 MHz in phase. The ring chain stays in
  // its own domain, so the phase between the two does not matter.
  ufd_mesh dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
