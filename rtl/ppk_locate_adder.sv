// Parallel-prefix adder

module ppk_locate_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // Keep the group signals of every level. Synthesis maps this adder for
  // area when it sees slack, and would fold the prefix tree back into a
  // ripple chain, which the port budgets of the walker loop cannot afford.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] span_generates;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] span_propagates;

  assign span_generates[0]  = a & b;
  assign span_propagates[0] = a ^ b;

  // Combine spans of doubling width (Kogge-Stone). A span propagates when
  // every half sum in it is set, and then it cannot generate, so one
  // multiplexer forms each group carry.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        assign span_generates[level + 1][i]  = span_propagates[level][i] ? span_generates[level][i - (1 << level)]
                                                                          : span_generates[level][i];
        assign span_propagates[level + 1][i] = span_propagates[level][i] && span_propagates[level][i - (1 << level)];
      end else begin : g_pass
        assign span_generates[level + 1][i]  = span_generates[level][i];
        assign span_propagates[level + 1][i] = span_propagates[level][i];
      end
    end
  end

  assign sum       = span_propagates[0] ^ {span_generates[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_out = span_generates[LEVELS][WIDTH-1];

endmodule
