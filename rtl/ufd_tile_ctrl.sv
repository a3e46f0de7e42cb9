// ============================================================================
// ufd_tile_ctrl.sv
// Command decode, transfers and status of a tile
// ============================================================================

module ufd_tile_ctrl
  import ufd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Straps and configuration
  input  logic                        tile_col,
  input  logic [1:0]                  tile_row,
  input  logic [4:0]                  cfg_distance,

  // Command and syndromes
  input  logic [3:0]                  cmd_op,
  input  logic [4:0]                  cmd_layer,
  input  logic                        syn_valid,

  // Corrections and status
  output logic                        cor_valid,
  output logic [23:0]                 cor_data,
  output logic                        sts_change,

  // SRAM port
  output logic [7:0]                  mem_addr_even,
  output logic [7:0]                  mem_addr_odd,
  output logic                        mem_ce_even,
  output logic                        mem_ce_odd,
  output logic                        mem_we_even,
  output logic                        mem_we_odd,
  output logic [63:0]                 mem_wdata,
  input  logic [63:0]                 mem_rdata_even,
  input  logic [63:0]                 mem_rdata_odd,

  // Activity, index i+1 for local row or column i
  output logic [ROWS+1:0]             row_active,
  output logic [ROWS-1:0]             row_boundary,
  output logic [TILE_COLS+1:0]        col_active,

  // Layer pair
  output logic                        o_above,
  output logic                        w_top,
  output logic                        o_top,
  output logic                        w_upper,
  output logic                        expand_first,

  // Element commands
  output logic                        root_ahead,
  output logic                        do_grow,
  output logic                        do_root,
  output logic                        do_parity,
  output logic                        do_sample,
  output logic                        do_commit,
  output logic                        do_clear,
  output logic                        do_drain,
  output logic                        do_swap,
  output logic                        do_rotate,
  output logic                        do_expand_shift,

  // Clock enables of the element rows
  output logic                        enable_w_root,
  output logic                        enable_w_grow,
  output logic                        enable_w_parity,
  output logic                        enable_o_root,
  output logic                        enable_o_grow,
  output logic                        enable_o_parity,
  output logic                        enable_p,
  output logic                        enable_history,
  output logic                        enable_correction,

  // Element rows
  output logic [ROW_BITS-1:0]         chain_in,
  input  logic [ROW_BITS-1:0]         chain_head,
  input  logic [TILE_COLS*ROWS-1:0]   expand_defect,
  input  logic [24*ROWS-1:0]          committed,
  input  logic [TILE_COLS*ROWS-1:0]   change
);

  localparam int WORDS     = 3;
  localparam int FIRST_UPPER = LAYERS - DEFER_LAYERS;
  localparam int ROW_WORDS = WORDS * ROWS;

  // First word of a layer, from the layer number less its parity bit
  function automatic logic [7:0] layer_base(logic [3:0] layer_pair);
    return 8'(layer_pair * ROW_WORDS);
  endfunction

  // --------------------------------------------------------------------------
  // Command input register
  // --------------------------------------------------------------------------

  logic [4:0] layer_hold;

  assign root_ahead = cmd_op == CMD_ROOT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      do_grow      <= 1'b0;
      do_root      <= 1'b0;
      do_parity    <= 1'b0;
      do_sample    <= 1'b0;
      do_commit    <= 1'b0;
      do_clear     <= 1'b0;
      do_swap      <= 1'b0;
      do_rotate    <= 1'b0;
      do_drain     <= 1'b0;
    end else begin
      do_grow      <= cmd_op == CMD_GROW;
      do_root      <= cmd_op == CMD_ROOT;
      do_parity    <= cmd_op == CMD_PARITY;
      do_sample    <= cmd_op == CMD_SAMPLE;
      do_commit    <= cmd_op == CMD_COMMIT;
      do_clear     <= cmd_op == CMD_CLEAR;
      do_swap      <= cmd_op == CMD_SWAP;
      do_rotate    <= cmd_op == CMD_ROTATE || cmd_op == CMD_LOAD || cmd_op == CMD_MOVE;
      do_drain     <= cmd_op == CMD_DRAIN;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_op == CMD_EXPAND || cmd_op == CMD_LOAD || cmd_op == CMD_MOVE)
      layer_hold <= cmd_layer;
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  // Mesh row and column of every local index, one beyond each side
  logic [6:0] row_base;
  logic [3:0] half_width;

  assign row_base   = 7'(tile_row) * 7'(ROWS);
  assign half_width = cfg_distance[4:1];

  always_ff @(posedge clk) begin
    for (int i = -1; i <= ROWS; i++) begin
      row_active[i+1] <= (int'(row_base) + i >= 0)
                      && (int'(row_base) + i <= int'(cfg_distance) - 2);
    end
    for (int i = 0; i < ROWS; i++) begin
      row_boundary[i] <= (int'(row_base) + i == 0)
                      || (int'(row_base) + i == int'(cfg_distance) - 2);
    end
    col_active[0] <= 1'b0;
    for (int k = 0; k <= TILE_COLS; k++) begin
      col_active[k+1] <= (4'(k) ^ {4{tile_col}}) <= half_width;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer sequencer
  // --------------------------------------------------------------------------

  // Steps count from the cycle after the command. EXPAND writes word w of
  // row i in step 3i+w. LOAD and MOVE rotate the records in step 0 and read
  // word w of row i of the entering layer in step 3i+w. MOVE also writes
  // word w of the chain head in step 3i+w+3, to the other SRAM. The chain
  // shifts in step 3i+5, when the last word of row i has landed in its slot
  // and the first word of the next row has not yet replaced it.
  logic       expanding;
  logic       moving;
  logic       storing;
  logic       store_odd;
  logic       draining;
  logic [2:0] row_count;
  logic [1:0] word_count;
  logic [7:0] load_pointer;
  logic [7:0] store_pointer;
  logic       expand_live;
  logic       expand_done;
  logic       move_done;
  logic       issue_read;
  logic       issue_write;
  logic       do_shift;
  logic [4:0] w_layer;
  logic [4:0] o_layer;
  logic [4:0] p_layer;

  assign expand_live = expanding & (row_count != 3'(ROWS));
  assign expand_done = expanding & (row_count == 3'(ROWS));
  assign move_done   = moving & (row_count == 3'(ROWS)) & (word_count == 2'd2);
  assign issue_read  = moving & (row_count != 3'(ROWS));
  assign issue_write = expand_live | (moving & storing & (row_count != 3'd0));
  assign do_shift    = moving & (row_count != 3'd0) & (word_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding    <= 1'b0;
      moving       <= 1'b0;
      draining     <= 1'b0;
      expand_first <= 1'b0;
    end else begin
      case (cmd_op)
        CMD_EXPAND: begin
          expanding    <= 1'b1;
          expand_first <= cmd_layer == '0;
        end
        CMD_LOAD,
        CMD_MOVE:   moving   <= 1'b1;
        CMD_DRAIN:  draining <= 1'b1;
        default: begin
          if (expand_done) begin
            expanding    <= 1'b0;
            expand_first <= 1'b0;
          end
          if (move_done)
            moving <= 1'b0;
          if (draining && row_count == 3'(ROWS - 1))
            draining <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count  <= '0;
      word_count <= '0;
    end else if (cmd_op == CMD_EXPAND || cmd_op == CMD_LOAD
                 || cmd_op == CMD_MOVE || cmd_op == CMD_DRAIN) begin
      row_count  <= '0;
      word_count <= '0;
    end else if (expand_live || (moving && !move_done)) begin
      word_count <= (word_count == 2'd2) ? 2'd0 : word_count + 2'd1;
      if (word_count == 2'd2)
        row_count <= row_count + 3'd1;
    end else if (draining) begin
      row_count <= row_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_op == CMD_MOVE)
      storing <= 1'b1;
    else if (cmd_op == CMD_LOAD)
      storing <= 1'b0;
  end

  // Pointers start at the layers' first words. MOVE stores the layer that
  // O holds when the command arrives.
  always_ff @(posedge clk) begin
    if (cmd_op == CMD_EXPAND) begin
      store_pointer <= layer_base(cmd_layer[4:1]);
      store_odd     <= cmd_layer[0];
    end else if (cmd_op == CMD_LOAD || cmd_op == CMD_MOVE) begin
      load_pointer  <= layer_base(cmd_layer[4:1]);
      store_pointer <= layer_base(o_layer[4:1]);
      store_odd     <= o_layer[0];
    end else begin
      if (issue_read)
        load_pointer <= load_pointer + 8'd1;
      if (issue_write)
        store_pointer <= store_pointer + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Layer pair
  // --------------------------------------------------------------------------

  // A rotation by LOAD or MOVE leaves the entering layer's number with P.
  always_ff @(posedge clk) begin
    if (do_swap) begin
      w_layer <= o_layer;
      o_layer <= w_layer;
      o_above <= ~o_above;
      w_top   <= o_top;
      o_top   <= w_top;
      w_upper <= o_layer >= 5'(FIRST_UPPER);
    end else if (do_rotate) begin
      w_layer <= p_layer;
      o_layer <= w_layer;
      p_layer <= moving ? layer_hold : o_layer;
      o_above <= w_layer > p_layer;
      w_top   <= p_layer == 5'(LAYERS - 1);
      o_top   <= w_top;
      w_upper <= p_layer >= 5'(FIRST_UPPER);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // Expansion records, built from the straps and the defects of one row
  logic [ROW_BITS-1:0]  expand_row;
  logic [TILE_COLS-1:0] row_defect;
  logic [4:0]           mesh_row;

  always_comb begin
    row_defect = '0;
    for (int i = 0; i < ROWS; i++) begin
      if (row_count == 3'(i))
        row_defect = expand_defect[TILE_COLS*i +: TILE_COLS];
    end
  end

  assign mesh_row = 5'(row_base + 7'(row_count));

  always_comb begin
    for (int k = 0; k < TILE_COLS; k++) begin
      // Only a defect offers its own identifier as root; every other vertex
      // starts unclaimed (all ones) and takes the root of the cluster that
      // reaches it.
      expand_row[REC_W*k +: REC_W] = {{layer_hold + 5'd1, mesh_row, 4'(k) ^ {4{tile_col}}}
                                        | {ROOT_W{~row_defect[k]}},
                                      PAR_NONE, 2'd0, row_defect[k],
                                      3'd0, row_defect[k]};
    end
  end

  logic [ROW_BITS-1:0] write_row;

  assign write_row = expanding ? expand_row : chain_head;

  // A MOVE reads one SRAM while it writes the other
  logic read_even;
  logic read_odd;
  logic write_even;
  logic write_odd;

  assign read_even  = issue_read & ~layer_hold[0];
  assign read_odd   = issue_read & layer_hold[0];
  assign write_even = issue_write & ~store_odd;
  assign write_odd  = issue_write & store_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_addr_even <= '0;
      mem_addr_odd  <= '0;
      mem_ce_even   <= 1'b0;
      mem_ce_odd    <= 1'b0;
      mem_we_even   <= 1'b0;
      mem_we_odd    <= 1'b0;
    end else begin
      if (read_even || write_even)
        mem_addr_even <= read_even ? load_pointer : store_pointer;
      if (read_odd || write_odd)
        mem_addr_odd <= read_odd ? load_pointer : store_pointer;
      mem_ce_even <= read_even | write_even;
      mem_ce_odd  <= read_odd | write_odd;
      mem_we_even <= write_even;
      mem_we_odd  <= write_odd;
    end
  end

  logic clk_wdata;

  ufd_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (issue_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_wdata)
  );

  logic [63:0] write_word;

  always_comb begin
    write_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (word_count == 2'(w))
        write_word = write_row[64*w +: 64];
    end
  end

  always_ff @(posedge clk_wdata) begin
    mem_wdata <= write_word;
  end

  // Read words land in the slot of their word, two cycles after the address
  logic       read_stage1;
  logic       read_stage2;
  logic [1:0] read_word1;
  logic [1:0] read_word2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= issue_read;
      read_stage2 <= read_stage1;
    end
    read_word1 <= word_count;
    read_word2 <= read_word1;
  end

  logic [63:0] read_data;

  assign read_data = layer_hold[0] ? mem_rdata_odd : mem_rdata_even;

  for (genvar w = 0; w < WORDS; w++) begin : g_slot
    logic        clk_slot;

    ufd_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      ((read_stage2 & (read_word2 == 2'(w))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    logic [63:0] slot;

    always_ff @(posedge clk_slot) begin
      slot <= read_data;
    end

    assign chain_in[64*w +: 64] = slot;
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  logic [23:0] drain_row;

  always_comb begin
    drain_row = '0;
    for (int i = 0; i < ROWS; i++) begin
      if (draining && row_count == 3'(i))
        drain_row = committed[24*i +: 24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cor_valid <= 1'b0;
    else
      cor_valid <= draining;
    cor_data <= drain_row;
  end

  // --------------------------------------------------------------------------
  // Status and clock enables
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_change <= 1'b0;
    else
      sts_change <= |change;
  end

  assign do_expand_shift = expand_done;

  // Every gate stays open in reset so that the reset reaches its flops.
  assign enable_w_root     = do_root | do_swap | do_rotate | ~rst_n;
  assign enable_w_grow     = do_grow | do_swap | do_rotate | ~rst_n;
  assign enable_w_parity   = do_parity | do_swap | do_rotate | ~rst_n;
  assign enable_o_root     = do_root | do_swap | do_rotate | ~rst_n;
  assign enable_o_grow     = do_swap | do_rotate | ~rst_n;
  assign enable_o_parity   = do_parity | do_swap | do_rotate | ~rst_n;
  assign enable_p          = do_rotate | do_shift | ~rst_n;
  assign enable_history    = syn_valid | do_expand_shift | ~rst_n;
  assign enable_correction = do_sample | do_commit | do_clear | do_drain | ~rst_n;

endmodule
