// ============================================================================
// ufd_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module ufd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  // Assertion is synchronized as well as release, so that the registered
  // stream handshakes fall on a clock edge and keep their port budgets.
  ufd_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_synced)
  );

  assign rst_n_out = scan_mode ? rst_n_in : rst_n_synced;

endmodule
