// ============================================================================
// INVx1_ASAP7_75t_R.v
// Simulation model of the kit's inverter
// ============================================================================

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
