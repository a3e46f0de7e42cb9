// ============================================================================
// ufd_four_state_flops.sv
// Flop census stand-in for the RTL run
// ============================================================================

// The RTL has no list of its flops, so the census is made on netlists only,
// where a generated module of the same name takes this one's place.
module ufd_four_state_flops;

  task automatic census(input string phase);
    $display("FOUR_STATE FLOPS %s none", phase);
  endtask

endmodule
