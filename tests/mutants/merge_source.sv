// Merge read select between reads

module merge_source_check (
  input wire clock
);

  `include "pair.vh"

  // Step both clocks with the formal clock
  assign clk_core = clock;
  assign clk_ring = clock;

  // Hold scan_en low, as in every functional mode
  assign scan_en = 1'b0;

endmodule
