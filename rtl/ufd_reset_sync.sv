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
  logic scan_mode_n;

  // Assertion is synchronized as well as release, so that the registered
  // stream handshakes fall on a clock edge and keep their port budgets.
  ufd_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_synced)
  );

  // Test bypass as kit cells, so that synthesis cannot merge the raw reset
  // into the functional path, where it would no longer end at the
  // synchronizer alone.
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (rst_n_synced),
    .Y  (rst_n_out)
  );

endmodule
