// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit's clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
