// Parallel-prefix adder

module ppk_locate_adder #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int SPAN   = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0]           half_sum;
  logic [LEVELS:0][SPAN-1:0]  carry;

  assign half_sum = a ^ b;
  assign carry[0] = a[SPAN-1:0] & b[SPAN-1:0];

  // Combine spans of doubling width (Kogge-Stone). A span propagates when
  // every half sum in it is set, and then it cannot generate, so one
  // multiplexer forms each group carry.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        logic span_propagates;

        assign span_propagates    = &half_sum[i -: (1 << level)];
        assign carry[level + 1][i] = span_propagates ? carry[level][i - (1 << level)] : carry[level][i];
      end else begin : g_pass
        assign carry[level + 1][i] = carry[level][i];
      end
    end
  end

  assign sum = half_sum ^ {carry[LEVELS], 1'b0};

endmodule
