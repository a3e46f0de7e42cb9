// ============================================================================
// ufd_tile_scan_tb.sv
// Scan shift testbench of the tile netlist
// ============================================================================

`timescale 1ns / 1ps

module ufd_tile_scan_tb;

  logic        clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  ufd_scan_shift_check #(.CHAINS(16)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs are left open, because every flop takes its scan
  // input while scan_en is high.
  ufd_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
