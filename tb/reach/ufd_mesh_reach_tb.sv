// ============================================================================
// ufd_mesh_reach_tb.sv
// Element geometry and idle checks around the mesh bench
// ============================================================================

`timescale 1ns / 1ps

module ufd_mesh_reach_tb;

  import ufd_pkg::*;
  import ufd_tb_pkg::*;

  localparam int MAX_REPORTS = 20;

  ufd_mesh_tb bench ();

  // ==========================================================================
  // Reports
  // ==========================================================================

  int     failures = 0;
  longint checked  = 0;

  function automatic void reach_error(input string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $error("REACH ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  final begin
    if (failures == 0 && checked > 0)
      $display("REACH PASS: %0d element samples", checked);
    else
      $display("REACH FAIL: %0d errors in %0d element samples", failures, checked);
  end

  // ==========================================================================
  // Decoded distance
  // ==========================================================================

  // Only accepted distances reach the tiles, so the east columns beyond
  // (D_MAX-1)/2 and the south edges of the last mesh row never exist.
  always @(negedge bench.clk) begin
    if (bench.dut.u_sequencer.in_sweeps && !distance_accepted(16'(bench.dut.tile_distance)))
      reach_error($sformatf("tile distance %0d in a decode", bench.dut.tile_distance));
  end

  // ==========================================================================
  // Syndrome history
  // ==========================================================================

  // A decode may start only after LAYERS rounds have been delivered since
  // the core reset. Each delivery shifts every element's history once, so
  // the history's reset value never reaches an expansion.
  int delivered = 0;

  always @(negedge bench.clk) begin
    if (bench.dut.tile_rst_n_q !== '1)
      delivered = 0;
    else if (bench.dut.syn_valid)
      delivered++;
    if (bench.dut.u_sequencer.decode_start && delivered < LAYERS)
      reach_error($sformatf("decode start after %0d rounds since the core reset", delivered));
  end

  // ==========================================================================
  // Elements
  // ==========================================================================

  // One sample of an element while its tile runs a vertex command. The edge
  // flags must be those of the specification at the decoded distance, and an
  // inactive element must hold the inactive record: no parent, no growth, no
  // defect, no parity and no correction.
  task automatic check_element(input int row, input int col, input int distance,
                               input logic active, input logic boundary,
                               input logic [3:0] edges, input logic [23:0] w_record,
                               input logic [23:0] o_record, input logic change,
                               input logic [2:0] committed);
    int       side;
    bit       expected_active;
    bit [3:0] expected_edges;
    string    name;
    side            = diagonal_side(row);
    expected_active = site_active(distance, row, col);
    expected_edges  = {4{expected_active}} & {site_active(distance, row + 1, col + side),
                                              site_active(distance, row + 1, col),
                                              site_active(distance, row - 1, col + side),
                                              site_active(distance, row - 1, col)};
    name = $sformatf("element (%0d, %0d) at d = %0d", row, col, distance);
    checked++;
    if (active !== expected_active)
      reach_error($sformatf("%s: active %b", name, active));
    if (boundary !== (expected_active && (row == 0 || row == distance - 2)))
      reach_error($sformatf("%s: boundary %b", name, boundary));
    if (edges !== expected_edges)
      reach_error($sformatf("%s: edges %b, expected %b", name, edges, expected_edges));
    if (!expected_active) begin
      if (w_record[REC_ROOT_LSB-1:0] !== '0 || o_record[REC_ROOT_LSB-1:0] !== '0)
        reach_error($sformatf("%s: inactive with records %h %h", name, w_record, o_record));
      if (change !== 1'b0 || committed !== 3'b000)
        reach_error($sformatf("%s: inactive with change %b and corrections %b", name, change, committed));
    end
  endtask

`define UFD_REACH_TILE(TILE, TILE_ROW, TILE_COL)                                                 \
  for (genvar lr = 0; lr < ROWS; lr++) begin : g_``TILE``_row                                     \
    for (genvar k = 0; k < TILE_COLS; k++) begin : g_col                                          \
      always @(negedge bench.clk) begin                                                           \
        if (bench.dut.TILE.do_grow || bench.dut.TILE.do_root || bench.dut.TILE.do_parity          \
            || bench.dut.TILE.do_sample || bench.dut.TILE.do_drain)                               \
          check_element(ROWS * TILE_ROW + lr, TILE_COL ? MESH_COLS - 1 - k : k,                   \
                        int'(bench.dut.tile_distance),                                            \
                        bench.dut.TILE.g_row[lr].g_col[k].u_pe.active,                            \
                        bench.dut.TILE.g_row[lr].g_col[k].u_pe.boundary,                          \
                        {bench.dut.TILE.g_row[lr].g_col[k].u_pe.edge_dgs,                         \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.edge_ss,                          \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.edge_dgn,                         \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.edge_sn},                         \
                        {bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_root,                           \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_parent,                         \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_grow,                           \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_defect,                         \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_par_up,                         \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_par_dn,                         \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_par_lat,                        \
                         bench.dut.TILE.g_row[lr].g_col[k].u_pe.w_odd},                           \
                        bench.dut.TILE.g_row[lr].g_col[k].u_pe.o_record,                          \
                        bench.dut.TILE.g_row[lr].g_col[k].u_pe.change,                            \
                        bench.dut.TILE.g_row[lr].g_col[k].u_pe.committed_sdb);                    \
      end                                                                                         \
    end                                                                                           \
  end

  `UFD_REACH_TILE(u_tile_r0_c0, 0, 0)
  `UFD_REACH_TILE(u_tile_r0_c1, 0, 1)
  `UFD_REACH_TILE(u_tile_r1_c0, 1, 0)
  `UFD_REACH_TILE(u_tile_r1_c1, 1, 1)
  `UFD_REACH_TILE(u_tile_r2_c0, 2, 0)
  `UFD_REACH_TILE(u_tile_r2_c1, 2, 1)
  `UFD_REACH_TILE(u_tile_r3_c0, 3, 0)
  `UFD_REACH_TILE(u_tile_r3_c1, 3, 1)

`undef UFD_REACH_TILE

endmodule
