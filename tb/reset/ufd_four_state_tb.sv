// ============================================================================
// ufd_four_state_tb.sv
// Unknown control outputs after each reset
// ============================================================================

`timescale 1ns / 1ps

module ufd_four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD_NS    = 1.25;
  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_PHASE_NS     = 3.37;
  localparam int  SYNC_STAGES       = 2;
  localparam int  POWER_UP_RING     = 8;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  RING_RESET_CYCLES = 5;
  localparam int  SETTLE_CYCLES     = 1200;
  localparam int  TILES             = 8;

  // The check of a domain starts this many of its edges after the release.
  // The synchronizer takes two, the core's reset stage one more, and every
  // control output is registered behind it.
  localparam int  CORE_CHECK_EDGES  = SYNC_STAGES + 2;
  localparam int  RING_CHECK_EDGES  = SYNC_STAGES + 1;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [63:0] s_axis_syn_tdata  = '0;
  logic        s_axis_syn_tvalid = 1'b0;
  logic        s_axis_syn_tlast  = 1'b0;
  logic        s_axis_syn_tuser  = 1'b0;
  wire         s_axis_syn_tready;
  wire  [63:0] m_axis_cor_tdata;
  wire         m_axis_cor_tvalid;
  wire         m_axis_cor_tlast;
  wire         m_axis_cor_tuser;
  logic        m_axis_cor_tready = 1'b1;
  logic [7:0]  ring_in_data      = '0;
  logic        ring_in_valid     = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        scan_en           = 1'b0;
  logic        scan_mode         = 1'b0;
  logic [16:0] scan_in           = '0;
  wire  [16:0] scan_out;

  initial
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  ufd_mesh dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_syn_tdata  (s_axis_syn_tdata),
    .s_axis_syn_tvalid (s_axis_syn_tvalid),
    .s_axis_syn_tlast  (s_axis_syn_tlast),
    .s_axis_syn_tuser  (s_axis_syn_tuser),
    .s_axis_syn_tready (s_axis_syn_tready),
    .m_axis_cor_tdata  (m_axis_cor_tdata),
    .m_axis_cor_tvalid (m_axis_cor_tvalid),
    .m_axis_cor_tlast  (m_axis_cor_tlast),
    .m_axis_cor_tuser  (m_axis_cor_tuser),
    .m_axis_cor_tready (m_axis_cor_tready),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Observed outputs
  // ==========================================================================

  // Tile outputs are taken at the tile ports, which keep their names in
  // the RTL and in both netlists.
  wire [TILES-1:0] tile_cor_valid = {
    dut.u_tile_r3_c1.cor_valid, dut.u_tile_r3_c0.cor_valid,
    dut.u_tile_r2_c1.cor_valid, dut.u_tile_r2_c0.cor_valid,
    dut.u_tile_r1_c1.cor_valid, dut.u_tile_r1_c0.cor_valid,
    dut.u_tile_r0_c1.cor_valid, dut.u_tile_r0_c0.cor_valid
  };

  wire [TILES-1:0] tile_sts_change = {
    dut.u_tile_r3_c1.sts_change, dut.u_tile_r3_c0.sts_change,
    dut.u_tile_r2_c1.sts_change, dut.u_tile_r2_c0.sts_change,
    dut.u_tile_r1_c1.sts_change, dut.u_tile_r1_c0.sts_change,
    dut.u_tile_r0_c1.sts_change, dut.u_tile_r0_c0.sts_change
  };

  wire [TILES-1:0] tile_mem_ce_even = {
    dut.u_tile_r3_c1.mem_ce_even, dut.u_tile_r3_c0.mem_ce_even,
    dut.u_tile_r2_c1.mem_ce_even, dut.u_tile_r2_c0.mem_ce_even,
    dut.u_tile_r1_c1.mem_ce_even, dut.u_tile_r1_c0.mem_ce_even,
    dut.u_tile_r0_c1.mem_ce_even, dut.u_tile_r0_c0.mem_ce_even
  };

  wire [TILES-1:0] tile_mem_ce_odd = {
    dut.u_tile_r3_c1.mem_ce_odd, dut.u_tile_r3_c0.mem_ce_odd,
    dut.u_tile_r2_c1.mem_ce_odd, dut.u_tile_r2_c0.mem_ce_odd,
    dut.u_tile_r1_c1.mem_ce_odd, dut.u_tile_r1_c0.mem_ce_odd,
    dut.u_tile_r0_c1.mem_ce_odd, dut.u_tile_r0_c0.mem_ce_odd
  };

  wire [TILES-1:0] tile_mem_we_even = {
    dut.u_tile_r3_c1.mem_we_even, dut.u_tile_r3_c0.mem_we_even,
    dut.u_tile_r2_c1.mem_we_even, dut.u_tile_r2_c0.mem_we_even,
    dut.u_tile_r1_c1.mem_we_even, dut.u_tile_r1_c0.mem_we_even,
    dut.u_tile_r0_c1.mem_we_even, dut.u_tile_r0_c0.mem_we_even
  };

  wire [TILES-1:0] tile_mem_we_odd = {
    dut.u_tile_r3_c1.mem_we_odd, dut.u_tile_r3_c0.mem_we_odd,
    dut.u_tile_r2_c1.mem_we_odd, dut.u_tile_r2_c0.mem_we_odd,
    dut.u_tile_r1_c1.mem_we_odd, dut.u_tile_r1_c0.mem_we_odd,
    dut.u_tile_r0_c1.mem_we_odd, dut.u_tile_r0_c0.mem_we_odd
  };

  wire [TILES-1:0][15:0] tile_scan_out = {
    dut.u_tile_r3_c1.scan_out, dut.u_tile_r3_c0.scan_out,
    dut.u_tile_r2_c1.scan_out, dut.u_tile_r2_c0.scan_out,
    dut.u_tile_r1_c1.scan_out, dut.u_tile_r1_c0.scan_out,
    dut.u_tile_r0_c1.scan_out, dut.u_tile_r0_c0.scan_out
  };

  // Core scan outputs are taken on clk and the ring chain's on ring_clk
  localparam int CORE_SIGNALS = 13;
  localparam int RING_SIGNALS = 3;

  string core_names [CORE_SIGNALS] = '{
    "s_axis_syn_tready", "m_axis_cor_tvalid", "m_axis_cor_tlast",
    "m_axis_cor_tuser", "scan_out[15:0]", "tile cor_valid",
    "tile sts_change", "tile mem_ce_even", "tile mem_ce_odd", "tile mem_we_even",
    "tile mem_we_odd", "m_axis_cor_tdata", "tile scan_out"
  };

  string ring_names [RING_SIGNALS] = '{
    "ring_out_valid", "ring_out_data", "scan_out[16]"
  };

  function automatic logic [CORE_SIGNALS-1:0] core_unknown();
    return {
      $isunknown(tile_scan_out),
      $isunknown(m_axis_cor_tdata),
      $isunknown(tile_mem_we_odd),
      $isunknown(tile_mem_we_even),
      $isunknown(tile_mem_ce_odd),
      $isunknown(tile_mem_ce_even),
      $isunknown(tile_sts_change),
      $isunknown(tile_cor_valid),
      $isunknown(scan_out[15:0]),
      $isunknown(m_axis_cor_tuser),
      $isunknown(m_axis_cor_tlast),
      $isunknown(m_axis_cor_tvalid),
      $isunknown(s_axis_syn_tready)
    };
  endfunction

  function automatic logic [RING_SIGNALS-1:0] ring_unknown();
    return {
      $isunknown(scan_out[16]),
      $isunknown(ring_out_data),
      $isunknown(ring_out_valid)
    };
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit     core_checking = 1'b0;
  bit     ring_checking = 1'b0;
  longint core_samples  = 0;
  longint ring_samples  = 0;
  longint core_faults [CORE_SIGNALS];
  longint ring_faults [RING_SIGNALS];
  real    core_first_fault [CORE_SIGNALS];
  real    ring_first_fault [RING_SIGNALS];

  initial begin
    foreach (core_faults[i]) core_faults[i] = 0;
    foreach (ring_faults[i]) ring_faults[i] = 0;
  end

  // Outputs are sampled in the middle of each cycle of their clock
  always @(negedge clk) begin
    if (core_checking) begin
      logic [CORE_SIGNALS-1:0] unknown;
      unknown = core_unknown();
      core_samples++;
      for (int i = 0; i < CORE_SIGNALS; i++) begin
        if (unknown[i]) begin
          if (core_faults[i] == 0)
            core_first_fault[i] = $realtime;
          core_faults[i]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      logic [RING_SIGNALS-1:0] unknown;
      unknown = ring_unknown();
      ring_samples++;
      for (int i = 0; i < RING_SIGNALS; i++) begin
        if (unknown[i]) begin
          if (ring_faults[i] == 0)
            ring_first_fault[i] = $realtime;
          ring_faults[i]++;
        end
      end
    end
  end

  // The first sample, before any reset has reached the flops, must show
  // unknowns, or the run did not start from X.
  int start_unknown = -1;

  initial begin
    @(negedge clk);
    start_unknown = $countones(core_unknown()) + $countones(ring_unknown());
  end

  // Rising tready shows that the core left reset and took its configuration
  int  ready_rises = 0;
  real last_ready_ns;

  always @(posedge s_axis_syn_tready) begin
    ready_rises++;
    last_ready_ns = $realtime;
  end

  // Flop census, on netlists only
  ufd_four_state_flops u_flops ();

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  int  errors = 0;
  int  ready_before;
  real release_ns;

  task automatic expect_ready(input string phase);
    if (ready_rises == ready_before) begin
      errors++;
      $display("FOUR_STATE ERROR %s: s_axis_syn_tready never rose after the release", phase);
    end else begin
      $display("FOUR_STATE NOTE %s: s_axis_syn_tready rose %0.1f ns after the release",
               phase, last_ready_ns - release_ns);
    end
  endtask

  initial begin
    // Power-up: both resets from the start, released apart from any edge
    wait_ring(POWER_UP_RING);
    #(0.3);
    ready_before = ready_rises;
    release_ns   = $realtime;
    ring_rst_n   = 1'b1;
    #(1.9);
    rst_n        = 1'b1;
    fork
      begin
        wait_ring(RING_CHECK_EDGES);
        ring_checking = 1'b1;
      end
      begin
        wait_core(CORE_CHECK_EDGES);
        core_checking = 1'b1;
      end
    join
    wait_core(SETTLE_CYCLES);
    expect_ready("power-up");
    u_flops.census("power-up");
    $display("FOUR_STATE PHASE power-up done at %0.1f ns", $realtime);

    // Core reset alone, asserted between edges
    #(0.4);
    rst_n = 1'b0;
    wait_core(CORE_RESET_CYCLES);
    #(0.4);
    ready_before = ready_rises;
    release_ns   = $realtime;
    rst_n        = 1'b1;
    wait_core(SETTLE_CYCLES);
    expect_ready("core reset");
    u_flops.census("core-reset");
    $display("FOUR_STATE PHASE core reset done at %0.1f ns", $realtime);

    // Ring reset alone
    #(2.1);
    ring_rst_n = 1'b0;
    wait_ring(RING_RESET_CYCLES);
    #(2.1);
    ring_rst_n = 1'b1;
    wait_core(SETTLE_CYCLES);
    u_flops.census("ring-reset");
    $display("FOUR_STATE PHASE ring reset done at %0.1f ns", $realtime);

    finish_run();
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic finish_run();
    for (int i = 0; i < CORE_SIGNALS; i++) begin
      if (core_faults[i] == 0)
        $display("FOUR_STATE SIGNAL %s clk       samples %0d unknown 0", core_names[i], core_samples);
      else
        $display("FOUR_STATE SIGNAL %s clk       samples %0d unknown %0d first %0.3f ns",
                 core_names[i], core_samples, core_faults[i], core_first_fault[i]);
      errors += core_faults[i] != 0;
    end
    for (int i = 0; i < RING_SIGNALS; i++) begin
      if (ring_faults[i] == 0)
        $display("FOUR_STATE SIGNAL %s ring_clk  samples %0d unknown 0", ring_names[i], ring_samples);
      else
        $display("FOUR_STATE SIGNAL %s ring_clk  samples %0d unknown %0d first %0.3f ns",
                 ring_names[i], ring_samples, ring_faults[i], ring_first_fault[i]);
      errors += ring_faults[i] != 0;
    end
    $display("FOUR_STATE NOTE start: %0d of %0d signal groups unknown before reset",
             start_unknown, CORE_SIGNALS + RING_SIGNALS);
    if (start_unknown <= 0) begin
      errors++;
      $display("FOUR_STATE ERROR the run did not start from X");
    end
    if (core_samples == 0 || ring_samples == 0) begin
      errors++;
      $display("FOUR_STATE ERROR no samples were taken");
    end
    if (errors == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL %0d", errors);
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  endtask

endmodule
