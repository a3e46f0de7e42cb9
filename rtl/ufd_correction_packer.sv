// ============================================================================
// ufd_correction_packer.sv
// Correction frame buffer and stream master
// ============================================================================

module ufd_correction_packer
  import ufd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stream_rst_n,
  input  logic                        scan_en,

  // Sequencer
  input  logic                        frame_start,
  input  logic [23:0]                 frame_header,
  output logic                        frame_free,

  // Drained rows, indexed [tile row][tile column]
  input  logic [3:0][1:0]             cor_valid,
  input  logic [3:0][1:0][23:0]       cor_data,

  // Correction stream
  output logic [63:0]                 m_axis_cor_tdata,
  output logic                        m_axis_cor_tvalid,
  output logic                        m_axis_cor_tlast,
  output logic                        m_axis_cor_tuser,
  input  logic                        m_axis_cor_tready
);

  localparam int FRAME_BEATS = 2 * ROWS + 2;

  // ==========================================================================
  // Tile inputs
  // ==========================================================================

  logic [3:0][1:0]       valid_q;
  logic [3:0][1:0][23:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      data_q  <= '0;
    end else begin
      valid_q <= cor_valid;
      data_q  <= cor_data;
    end
  end

  // Mesh order, the east half mirrored
  logic [3:0][15:0] row_s;
  logic [3:0][15:0] row_d;
  logic [3:0][15:0] row_b;

  always_comb begin
    for (int tile_row = 0; tile_row < 4; tile_row++) begin
      for (int k = 0; k < TILE_COLS; k++) begin
        row_s[tile_row][k]                 = data_q[tile_row][0][k];
        row_d[tile_row][k]                 = data_q[tile_row][0][TILE_COLS + k];
        row_b[tile_row][k]                 = data_q[tile_row][0][2*TILE_COLS + k];
        row_s[tile_row][MESH_COLS - 1 - k] = data_q[tile_row][1][k];
        row_d[tile_row][MESH_COLS - 1 - k] = data_q[tile_row][1][TILE_COLS + k];
        row_b[tile_row][MESH_COLS - 1 - k] = data_q[tile_row][1][2*TILE_COLS + k];
      end
    end
  end

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  logic       row_live;
  logic [2:0] row_q;
  logic       rows_done;

  assign row_live  = |valid_q;
  assign rows_done = row_live && row_q == 3'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_q <= 3'd0;
    else if (row_live)
      row_q <= rows_done ? 3'd0 : row_q + 3'd1;
  end

  // Local row j of every tile is written in the same cycle, so mesh rows
  // j, j+ROWS, j+2*ROWS and j+3*ROWS share one gated group. Columns 0 to 7
  // come from the west tiles and columns 8 to 15 from the east tiles, and
  // each half of a group has a clock gate of its own on its side.
  logic [MESH_ROWS-1:0][15:0] s_q;
  logic [MESH_ROWS-1:0][15:0] d_q;

  for (genvar j = 0; j < ROWS; j++) begin : g_group
    logic group_enable;

    assign group_enable = (row_live && row_q == 3'(j)) || !rst_n;

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic            clk_half;
      logic [3:0][7:0] s_half_q;
      logic [3:0][7:0] d_half_q;

      ufd_clock_gate u_gate_half (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_half)
      );

      always_ff @(posedge clk_half) begin
        if (!rst_n) begin
          s_half_q <= '0;
          d_half_q <= '0;
        end else begin
          for (int tile_row = 0; tile_row < 4; tile_row++) begin
            s_half_q[tile_row] <= row_s[tile_row][8*side +: 8];
            d_half_q[tile_row] <= row_d[tile_row][8*side +: 8];
          end
        end
      end

      for (genvar tile_row = 0; tile_row < 4; tile_row++) begin : g_tile_row
        assign s_q[ROWS*tile_row + j][8*side +: 8] = s_half_q[tile_row];
        assign d_q[ROWS*tile_row + j][8*side +: 8] = d_half_q[tile_row];
      end
    end
  end

  // Boundary rows 0 and d-2
  logic [4:0]  last_row;
  logic [1:0]  last_tile_q;
  logic [2:0]  last_local_q;
  logic [15:0] b_first_q;
  logic [15:0] b_last_q;

  assign last_row = frame_header[12:8] - 5'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tile_q  <= 2'd0;
      last_local_q <= 3'd0;
      b_first_q    <= 16'd0;
      b_last_q     <= 16'd0;
    end else begin
      last_tile_q  <= 2'(last_row / 5'(ROWS));
      last_local_q <= 3'(last_row % 5'(ROWS));
      if (row_live && row_q == 3'd0)
        b_first_q <= row_b[0];
      if (row_live && row_q == last_local_q)
        b_last_q <= row_b[last_tile_q];
    end
  end

  // ==========================================================================
  // Stream master
  // ==========================================================================

  logic        busy_q;
  logic        filled_q;
  logic [3:0]  beat_q;
  logic        load;
  logic        load_if_ready;
  logic        load_if_stall;
  logic        last_load;
  logic [63:0] beat_data;

  always_comb begin
    beat_data = 64'd0;
    if (beat_q == 4'd0) begin
      beat_data[23:0] = frame_header;
    end else if (beat_q == 4'(FRAME_BEATS - 1)) begin
      beat_data[15:0]  = b_first_q;
      beat_data[31:16] = b_last_q;
    end else begin
      for (int b = 0; b < ROWS * 2; b++) begin
        if (beat_q == 4'(b + 1))
          beat_data = {d_q[2*b + 1], s_q[2*b + 1], d_q[2*b], s_q[2*b]};
      end
    end
  end

  // The sink's ready only selects between two loads prepared without it,
  // because it arrives late in the cycle and fans out to every output flop.
  assign load_if_ready = filled_q;
  assign load_if_stall = filled_q & ~m_axis_cor_tvalid;
  assign load          = m_axis_cor_tready ? load_if_ready : load_if_stall;
  assign last_load     = load && beat_q == 4'(FRAME_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q   <= 1'b0;
      filled_q <= 1'b0;
      beat_q   <= 4'd0;
    end else begin
      if (frame_start)
        busy_q <= 1'b1;
      else if (last_load)
        busy_q <= 1'b0;
      if (rows_done)
        filled_q <= 1'b1;
      else if (last_load)
        filled_q <= 1'b0;
      if (load)
        beat_q <= last_load ? 4'd0 : beat_q + 4'd1;
    end
  end

  assign frame_free = !busy_q;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      m_axis_cor_tvalid <= 1'b0;
      m_axis_cor_tlast  <= 1'b0;
      m_axis_cor_tuser  <= 1'b0;
      m_axis_cor_tdata  <= 64'd0;
    end else if (load) begin
      m_axis_cor_tvalid <= 1'b1;
      m_axis_cor_tlast  <= beat_q == 4'(FRAME_BEATS - 1);
      m_axis_cor_tuser  <= beat_q == 4'd0;
      m_axis_cor_tdata  <= beat_data;
    end else if (m_axis_cor_tready) begin
      m_axis_cor_tvalid <= 1'b0;
    end
  end

endmodule
