// ============================================================================
// ufd_syndrome_ingress.sv
// Syndrome stream slave and round delivery to the tiles
// ============================================================================

module ufd_syndrome_ingress
  import ufd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stream_rst_n,
  input  logic                              scan_en,

  // Syndrome stream
  input  logic [63:0]                       s_axis_syn_tdata,
  input  logic                              s_axis_syn_tvalid,
  input  logic                              s_axis_syn_tlast,
  input  logic                              s_axis_syn_tuser,
  output logic                              s_axis_syn_tready,

  // Sequencer
  input  logic                              cfg_valid,
  input  logic                              deliver_enable,
  output logic                              round_valid,
  output logic                              round_first,
  output logic                              framing_error,

  // Tiles, indexed [tile row][tile column]
  output logic [3:0][1:0][TILE_COLS*ROWS-1:0] syn_bits
);

  localparam int ROUND_BITS = MESH_ROWS * MESH_COLS;

  // ==========================================================================
  // Beat acceptance and framing
  // ==========================================================================

  logic       ready_q;
  logic       accept;
  logic [2:0] beat_q;
  logic       last_beat;
  logic       full_q;
  logic       full_next;
  logic       first_q;
  logic       deliver;

  assign accept    = s_axis_syn_tvalid & ready_q;
  assign last_beat = beat_q == 3'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q        <= 3'd0;
      first_q       <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= accept && ((s_axis_syn_tlast != last_beat)
                                  || (s_axis_syn_tuser && beat_q != 3'd0));
      if (accept) begin
        beat_q <= last_beat ? 3'd0 : beat_q + 3'd1;
        if (beat_q == 3'd0)
          first_q <= s_axis_syn_tuser;
      end
    end
  end

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // An accepted beat is registered at the port before it reaches its slice,
  // because the 625 ps input budget leaves too little of the cycle to reach
  // slices that sit beside their tile rows. Acceptance, framing and the full
  // flag still follow the port, so a round is complete in its slices one
  // cycle after full_q rises, ahead of the first delivery.
  logic [63:0] data_q;
  logic        load_q;
  logic [2:0]  load_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q      <= 1'b0;
      load_beat_q <= 3'd0;
    end else begin
      load_q      <= accept;
      load_beat_q <= beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      data_q <= s_axis_syn_tdata;
  end

  // ==========================================================================
  // Round buffer
  // ==========================================================================

  // One gated slice a beat, beat k holding mesh rows 4k to 4k+3. Columns 0
  // to 7 of each row go to the west tiles and columns 8 to 15 to the east
  // tiles, so each half of a slice has a clock gate of its own and sits on
  // its own side of the die.
  logic [ROUND_BITS-1:0] round_q;

  for (genvar k = 0; k < ROWS; k++) begin : g_slice
    logic slice_enable;

    assign slice_enable = (load_q && load_beat_q == 3'(k)) || !rst_n;

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic             clk_half;
      logic [3:0][7:0]  half_q;

      ufd_clock_gate u_gate_half (
        .clk         (clk),
        .enable      (slice_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_half)
      );

      always_ff @(posedge clk_half) begin
        if (!rst_n) begin
          half_q <= '0;
        end else begin
          for (int row = 0; row < 4; row++)
            half_q[row] <= data_q[16*row + 8*side +: 8];
        end
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        assign round_q[64*k + 16*row + 8*side +: 8] = half_q[row];
      end
    end
  end

  // ==========================================================================
  // Delivery and ready
  // ==========================================================================

  assign deliver   = full_q & deliver_enable;
  assign full_next = (full_q & ~deliver) | (accept & last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q      <= 1'b0;
      round_valid <= 1'b0;
      round_first <= 1'b0;
    end else begin
      full_q      <= full_next;
      round_valid <= deliver;
      if (deliver)
        round_first <= first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stream_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= cfg_valid & ~full_next;
  end

  assign s_axis_syn_tready = ready_q;

  // ==========================================================================
  // Tile bits
  // ==========================================================================

  // Mesh row r, column c sits at bit 16r+c. East tiles are mirrored, so
  // their local column k is mesh column 15-k.
  always_comb begin
    for (int tile_row = 0; tile_row < 4; tile_row++) begin
      for (int local_row = 0; local_row < ROWS; local_row++) begin
        for (int k = 0; k < TILE_COLS; k++) begin
          syn_bits[tile_row][0][TILE_COLS*local_row + k] =
            round_q[MESH_COLS*(ROWS*tile_row + local_row) + k];
          syn_bits[tile_row][1][TILE_COLS*local_row + k] =
            round_q[MESH_COLS*(ROWS*tile_row + local_row) + MESH_COLS - 1 - k];
        end
      end
    end
  end

endmodule
