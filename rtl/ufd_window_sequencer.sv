// ============================================================================
// ufd_window_sequencer.sv
// Window schedule, tile commands and status counters
// ============================================================================

module ufd_window_sequencer
  import ufd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration from the ring
  input  logic [4:0]  cfg_distance,
  input  logic [15:0] cfg_budget,

  // Rounds from the ingress
  input  logic        round_valid,
  input  logic        round_first,
  input  logic        framing_error,
  output logic        deliver_enable,

  // Tiles
  output logic [3:0]  cmd_op,
  output logic [4:0]  cmd_layer,
  output logic [4:0]  tile_distance,
  input  logic [7:0]  sts_change,

  // Correction packer
  input  logic        frame_free,
  output logic        frame_start,
  output logic [23:0] frame_header,

  // Status registers
  output logic [15:0] status_windows,
  output logic [15:0] status_flagged,
  output logic [15:0] status_framing,
  output logic [15:0] status_last_sweeps
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_CLEAR,
    ST_EXPAND,
    ST_LOAD,
    ST_TRANSFER,
    ST_BURST,
    ST_GROW,
    ST_ROOT,
    ST_PARITY,
    ST_SAMPLE,
    ST_COMMIT,
    ST_SWEEP_END,
    ST_DRAIN_WAIT,
    ST_DRAIN
  } state_t;

  localparam logic [4:0] LAST_LAYER = 5'(LAYERS - 1);

  // ==========================================================================
  // Rounds and configuration snapshots
  // ==========================================================================

  logic [4:0]  rounds_q;
  logic [4:0]  window_distance_q;
  logic [15:0] window_budget_q;
  logic        window_start;
  logic        window_ready;
  logic        decode_start;

  assign window_start = round_valid && (round_first || rounds_q == 5'd0);
  assign window_ready = rounds_q == 5'(LAYERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_distance_q <= 5'd0;
      window_budget_q   <= 16'd0;
    end else if (window_start) begin
      window_distance_q <= cfg_distance;
      window_budget_q   <= cfg_budget;
    end
  end

  // Decode snapshot and phase caps
  logic [4:0]  decode_distance_q;
  logic [15:0] decode_budget_q;
  logic        budget_zero_q;
  logic [6:0]  root_last_q;
  logic [6:0]  parity_last_q;
  logic [6:0]  span;

  assign span = 7'(decode_distance_q) - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_distance_q <= 5'd0;
      decode_budget_q   <= 16'd0;
      budget_zero_q     <= 1'b0;
      root_last_q       <= 7'd0;
      parity_last_q     <= 7'd0;
    end else begin
      if (decode_start) begin
        decode_distance_q <= window_distance_q;
        decode_budget_q   <= window_budget_q;
      end
      budget_zero_q <= decode_budget_q == 16'd0;
      root_last_q   <= 7'd2 * span + 7'(QUIET_LAG - 1);
      parity_last_q <= 7'd4 * span + 7'(QUIET_LAG - 1);
    end
  end

  assign tile_distance = decode_distance_q;

  // ==========================================================================
  // Change flag
  // ==========================================================================

  // The flag in change_q belongs to the command sent QUIET_LAG-1 cycles
  // before, whose tag comes down the same number of stages.
  logic                 change_q;
  logic [QUIET_LAG-2:0] tag_q;
  logic                 tag_now;
  logic                 tagged_change;

  assign tag_now = cmd_op == CMD_GROW || cmd_op == CMD_ROOT || cmd_op == CMD_PARITY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_q <= 1'b0;
      tag_q    <= '0;
    end else begin
      change_q <= |sts_change;
      tag_q    <= {tag_q[QUIET_LAG-3:0], tag_now};
    end
  end

  assign tagged_change = change_q & tag_q[QUIET_LAG-2];

  // ==========================================================================
  // Schedule
  // ==========================================================================

  state_t      state_q;
  logic [4:0]  wait_q;
  logic [4:0]  layer_q;
  logic [4:0]  step_q;
  logic        upward_q;
  logic [6:0]  round_q;
  logic [15:0] left_q;
  logic [7:0]  sweeps_q;
  logic        sweep_changed_q;
  logic        flagged_q;

  state_t      state_d;
  logic [4:0]  wait_d;
  logic [4:0]  layer_d;
  logic [4:0]  step_d;
  logic        upward_d;
  logic [6:0]  round_d;
  logic [3:0]  op_d;

  logic        quiet;
  logic        budget_used;
  logic        sweeps_begin;
  logic        sweep_begin;
  logic        step_go;
  logic [4:0]  step_index;
  logic        step_upward;
  logic        step_abandon;
  logic        decode_end;
  logic        decode_flagged;
  logic        drain_go;
  logic        in_sweeps;

  assign quiet = round_q >= 7'(QUIET_LAG - 1) && !change_q;

  // The budget is used up at the next cycle once at most one cycle is left
  assign budget_used = left_q <= 16'd1;

  always_comb begin
    state_d        = state_q;
    wait_d         = (wait_q != 5'd0) ? wait_q - 5'd1 : wait_q;
    layer_d        = layer_q;
    step_d         = step_q;
    upward_d       = upward_q;
    round_d        = round_q;
    op_d           = CMD_NOP;
    decode_start   = 1'b0;
    sweeps_begin   = 1'b0;
    sweep_begin    = 1'b0;
    step_go        = 1'b0;
    step_index     = 5'd0;
    step_upward    = upward_q;
    step_abandon   = 1'b0;
    decode_end     = 1'b0;
    decode_flagged = 1'b0;
    drain_go       = 1'b0;

    case (state_q)
      ST_IDLE: begin
        if (window_ready) begin
          decode_start = 1'b1;
          state_d      = ST_CLEAR;
          op_d         = CMD_CLEAR;
          layer_d      = 5'd0;
        end
      end

      ST_CLEAR: begin
        state_d = ST_EXPAND;
        op_d    = CMD_EXPAND;
        layer_d = 5'd0;
        wait_d  = 5'(EXPAND_CYCLES - 1);
      end

      ST_EXPAND: begin
        if (wait_q == 5'd0) begin
          if (layer_q != LAST_LAYER) begin
            op_d    = CMD_EXPAND;
            layer_d = layer_q + 5'd1;
            wait_d  = 5'(EXPAND_CYCLES - 1);
          end else begin
            state_d = ST_LOAD;
            op_d    = CMD_LOAD;
            layer_d = 5'd1;
            wait_d  = 5'(MOVE_CYCLES - 1);
          end
        end
      end

      // Layers 1, 0 and 2 in turn leave W = 0, O = 1 and P = 2
      ST_LOAD: begin
        if (wait_q == 5'd0) begin
          if (layer_q != 5'd2) begin
            op_d    = CMD_LOAD;
            layer_d = (layer_q == 5'd1) ? 5'd0 : 5'd2;
            wait_d  = 5'(MOVE_CYCLES - 1);
          end else begin
            sweeps_begin = 1'b1;
            step_go      = 1'b1;
            step_index   = 5'd0;
            step_upward  = 1'b1;
            step_abandon = budget_zero_q;
          end
        end
      end

      ST_TRANSFER: begin
        state_d = ST_BURST;
        op_d    = CMD_PARITY;
        round_d = 7'd0;
      end

      // A fixed burst of QUIET_LAG parity rounds refreshes the odd bits of W
      // from the layer just left before GROW reads them.
      ST_BURST: begin
        if (round_q == 7'(QUIET_LAG - 1)) begin
          state_d = ST_GROW;
          op_d    = CMD_GROW;
        end else begin
          op_d    = CMD_PARITY;
          round_d = round_q + 7'd1;
        end
      end

      ST_GROW: begin
        state_d = ST_ROOT;
        op_d    = CMD_ROOT;
        round_d = 7'd0;
      end

      ST_ROOT: begin
        if (round_q == root_last_q || quiet) begin
          state_d = ST_PARITY;
          op_d    = CMD_PARITY;
          round_d = 7'd0;
        end else begin
          op_d    = CMD_ROOT;
          round_d = round_q + 7'd1;
        end
      end

      ST_PARITY: begin
        if (round_q == parity_last_q || quiet) begin
          state_d = ST_SAMPLE;
          op_d    = CMD_SAMPLE;
        end else begin
          op_d    = CMD_PARITY;
          round_d = round_q + 7'd1;
        end
      end

      // A step that sent MOVE waits here until the tiles' transfer is over,
      // MOVE_CYCLES after the MOVE.
      ST_SAMPLE: begin
        if (step_q == LAST_LAYER) begin
          state_d = ST_COMMIT;
          op_d    = CMD_COMMIT;
        end else if (wait_q == 5'd0) begin
          step_go      = 1'b1;
          step_index   = step_q + 5'd1;
          step_abandon = budget_used;
        end
      end

      ST_COMMIT: begin
        state_d = ST_SWEEP_END;
        wait_d  = 5'(QUIET_LAG - 3);
      end

      ST_SWEEP_END: begin
        if (wait_q == 5'd0) begin
          if (!sweep_changed_q) begin
            decode_end = 1'b1;
          end else if (budget_used) begin
            decode_end     = 1'b1;
            decode_flagged = 1'b1;
          end else begin
            sweep_begin = 1'b1;
            step_go     = 1'b1;
            step_index  = 5'd0;
            step_upward = !upward_q;
          end
        end
      end

      ST_DRAIN_WAIT: begin
        if (frame_free) begin
          drain_go = 1'b1;
          state_d  = ST_DRAIN;
          op_d     = CMD_DRAIN;
          layer_d  = 5'd0;
          wait_d   = 5'(DRAIN_CYCLES - 1);
        end
      end

      ST_DRAIN: begin
        if (wait_q == 5'd0)
          state_d = ST_IDLE;
      end

      default: ;
    endcase

    // Step start, after the budget check. The first step keeps the pair of
    // the step before it, the second swaps it and the last rotates in the
    // layer already held in P. Every other step sends MOVE, which rotates
    // and fetches the layer that the next step takes as W.
    if (step_go) begin
      if (step_abandon) begin
        decode_end     = 1'b1;
        decode_flagged = 1'b1;
      end else begin
        step_d   = step_index;
        upward_d = step_upward;
        if (step_index == 5'd0) begin
          state_d = ST_BURST;
          op_d    = CMD_PARITY;
          round_d = 7'd0;
        end else if (step_index == 5'd1) begin
          state_d = ST_TRANSFER;
          op_d    = CMD_SWAP;
        end else if (step_index == LAST_LAYER) begin
          state_d = ST_TRANSFER;
          op_d    = CMD_ROTATE;
        end else begin
          state_d = ST_TRANSFER;
          op_d    = CMD_MOVE;
          layer_d = step_upward ? step_index + 5'd1 : LAST_LAYER - 5'd1 - step_index;
          wait_d  = 5'(MOVE_CYCLES - 1);
        end
      end
    end

    if (decode_end)
      state_d = ST_DRAIN_WAIT;
  end

  assign in_sweeps = state_q == ST_TRANSFER || state_q == ST_BURST || state_q == ST_GROW
                  || state_q == ST_ROOT
                  || state_q == ST_PARITY || state_q == ST_SAMPLE || state_q == ST_COMMIT
                  || state_q == ST_SWEEP_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= ST_IDLE;
      wait_q   <= 5'd0;
      layer_q  <= 5'd0;
      step_q   <= 5'd0;
      upward_q <= 1'b1;
      round_q  <= 7'd0;
      cmd_op   <= CMD_NOP;
    end else begin
      state_q  <= state_d;
      wait_q   <= wait_d;
      layer_q  <= layer_d;
      step_q   <= step_d;
      upward_q <= upward_d;
      round_q  <= round_d;
      cmd_op   <= op_d;
    end
  end

  assign cmd_layer = layer_q;

  // Budget, counted down from the first command of the first sweep
  always_ff @(posedge clk) begin
    if (!rst_n)
      left_q <= 16'd0;
    else if (sweeps_begin)
      left_q <= decode_budget_q;
    else if (in_sweeps && left_q != 16'd0)
      left_q <= left_q - 16'd1;
  end

  // Sweep outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeps_q        <= 8'd0;
      sweep_changed_q <= 1'b0;
      flagged_q       <= 1'b0;
    end else begin
      if (sweeps_begin)
        sweeps_q <= 8'd0;
      else if (state_q == ST_COMMIT && sweeps_q != 8'hFF)
        sweeps_q <= sweeps_q + 8'd1;
      if (sweeps_begin || sweep_begin)
        sweep_changed_q <= 1'b0;
      else if (tagged_change)
        sweep_changed_q <= 1'b1;
      if (decode_end)
        flagged_q <= decode_flagged;
    end
  end

  // ==========================================================================
  // Round delivery
  // ==========================================================================

  logic [4:0] rounds_d;
  logic       expanding_d;

  always_comb begin
    rounds_d = rounds_q;
    if (decode_start)
      rounds_d = 5'd0;
    else if (round_valid)
      rounds_d = window_start ? 5'd1 : rounds_q + 5'd1;
  end

  assign expanding_d = state_d == ST_CLEAR || state_d == ST_EXPAND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds_q       <= 5'd0;
      deliver_enable <= 1'b0;
    end else begin
      rounds_q       <= rounds_d;
      deliver_enable <= rounds_d != 5'(LAYERS) && !expanding_d;
    end
  end

  // ==========================================================================
  // Frame header and status
  // ==========================================================================

  logic [15:0] windows_q;
  logic [15:0] flagged_count_q;
  logic [15:0] framing_count_q;
  logic [15:0] last_sweeps_q;
  logic        first_window_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start  <= 1'b0;
      frame_header <= 24'd0;
    end else begin
      frame_start <= drain_go;
      if (drain_go)
        frame_header <= {sweeps_q, 1'b0, first_window_q, flagged_q,
                         decode_distance_q, windows_q[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_q       <= 16'd0;
      flagged_count_q <= 16'd0;
      framing_count_q <= 16'd0;
      last_sweeps_q   <= 16'd0;
      first_window_q  <= 1'b1;
    end else begin
      if (drain_go) begin
        windows_q      <= windows_q + 16'd1;
        last_sweeps_q  <= {8'd0, sweeps_q};
        first_window_q <= 1'b0;
        if (flagged_q && flagged_count_q != 16'hFFFF)
          flagged_count_q <= flagged_count_q + 16'd1;
      end
      if (framing_error && framing_count_q != 16'hFFFF)
        framing_count_q <= framing_count_q + 16'd1;
    end
  end

  assign status_windows     = windows_q;
  assign status_flagged     = flagged_count_q;
  assign status_framing     = framing_count_q;
  assign status_last_sweeps = last_sweeps_q;

endmodule
