// ============================================================================
// ufd_tile.sv
// Hardened tile of 8 by ROWS elements
// ============================================================================

module ufd_tile
  import ufd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out,

  // Straps and configuration
  input  logic                        tile_col,
  input  logic [1:0]                  tile_row,
  input  logic [4:0]                  cfg_distance,

  // Command, syndromes, corrections and status
  input  logic [3:0]                  cmd_op,
  input  logic [4:0]                  cmd_layer,
  input  logic                        syn_valid,
  input  logic [TILE_COLS*ROWS-1:0]   syn_bits,
  output logic                        cor_valid,
  output logic [23:0]                 cor_data,
  output logic                        sts_change,

  // Links
  output logic [TILE_COLS*LINK_W-1:0] north_out,
  input  logic [TILE_COLS*LINK_W-1:0] north_in,
  output logic [TILE_COLS*LINK_W-1:0] south_out,
  input  logic [TILE_COLS*LINK_W-1:0] south_in,
  output logic [ROWS*LINK_W-1:0]      inner_out,
  input  logic [ROWS*LINK_W-1:0]      inner_in,
  input  logic [LINK_W-1:0]           corner_north_in,
  input  logic [LINK_W-1:0]           corner_south_in,

  // SRAM port
  output logic [7:0]                  mem_addr_even,
  output logic [7:0]                  mem_addr_odd,
  output logic                        mem_ce_even,
  output logic                        mem_ce_odd,
  output logic                        mem_we_even,
  output logic                        mem_we_odd,
  output logic [63:0]                 mem_wdata,
  input  logic [63:0]                 mem_rdata_even,
  input  logic [63:0]                 mem_rdata_odd
);

  localparam int LAST_ROW  = ROWS - 1;
  localparam int LAST_COL  = TILE_COLS - 1;
  localparam int ROW_GATES = 9;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [ROWS+1:0]           row_active;
  logic [ROWS-1:0]           row_boundary;
  logic [TILE_COLS+1:0]      col_active;
  logic                      o_above;
  logic                      w_top;
  logic                      w_upper;
  logic                      o_top;
  logic                      expand_first;
  logic                      root_ahead;
  logic                      do_grow;
  logic                      do_root;
  logic                      do_parity;
  logic                      do_sample;
  logic                      do_commit;
  logic                      do_clear;
  logic                      do_drain;
  logic                      do_swap;
  logic                      do_rotate;
  logic                      do_expand_shift;
  logic                      enable_w_root;
  logic                      enable_w_grow;
  logic                      enable_w_parity;
  logic                      enable_o_root;
  logic                      enable_o_grow;
  logic                      enable_o_parity;
  logic                      enable_p;
  logic                      enable_history;
  logic                      enable_correction;
  logic [ROW_BITS-1:0]       chain_in;
  logic [ROW_BITS-1:0]       chain_head;
  logic [TILE_COLS*ROWS-1:0] expand_defect;
  logic [24*ROWS-1:0]        committed;
  logic [TILE_COLS*ROWS-1:0] change;

  ufd_tile_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_col          (tile_col),
    .tile_row          (tile_row),
    .cfg_distance      (cfg_distance),
    .cmd_op            (cmd_op),
    .cmd_layer         (cmd_layer),
    .syn_valid         (syn_valid),
    .cor_valid         (cor_valid),
    .cor_data          (cor_data),
    .sts_change        (sts_change),
    .mem_addr_even     (mem_addr_even),
    .mem_addr_odd      (mem_addr_odd),
    .mem_ce_even       (mem_ce_even),
    .mem_ce_odd        (mem_ce_odd),
    .mem_we_even       (mem_we_even),
    .mem_we_odd        (mem_we_odd),
    .mem_wdata         (mem_wdata),
    .mem_rdata_even    (mem_rdata_even),
    .mem_rdata_odd     (mem_rdata_odd),
    .row_active        (row_active),
    .row_boundary      (row_boundary),
    .col_active        (col_active),
    .o_above           (o_above),
    .w_top             (w_top),
    .w_upper           (w_upper),
    .o_top             (o_top),
    .expand_first      (expand_first),
    .root_ahead        (root_ahead),
    .do_grow           (do_grow),
    .do_root           (do_root),
    .do_parity         (do_parity),
    .do_sample         (do_sample),
    .do_commit         (do_commit),
    .do_clear          (do_clear),
    .do_drain          (do_drain),
    .do_swap           (do_swap),
    .do_rotate         (do_rotate),
    .do_expand_shift   (do_expand_shift),
    .enable_w_root     (enable_w_root),
    .enable_w_grow     (enable_w_grow),
    .enable_w_parity   (enable_w_parity),
    .enable_o_root     (enable_o_root),
    .enable_o_grow     (enable_o_grow),
    .enable_o_parity   (enable_o_parity),
    .enable_p          (enable_p),
    .enable_history    (enable_history),
    .enable_correction (enable_correction),
    .chain_in          (chain_in),
    .chain_head        (chain_head),
    .expand_defect     (expand_defect),
    .committed         (committed),
    .change            (change)
  );

  // --------------------------------------------------------------------------
  // Element array
  // --------------------------------------------------------------------------

  logic [LINK_W-1:0] link   [ROWS][TILE_COLS];
  logic [REC_W-1:0]  record [ROWS][TILE_COLS];

  // Link words framed by their sources outside the array, index i+1 for
  // local row or column i
  logic [LINK_W-1:0] grid [ROWS+2][TILE_COLS+2];

  for (genvar k = 0; k < TILE_COLS; k++) begin : g_frame_col
    assign grid[0][k+1]      = north_in[LINK_W*k +: LINK_W];
    assign grid[ROWS+1][k+1] = south_in[LINK_W*k +: LINK_W];
  end

  for (genvar lr = 0; lr < ROWS; lr++) begin : g_frame_row
    for (genvar k = 0; k < TILE_COLS; k++) begin : g_frame_element
      assign grid[lr+1][k+1] = link[lr][k];
    end
    assign grid[lr+1][TILE_COLS+1] = inner_in[LINK_W*lr +: LINK_W];
  end

  for (genvar i = 0; i < ROWS + 2; i++) begin : g_frame_outer
    assign grid[i][0] = '0;
  end

  assign grid[0][TILE_COLS+1]      = corner_north_in;
  assign grid[ROWS+1][TILE_COLS+1] = corner_south_in;

  for (genvar lr = 0; lr < ROWS; lr++) begin : g_row

    // Row clock gates
    logic [ROW_GATES-1:0] row_enable;
    logic [ROW_GATES-1:0] row_clk;

    assign row_enable = {enable_p, enable_correction, enable_history,
                         enable_o_parity, enable_o_grow, enable_o_root,
                         enable_w_parity, enable_w_grow, enable_w_root};

    for (genvar g = 0; g < ROW_GATES; g++) begin : g_gate
      ufd_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_enable[g]),
        .test_enable (scan_en),
        .gated_clk   (row_clk[g])
      );
    end

    // The diagonal side is +1 on odd mesh rows, and the mirrored east tile
    // sees it reversed.
    logic row_odd;
    logic diagonal_plus;

    assign row_odd       = (lr % 2 == 1) ^ ((ROWS % 2 == 1) & tile_row[0]);
    assign diagonal_plus = row_odd ^ tile_col;

    for (genvar k = 0; k < TILE_COLS; k++) begin : g_col

      // Activity and edges
      logic active;
      logic diagonal_active;

      assign active          = row_active[lr+1] & col_active[k+1];
      assign diagonal_active = diagonal_plus ? col_active[k+2] : col_active[k];

      // Transfer chain, shifting toward row 0
      logic [REC_W-1:0] element_chain_in;

      if (lr == LAST_ROW) begin : g_chain_tail
        assign element_chain_in = chain_in[REC_W*k +: REC_W];
      end else begin : g_chain_body
        assign element_chain_in = record[lr+1][k];
      end

      logic [2:0] committed_sdb;

      ufd_pe u_pe (
        .clk             (clk),
        .rst_n           (rst_n),
        .clk_w_root      (row_clk[0]),
        .clk_w_grow      (row_clk[1]),
        .clk_w_parity    (row_clk[2]),
        .clk_o_root      (row_clk[3]),
        .clk_o_grow      (row_clk[4]),
        .clk_o_parity    (row_clk[5]),
        .clk_p           (row_clk[8]),
        .clk_history     (row_clk[6]),
        .clk_correction  (row_clk[7]),
        .active          (active),
        .boundary        (active & row_boundary[lr]),
        .edge_sn         (active & row_active[lr]),
        .edge_dgn        (active & row_active[lr] & diagonal_active),
        .edge_ss         (active & row_active[lr+2]),
        .edge_dgs        (active & row_active[lr+2] & diagonal_active),
        .o_above         (o_above),
        .w_top           (w_top),
        .w_upper         (w_upper),
        .o_top           (o_top),
        .expand_first    (expand_first),
        .root_ahead      (root_ahead),
        .do_grow         (do_grow),
        .do_root         (do_root),
        .do_parity       (do_parity),
        .do_sample       (do_sample),
        .do_commit       (do_commit),
        .do_clear        (do_clear),
        .do_drain        (do_drain),
        .do_swap         (do_swap),
        .do_rotate       (do_rotate),
        .do_expand_shift (do_expand_shift),
        .link_out        (link[lr][k]),
        .link_sn         (grid[lr][k+1]),
        .link_dgn        (diagonal_plus ? grid[lr][k+2] : grid[lr][k]),
        .link_ss         (grid[lr+2][k+1]),
        .link_dgs        (diagonal_plus ? grid[lr+2][k+2] : grid[lr+2][k]),
        .chain_in        (element_chain_in),
        .p_record        (record[lr][k]),
        .syn_bit         (syn_bits[TILE_COLS*lr + k]),
        .expand_defect   (expand_defect[TILE_COLS*lr + k]),
        .committed_sdb   (committed_sdb),
        .change          (change[TILE_COLS*lr + k])
      );

      // Drained row: S, D and B fields of eight columns each
      assign committed[24*lr + k]      = committed_sdb[0];
      assign committed[24*lr + 8 + k]  = committed_sdb[1];
      assign committed[24*lr + 16 + k] = committed_sdb[2];

      if (lr == 0) begin : g_head
        assign chain_head[REC_W*k +: REC_W] = record[0][k];
        assign north_out[LINK_W*k +: LINK_W] = link[0][k];
      end

      if (lr == LAST_ROW) begin : g_tail
        assign south_out[LINK_W*k +: LINK_W] = link[LAST_ROW][k];
      end

      if (k == LAST_COL) begin : g_inner
        assign inner_out[LINK_W*lr +: LINK_W] = link[lr][LAST_COL];
      end
    end
  end

endmodule
