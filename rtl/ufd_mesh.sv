// ============================================================================
// ufd_mesh.sv
// Decoder mesh top level
// ============================================================================

module ufd_mesh
  import ufd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Syndrome stream
  input  logic [63:0] s_axis_syn_tdata,
  input  logic        s_axis_syn_tvalid,
  input  logic        s_axis_syn_tlast,
  input  logic        s_axis_syn_tuser,
  output logic        s_axis_syn_tready,

  // Correction stream
  output logic [63:0] m_axis_cor_tdata,
  output logic        m_axis_cor_tvalid,
  output logic        m_axis_cor_tlast,
  output logic        m_axis_cor_tuser,
  input  logic        m_axis_cor_tready,

  // Configuration ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  localparam int TILE_LINKS  = TILE_COLS * LINK_W;
  localparam int INNER_LINKS = ROWS * LINK_W;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic            core_rst_sync_n;
  logic            ring_node_rst_n_q;
  logic            ingress_rst_n_q;
  logic            sequencer_rst_n_q;
  logic            packer_rst_n_q;
  logic            stream_rst_n_q;
  logic            stream_rst_n;
  logic            ring_rst_sync_n;
  logic [3:0][1:0] tile_rst_n_q;

  ufd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  ufd_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // The stream outputs see the synchronized reset first, and the rest of
  // the core, tiles included, one cycle later. Each unit and each tile has
  // a reset register of its own to split the fan-out.
  always_ff @(posedge clk) begin
    ring_node_rst_n_q <= core_rst_sync_n;
    ingress_rst_n_q   <= core_rst_sync_n;
    sequencer_rst_n_q <= core_rst_sync_n;
    packer_rst_n_q    <= core_rst_sync_n;
    stream_rst_n_q    <= core_rst_sync_n;
    tile_rst_n_q      <= {8{core_rst_sync_n}};
  end

  assign stream_rst_n = core_rst_sync_n & stream_rst_n_q;

  // Chains are stitched after synthesis
  assign scan_out = 17'd0;

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  logic        cfg_valid;
  logic [4:0]  cfg_distance;
  logic [15:0] cfg_budget;
  logic [15:0] status_windows;
  logic [15:0] status_flagged;
  logic [15:0] status_framing;
  logic [15:0] status_last_sweeps;

  ufd_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .clk                (clk),
    .rst_n              (ring_node_rst_n_q),
    .scan_mode          (scan_mode),
    .cfg_valid          (cfg_valid),
    .cfg_distance       (cfg_distance),
    .cfg_budget         (cfg_budget),
    .status_windows     (status_windows),
    .status_flagged     (status_flagged),
    .status_framing     (status_framing),
    .status_last_sweeps (status_last_sweeps)
  );

  // ==========================================================================
  // Syndrome ingress
  // ==========================================================================

  logic                               deliver_enable;
  logic                               syn_valid;
  logic                               round_first;
  logic                               framing_error;
  logic [3:0][1:0][TILE_COLS*ROWS-1:0] syn_bits;

  ufd_syndrome_ingress u_ingress (
    .clk               (clk),
    .rst_n             (ingress_rst_n_q),
    .stream_rst_n      (stream_rst_n),
    .scan_en           (scan_en),
    .s_axis_syn_tdata  (s_axis_syn_tdata),
    .s_axis_syn_tvalid (s_axis_syn_tvalid),
    .s_axis_syn_tlast  (s_axis_syn_tlast),
    .s_axis_syn_tuser  (s_axis_syn_tuser),
    .s_axis_syn_tready (s_axis_syn_tready),
    .cfg_valid         (cfg_valid),
    .deliver_enable    (deliver_enable),
    .round_valid       (syn_valid),
    .round_first       (round_first),
    .framing_error     (framing_error),
    .syn_bits          (syn_bits)
  );

  // ==========================================================================
  // Window sequencer
  // ==========================================================================

  logic [3:0]      cmd_op;
  logic [4:0]      cmd_layer;
  logic [4:0]      tile_distance;
  logic [3:0][1:0] sts_change;
  logic            frame_free;
  logic            frame_start;
  logic [23:0]     frame_header;

  ufd_window_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (sequencer_rst_n_q),
    .cfg_distance       (cfg_distance),
    .cfg_budget         (cfg_budget),
    .round_valid        (syn_valid),
    .round_first        (round_first),
    .framing_error      (framing_error),
    .deliver_enable     (deliver_enable),
    .cmd_op             (cmd_op),
    .cmd_layer          (cmd_layer),
    .tile_distance      (tile_distance),
    .sts_change         (sts_change),
    .frame_free         (frame_free),
    .frame_start        (frame_start),
    .frame_header       (frame_header),
    .status_windows     (status_windows),
    .status_flagged     (status_flagged),
    .status_framing     (status_framing),
    .status_last_sweeps (status_last_sweeps)
  );

  // ==========================================================================
  // Correction packer
  // ==========================================================================

  logic [3:0][1:0]       cor_valid;
  logic [3:0][1:0][23:0] cor_data;

  ufd_correction_packer u_packer (
    .clk               (clk),
    .rst_n             (packer_rst_n_q),
    .stream_rst_n      (stream_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_header      (frame_header),
    .frame_free        (frame_free),
    .cor_valid         (cor_valid),
    .cor_data          (cor_data),
    .m_axis_cor_tdata  (m_axis_cor_tdata),
    .m_axis_cor_tvalid (m_axis_cor_tvalid),
    .m_axis_cor_tlast  (m_axis_cor_tlast),
    .m_axis_cor_tuser  (m_axis_cor_tuser),
    .m_axis_cor_tready (m_axis_cor_tready)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // No tile reads the north words of tile row 0 or the south words of row 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0][TILE_LINKS-1:0]  north_out;
  logic [3:0][1:0][TILE_LINKS-1:0]  south_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][1:0][INNER_LINKS-1:0] inner_out;
  logic [3:0][1:0][7:0]             mem_addr_even;
  logic [3:0][1:0][7:0]             mem_addr_odd;
  logic [3:0][1:0]                  mem_ce_even;
  logic [3:0][1:0]                  mem_ce_odd;
  logic [3:0][1:0]                  mem_we_even;
  logic [3:0][1:0]                  mem_we_odd;
  logic [3:0][1:0][63:0]            mem_wdata;
  logic [3:0][1:0][63:0]            mem_rdata_even;
  logic [3:0][1:0][63:0]            mem_rdata_odd;

  // Tile chains are joined when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0][15:0]            tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Links of the mesh edges are tied to 0. A corner input takes the inner
  // word of the diagonal tile, its last row from above and its first row
  // from below.
  ufd_tile u_tile_r0_c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[0][0]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[0][0]),
    .tile_col        (1'b0),
    .tile_row        (2'd0),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[0][0]),
    .cor_valid       (cor_valid[0][0]),
    .cor_data        (cor_data[0][0]),
    .sts_change      (sts_change[0][0]),
    .north_out       (north_out[0][0]),
    .north_in        ('0),
    .south_out       (south_out[0][0]),
    .south_in        (north_out[1][0]),
    .inner_out       (inner_out[0][0]),
    .inner_in        (inner_out[0][1]),
    .corner_north_in ('0),
    .corner_south_in (inner_out[1][1][0 +: LINK_W]),
    .mem_addr_even   (mem_addr_even[0][0]),
    .mem_addr_odd    (mem_addr_odd[0][0]),
    .mem_ce_even     (mem_ce_even[0][0]),
    .mem_ce_odd      (mem_ce_odd[0][0]),
    .mem_we_even     (mem_we_even[0][0]),
    .mem_we_odd      (mem_we_odd[0][0]),
    .mem_wdata       (mem_wdata[0][0]),
    .mem_rdata_even  (mem_rdata_even[0][0]),
    .mem_rdata_odd   (mem_rdata_odd[0][0])
  );

  ufd_tile u_tile_r0_c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[0][1]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[0][1]),
    .tile_col        (1'b1),
    .tile_row        (2'd0),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[0][1]),
    .cor_valid       (cor_valid[0][1]),
    .cor_data        (cor_data[0][1]),
    .sts_change      (sts_change[0][1]),
    .north_out       (north_out[0][1]),
    .north_in        ('0),
    .south_out       (south_out[0][1]),
    .south_in        (north_out[1][1]),
    .inner_out       (inner_out[0][1]),
    .inner_in        (inner_out[0][0]),
    .corner_north_in ('0),
    .corner_south_in (inner_out[1][0][0 +: LINK_W]),
    .mem_addr_even   (mem_addr_even[0][1]),
    .mem_addr_odd    (mem_addr_odd[0][1]),
    .mem_ce_even     (mem_ce_even[0][1]),
    .mem_ce_odd      (mem_ce_odd[0][1]),
    .mem_we_even     (mem_we_even[0][1]),
    .mem_we_odd      (mem_we_odd[0][1]),
    .mem_wdata       (mem_wdata[0][1]),
    .mem_rdata_even  (mem_rdata_even[0][1]),
    .mem_rdata_odd   (mem_rdata_odd[0][1])
  );

  ufd_tile u_tile_r1_c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[1][0]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[1][0]),
    .tile_col        (1'b0),
    .tile_row        (2'd1),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[1][0]),
    .cor_valid       (cor_valid[1][0]),
    .cor_data        (cor_data[1][0]),
    .sts_change      (sts_change[1][0]),
    .north_out       (north_out[1][0]),
    .north_in        (south_out[0][0]),
    .south_out       (south_out[1][0]),
    .south_in        (north_out[2][0]),
    .inner_out       (inner_out[1][0]),
    .inner_in        (inner_out[1][1]),
    .corner_north_in (inner_out[0][1][(ROWS-1)*LINK_W +: LINK_W]),
    .corner_south_in (inner_out[2][1][0 +: LINK_W]),
    .mem_addr_even   (mem_addr_even[1][0]),
    .mem_addr_odd    (mem_addr_odd[1][0]),
    .mem_ce_even     (mem_ce_even[1][0]),
    .mem_ce_odd      (mem_ce_odd[1][0]),
    .mem_we_even     (mem_we_even[1][0]),
    .mem_we_odd      (mem_we_odd[1][0]),
    .mem_wdata       (mem_wdata[1][0]),
    .mem_rdata_even  (mem_rdata_even[1][0]),
    .mem_rdata_odd   (mem_rdata_odd[1][0])
  );

  ufd_tile u_tile_r1_c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[1][1]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[1][1]),
    .tile_col        (1'b1),
    .tile_row        (2'd1),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[1][1]),
    .cor_valid       (cor_valid[1][1]),
    .cor_data        (cor_data[1][1]),
    .sts_change      (sts_change[1][1]),
    .north_out       (north_out[1][1]),
    .north_in        (south_out[0][1]),
    .south_out       (south_out[1][1]),
    .south_in        (north_out[2][1]),
    .inner_out       (inner_out[1][1]),
    .inner_in        (inner_out[1][0]),
    .corner_north_in (inner_out[0][0][(ROWS-1)*LINK_W +: LINK_W]),
    .corner_south_in (inner_out[2][0][0 +: LINK_W]),
    .mem_addr_even   (mem_addr_even[1][1]),
    .mem_addr_odd    (mem_addr_odd[1][1]),
    .mem_ce_even     (mem_ce_even[1][1]),
    .mem_ce_odd      (mem_ce_odd[1][1]),
    .mem_we_even     (mem_we_even[1][1]),
    .mem_we_odd      (mem_we_odd[1][1]),
    .mem_wdata       (mem_wdata[1][1]),
    .mem_rdata_even  (mem_rdata_even[1][1]),
    .mem_rdata_odd   (mem_rdata_odd[1][1])
  );

  ufd_tile u_tile_r2_c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[2][0]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[2][0]),
    .tile_col        (1'b0),
    .tile_row        (2'd2),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[2][0]),
    .cor_valid       (cor_valid[2][0]),
    .cor_data        (cor_data[2][0]),
    .sts_change      (sts_change[2][0]),
    .north_out       (north_out[2][0]),
    .north_in        (south_out[1][0]),
    .south_out       (south_out[2][0]),
    .south_in        (north_out[3][0]),
    .inner_out       (inner_out[2][0]),
    .inner_in        (inner_out[2][1]),
    .corner_north_in (inner_out[1][1][(ROWS-1)*LINK_W +: LINK_W]),
    .corner_south_in (inner_out[3][1][0 +: LINK_W]),
    .mem_addr_even   (mem_addr_even[2][0]),
    .mem_addr_odd    (mem_addr_odd[2][0]),
    .mem_ce_even     (mem_ce_even[2][0]),
    .mem_ce_odd      (mem_ce_odd[2][0]),
    .mem_we_even     (mem_we_even[2][0]),
    .mem_we_odd      (mem_we_odd[2][0]),
    .mem_wdata       (mem_wdata[2][0]),
    .mem_rdata_even  (mem_rdata_even[2][0]),
    .mem_rdata_odd   (mem_rdata_odd[2][0])
  );

  ufd_tile u_tile_r2_c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[2][1]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[2][1]),
    .tile_col        (1'b1),
    .tile_row        (2'd2),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[2][1]),
    .cor_valid       (cor_valid[2][1]),
    .cor_data        (cor_data[2][1]),
    .sts_change      (sts_change[2][1]),
    .north_out       (north_out[2][1]),
    .north_in        (south_out[1][1]),
    .south_out       (south_out[2][1]),
    .south_in        (north_out[3][1]),
    .inner_out       (inner_out[2][1]),
    .inner_in        (inner_out[2][0]),
    .corner_north_in (inner_out[1][0][(ROWS-1)*LINK_W +: LINK_W]),
    .corner_south_in (inner_out[3][0][0 +: LINK_W]),
    .mem_addr_even   (mem_addr_even[2][1]),
    .mem_addr_odd    (mem_addr_odd[2][1]),
    .mem_ce_even     (mem_ce_even[2][1]),
    .mem_ce_odd      (mem_ce_odd[2][1]),
    .mem_we_even     (mem_we_even[2][1]),
    .mem_we_odd      (mem_we_odd[2][1]),
    .mem_wdata       (mem_wdata[2][1]),
    .mem_rdata_even  (mem_rdata_even[2][1]),
    .mem_rdata_odd   (mem_rdata_odd[2][1])
  );

  ufd_tile u_tile_r3_c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[3][0]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[3][0]),
    .tile_col        (1'b0),
    .tile_row        (2'd3),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[3][0]),
    .cor_valid       (cor_valid[3][0]),
    .cor_data        (cor_data[3][0]),
    .sts_change      (sts_change[3][0]),
    .north_out       (north_out[3][0]),
    .north_in        (south_out[2][0]),
    .south_out       (south_out[3][0]),
    .south_in        ('0),
    .inner_out       (inner_out[3][0]),
    .inner_in        (inner_out[3][1]),
    .corner_north_in (inner_out[2][1][(ROWS-1)*LINK_W +: LINK_W]),
    .corner_south_in ('0),
    .mem_addr_even   (mem_addr_even[3][0]),
    .mem_addr_odd    (mem_addr_odd[3][0]),
    .mem_ce_even     (mem_ce_even[3][0]),
    .mem_ce_odd      (mem_ce_odd[3][0]),
    .mem_we_even     (mem_we_even[3][0]),
    .mem_we_odd      (mem_we_odd[3][0]),
    .mem_wdata       (mem_wdata[3][0]),
    .mem_rdata_even  (mem_rdata_even[3][0]),
    .mem_rdata_odd   (mem_rdata_odd[3][0])
  );

  ufd_tile u_tile_r3_c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n_q[3][1]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (tile_scan_out[3][1]),
    .tile_col        (1'b1),
    .tile_row        (2'd3),
    .cfg_distance    (tile_distance),
    .cmd_op          (cmd_op),
    .cmd_layer       (cmd_layer),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits[3][1]),
    .cor_valid       (cor_valid[3][1]),
    .cor_data        (cor_data[3][1]),
    .sts_change      (sts_change[3][1]),
    .north_out       (north_out[3][1]),
    .north_in        (south_out[2][1]),
    .south_out       (south_out[3][1]),
    .south_in        ('0),
    .inner_out       (inner_out[3][1]),
    .inner_in        (inner_out[3][0]),
    .corner_north_in (inner_out[2][0][(ROWS-1)*LINK_W +: LINK_W]),
    .corner_south_in ('0),
    .mem_addr_even   (mem_addr_even[3][1]),
    .mem_addr_odd    (mem_addr_odd[3][1]),
    .mem_ce_even     (mem_ce_even[3][1]),
    .mem_ce_odd      (mem_ce_odd[3][1]),
    .mem_we_even     (mem_we_even[3][1]),
    .mem_we_odd      (mem_we_odd[3][1]),
    .mem_wdata       (mem_wdata[3][1]),
    .mem_rdata_even  (mem_rdata_even[3][1]),
    .mem_rdata_odd   (mem_rdata_odd[3][1])
  );

  // ==========================================================================
  // SRAMs, one pair a tile
  // ==========================================================================

  ufd_sram_256x64 u_sram_r0_c0_even (
    .clk   (clk),
    .ce    (mem_ce_even[0][0]),
    .we    (mem_we_even[0][0]),
    .addr  (mem_addr_even[0][0]),
    .wdata (mem_wdata[0][0]),
    .rdata (mem_rdata_even[0][0])
  );

  ufd_sram_256x64 u_sram_r0_c0_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[0][0]),
    .we    (mem_we_odd[0][0]),
    .addr  (mem_addr_odd[0][0]),
    .wdata (mem_wdata[0][0]),
    .rdata (mem_rdata_odd[0][0])
  );

  ufd_sram_256x64 u_sram_r0_c1_even (
    .clk   (clk),
    .ce    (mem_ce_even[0][1]),
    .we    (mem_we_even[0][1]),
    .addr  (mem_addr_even[0][1]),
    .wdata (mem_wdata[0][1]),
    .rdata (mem_rdata_even[0][1])
  );

  ufd_sram_256x64 u_sram_r0_c1_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[0][1]),
    .we    (mem_we_odd[0][1]),
    .addr  (mem_addr_odd[0][1]),
    .wdata (mem_wdata[0][1]),
    .rdata (mem_rdata_odd[0][1])
  );

  ufd_sram_256x64 u_sram_r1_c0_even (
    .clk   (clk),
    .ce    (mem_ce_even[1][0]),
    .we    (mem_we_even[1][0]),
    .addr  (mem_addr_even[1][0]),
    .wdata (mem_wdata[1][0]),
    .rdata (mem_rdata_even[1][0])
  );

  ufd_sram_256x64 u_sram_r1_c0_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[1][0]),
    .we    (mem_we_odd[1][0]),
    .addr  (mem_addr_odd[1][0]),
    .wdata (mem_wdata[1][0]),
    .rdata (mem_rdata_odd[1][0])
  );

  ufd_sram_256x64 u_sram_r1_c1_even (
    .clk   (clk),
    .ce    (mem_ce_even[1][1]),
    .we    (mem_we_even[1][1]),
    .addr  (mem_addr_even[1][1]),
    .wdata (mem_wdata[1][1]),
    .rdata (mem_rdata_even[1][1])
  );

  ufd_sram_256x64 u_sram_r1_c1_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[1][1]),
    .we    (mem_we_odd[1][1]),
    .addr  (mem_addr_odd[1][1]),
    .wdata (mem_wdata[1][1]),
    .rdata (mem_rdata_odd[1][1])
  );

  ufd_sram_256x64 u_sram_r2_c0_even (
    .clk   (clk),
    .ce    (mem_ce_even[2][0]),
    .we    (mem_we_even[2][0]),
    .addr  (mem_addr_even[2][0]),
    .wdata (mem_wdata[2][0]),
    .rdata (mem_rdata_even[2][0])
  );

  ufd_sram_256x64 u_sram_r2_c0_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[2][0]),
    .we    (mem_we_odd[2][0]),
    .addr  (mem_addr_odd[2][0]),
    .wdata (mem_wdata[2][0]),
    .rdata (mem_rdata_odd[2][0])
  );

  ufd_sram_256x64 u_sram_r2_c1_even (
    .clk   (clk),
    .ce    (mem_ce_even[2][1]),
    .we    (mem_we_even[2][1]),
    .addr  (mem_addr_even[2][1]),
    .wdata (mem_wdata[2][1]),
    .rdata (mem_rdata_even[2][1])
  );

  ufd_sram_256x64 u_sram_r2_c1_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[2][1]),
    .we    (mem_we_odd[2][1]),
    .addr  (mem_addr_odd[2][1]),
    .wdata (mem_wdata[2][1]),
    .rdata (mem_rdata_odd[2][1])
  );

  ufd_sram_256x64 u_sram_r3_c0_even (
    .clk   (clk),
    .ce    (mem_ce_even[3][0]),
    .we    (mem_we_even[3][0]),
    .addr  (mem_addr_even[3][0]),
    .wdata (mem_wdata[3][0]),
    .rdata (mem_rdata_even[3][0])
  );

  ufd_sram_256x64 u_sram_r3_c0_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[3][0]),
    .we    (mem_we_odd[3][0]),
    .addr  (mem_addr_odd[3][0]),
    .wdata (mem_wdata[3][0]),
    .rdata (mem_rdata_odd[3][0])
  );

  ufd_sram_256x64 u_sram_r3_c1_even (
    .clk   (clk),
    .ce    (mem_ce_even[3][1]),
    .we    (mem_we_even[3][1]),
    .addr  (mem_addr_even[3][1]),
    .wdata (mem_wdata[3][1]),
    .rdata (mem_rdata_even[3][1])
  );

  ufd_sram_256x64 u_sram_r3_c1_odd (
    .clk   (clk),
    .ce    (mem_ce_odd[3][1]),
    .we    (mem_we_odd[3][1]),
    .addr  (mem_addr_odd[3][1]),
    .wdata (mem_wdata[3][1]),
    .rdata (mem_rdata_odd[3][1])
  );

endmodule
