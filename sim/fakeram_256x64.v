// ============================================================================
// fakeram_256x64.v
// Behavioral model of the 256x64 SRAM
// ============================================================================

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] mem [0:255];
  reg [63:0] read_q;

  // A write returns the old word, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      read_q <= mem[addr_in];
    end
  end

  assign rd_out = read_q;

endmodule
