// ============================================================================
// ufd_scan_shift_check.sv
// Scan shift driver and checker of every chain
// ============================================================================

`timescale 1ns / 1ps

module ufd_scan_shift_check #(
  parameter int  CHAINS       = 16,
  parameter int  PATTERN_BITS = 96,
  parameter real PERIOD_NS    = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_NS   = PERIOD_NS / 2.0;
  localparam real DRIVE_NS  = 1.0;
  localparam real SAMPLE_NS = HALF_NS - 1.0;

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    read;

    foreach (length[c]) length[c] = -1;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN_SHIFT ERROR no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN_SHIFT ERROR cannot open %s", path);
    while (!$feof(file)) begin
      read = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted);
      if (read != 3)
        break;
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "SCAN_SHIFT ERROR chain %0d outside 0 to %0d", chain, CHAINS - 1);
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted != 0;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bits are driven just after a falling edge and sampled just before the
  // next rising edge, as a tester does, so that the netlist's own zero-delay
  // edges never race the bench.
  logic              pattern [CHAINS][$];
  logic              sampled [CHAINS][$];
  int unsigned       seed = 1;

  initial begin
    int cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk     = 1'b0;
    scan_in = '0;
    #(PERIOD_NS);
    for (int c = 0; c < CHAINS; c++)
      if (length[c] <= 0)
        $display("SCAN_SHIFT ERROR chain %0d has no traced length", c);
    cycles = longest + PATTERN_BITS + 2;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_NS);
      for (int c = 0; c < CHAINS; c++) begin
        logic bit_value;
        bit_value  = 1'($urandom);
        scan_in[c] = bit_value;
        pattern[c].push_back(bit_value);
      end
      #(SAMPLE_NS - DRIVE_NS);
      for (int c = 0; c < CHAINS; c++)
        sampled[c].push_back(scan_out[c]);
      #(1.0);
      clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
    end
    report();
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // Sample k is taken before rising edge k, so the bit driven for edge k
  // comes out in sample k + length. The first known sample measures the
  // length, because every flop starts unknown.
  task automatic report();
    int failed = 0;

    for (int c = 0; c < CHAINS; c++) begin
      int first_known = -1;
      int mismatches  = 0;
      int unknowns    = 0;
      int checked     = 0;
      bit pass;

      for (int k = 0; k < sampled[c].size(); k++) begin
        if (!$isunknown(sampled[c][k])) begin
          first_known = k;
          break;
        end
      end
      if (length[c] > 0) begin
        for (int k = length[c]; k < length[c] + PATTERN_BITS && k < sampled[c].size(); k++) begin
          checked++;
          if ($isunknown(sampled[c][k]))
            unknowns++;
          else if (sampled[c][k] !== (pattern[c][k - length[c]] ^ inverted[c]))
            mismatches++;
        end
      end
      pass = length[c] > 0 && first_known == length[c] && checked == PATTERN_BITS
             && mismatches == 0 && unknowns == 0;
      failed += !pass;
      $display("SCAN_SHIFT CHAIN %0d traced %0d %s measured %0d checked %0d mismatched %0d unknown %0d %s",
               c, length[c], inverted[c] ? "inverted" : "true", first_known, checked,
               mismatches, unknowns, pass ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL %0d", failed);
      $fatal(1, "scan shift failed");
    end
    $finish;
  endtask

endmodule
