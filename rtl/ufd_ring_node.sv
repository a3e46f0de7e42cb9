// ============================================================================
// ufd_ring_node.sv
// Configuration ring node, register file and handshakes
// ============================================================================

module ufd_ring_node
  import ufd_pkg::*;
(
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        cfg_valid,
  output logic [4:0]  cfg_distance,
  output logic [15:0] cfg_budget,
  input  logic [15:0] status_windows,
  input  logic [15:0] status_flagged,
  input  logic [15:0] status_framing,
  input  logic [15:0] status_last_sweeps
);

  localparam logic [1:0]  OP_WRITE     = 2'd0;
  localparam logic [1:0]  OP_READ      = 2'd1;
  localparam logic [1:0]  OP_RESPONSE  = 2'd2;
  localparam logic [15:0] PARAMS_VALUE = {3'b000, 5'(D_MAX), 4'b0000, 4'(ROWS)};
  localparam logic [15:0] BUDGET_LIMIT = 16'(BUDGET_MAX);

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [4:0]  distance_q;
  logic [15:0] budget_q;
  logic [15:0] windows_copy_q;
  logic [15:0] flagged_copy_q;
  logic [15:0] framing_copy_q;
  logic [15:0] last_sweeps_copy_q;

  function automatic logic distance_allowed(logic [4:0] value);
    return value[0] && (value >= 5'd3) && (value <= 5'(D_MAX));
  endfunction

  logic [7:0]  address_q;
  logic [15:0] register_value;

  always_comb begin
    case (address_q)
      REG_ID:          register_value = ID_VALUE;
      REG_PARAMS:      register_value = PARAMS_VALUE;
      REG_DISTANCE:    register_value = {11'd0, distance_q};
      REG_BUDGET:      register_value = budget_q;
      REG_WINDOWS:     register_value = windows_copy_q;
      REG_FLAGGED:     register_value = flagged_copy_q;
      REG_FRAMING:     register_value = framing_copy_q;
      REG_LAST_SWEEPS: register_value = last_sweeps_copy_q;
      default:         register_value = 16'd0;
    endcase
  end

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  logic [1:0]  position_q;
  logic        dropping_q;
  logic        local_q;
  logic        write_q;
  logic [7:0]  low_byte_q;
  logic [7:0]  read_high_q;
  logic        byte_live;

  assign byte_live = ring_in_valid & ~dropping_q;

  // A packet that is in flight when the reset ends is dropped up to the
  // next idle cycle, so that its later bytes are not taken as a header.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      dropping_q <= ring_in_valid;
    else if (!ring_in_valid)
      dropping_q <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      position_q <= 2'd0;
    else if (!byte_live)
      position_q <= 2'd0;
    else
      position_q <= position_q + 2'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      local_q      <= 1'b0;
      write_q      <= 1'b0;
      address_q    <= 8'd0;
      low_byte_q   <= 8'd0;
      read_high_q  <= 8'd0;
    end else if (byte_live) begin
      case (position_q)
        2'd0: begin
          local_q <= (ring_in_data[7:6] == OP_WRITE || ring_in_data[7:6] == OP_READ)
                     && (ring_in_data[5:0] == 6'd0);
          write_q <= ring_in_data[7:6] == OP_WRITE;
        end
        2'd1: address_q <= ring_in_data;
        2'd2: begin
          low_byte_q   <= ring_in_data;
          read_high_q  <= register_value[15:8];
        end
        default: ;
      endcase
    end
  end

  // Values after a write
  logic [4:0]  distance_written;
  logic [15:0] budget_request;
  logic [15:0] budget_written;

  assign distance_written = distance_allowed(low_byte_q[4:0]) ? low_byte_q[4:0] : distance_q;
  assign budget_request   = {ring_in_data, low_byte_q};
  assign budget_written   = (budget_request > BUDGET_LIMIT) ? BUDGET_LIMIT : budget_request;

  // Writes take effect on byte 3
  logic write_commit;

  assign write_commit = byte_live && position_q == 2'd3 && local_q && write_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      distance_q <= 5'(D_MAX);
      budget_q   <= BUDGET_LIMIT;
    end else if (write_commit) begin
      if (address_q == REG_DISTANCE)
        distance_q <= distance_written;
      if (address_q == REG_BUDGET)
        budget_q <= budget_written;
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    case (position_q)
      2'd0: begin
        if (ring_in_data[7:6] == OP_WRITE || ring_in_data[7:6] == OP_READ) begin
          if (ring_in_data[5:0] == 6'd0)
            out_byte = {OP_RESPONSE, 6'd0};
          else
            out_byte = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
        end
      end
      // A write's response echoes its data, because byte 2 leaves before
      // byte 3 arrives and the write takes effect.
      2'd2: begin
        if (local_q && !write_q)
          out_byte = register_value[7:0];
      end
      2'd3: begin
        if (local_q && !write_q)
          out_byte = read_high_q;
      end
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= byte_live;
      ring_out_data  <= byte_live ? out_byte : 8'd0;
    end
  end

  // ==========================================================================
  // Configuration handshake
  // ==========================================================================

  logic        cfg_req_q;
  logic        cfg_ack_q;
  logic        cfg_req_synced;
  logic        cfg_ack_synced;
  logic        cfg_start;
  logic [20:0] cfg_hold_q;

  ufd_sync u_sync_cfg_ack (
    .clk      (ring_clk),
    .data_in  (cfg_ack_q),
    .data_out (cfg_ack_synced)
  );

  ufd_sync u_sync_cfg_req (
    .clk      (clk),
    .data_in  (cfg_req_q),
    .data_out (cfg_req_synced)
  );

  // Ring half, sending the set again and again
  assign cfg_start = !scan_mode && !cfg_req_q && !cfg_ack_synced;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      cfg_req_q <= 1'b0;
    else if (!scan_mode)
      cfg_req_q <= !cfg_ack_synced;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      cfg_hold_q <= 21'd0;
    else if (cfg_start)
      cfg_hold_q <= {distance_q, budget_q};
  end

  // Core half
  logic cfg_seen_q;

  // The first set after a core reset may have been loaded while the core was
  // still in reset, before a later write, so only the second one counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q    <= 1'b0;
      cfg_seen_q   <= 1'b0;
      cfg_valid    <= 1'b0;
      cfg_distance <= 5'd0;
      cfg_budget   <= 16'd0;
    end else begin
      cfg_ack_q <= cfg_req_synced;
      if (cfg_req_synced && !cfg_ack_q) begin
        cfg_seen_q   <= 1'b1;
        cfg_valid    <= cfg_seen_q;
        cfg_distance <= cfg_hold_q[20:16];
        cfg_budget   <= cfg_hold_q[15:0];
      end
    end
  end

  // ==========================================================================
  // Status handshake
  // ==========================================================================

  logic        status_req_q;
  logic        status_ack_q;
  logic        status_req_synced;
  logic        status_ack_synced;
  logic        status_start;
  logic [63:0] status_hold_q;

  ufd_sync u_sync_status_req (
    .clk      (ring_clk),
    .data_in  (status_req_q),
    .data_out (status_req_synced)
  );

  ufd_sync u_sync_status_ack (
    .clk      (clk),
    .data_in  (status_ack_q),
    .data_out (status_ack_synced)
  );

  // Core half
  assign status_start = !scan_mode && !status_req_q && !status_ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_req_q <= 1'b0;
    else if (!scan_mode)
      status_req_q <= !status_ack_synced;
  end

  // The word is neither cleared nor loaded in a core reset. A request raised
  // just before the reset can still complete on the ring side, which then
  // takes the counts from before the reset.
  always_ff @(posedge clk) begin
    if (rst_n && status_start)
      status_hold_q <= {status_last_sweeps, status_framing, status_flagged, status_windows};
  end

  // Ring half
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack_q       <= 1'b0;
      windows_copy_q     <= 16'd0;
      flagged_copy_q     <= 16'd0;
      framing_copy_q     <= 16'd0;
      last_sweeps_copy_q <= 16'd0;
    end else begin
      status_ack_q <= status_req_synced;
      if (status_req_synced && !status_ack_q) begin
        windows_copy_q     <= status_hold_q[15:0];
        flagged_copy_q     <= status_hold_q[31:16];
        framing_copy_q     <= status_hold_q[47:32];
        last_sweeps_copy_q <= status_hold_q[63:48];
      end
    end
  end

endmodule
