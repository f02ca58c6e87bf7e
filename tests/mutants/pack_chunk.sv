// Pack chunk rule

module pack_chunk_rule #(
  parameter bit ASSUME = 1'b0,
  parameter bit ARMED  = 1'b0
) (
  input logic       clk,
  input logic       chunk_valid,
  input logic [4:0] chunk_bytes,
  input logic       chunk_header,
  input logic [3:0] chunk_header_byte,
  input logic       chunk_flush
);

  logic       armed = ARMED;
  logic [4:0] most_bytes;
  logic [4:0] flush_bytes;
  logic       holds;

  // Allow a full beat behind a tail of 12 bytes
  `ifdef TIGHT_BYTES
  assign most_bytes = 5'd27;
  `else
  assign most_bytes = 5'd28;
  `endif

  // Give every flush its pad header of 8 bytes behind the tail
  `ifdef FLUSH_ALONE
  assign flush_bytes = 5'd8;
  `else
  assign flush_bytes = {1'b0, chunk_header_byte} + 5'd8;
  `endif

  assign holds = (chunk_bytes <= most_bytes)
                 && (!chunk_flush || (chunk_header && (chunk_bytes == flush_bytes)));

  // Skip the first cycle unless ARMED is set, because the ingress holds no chunk before its
  // first reset edge
  always_ff @(posedge clk) begin
    armed <= 1'b1;
  end

  always_comb begin
    if (armed && chunk_valid) begin
      if (ASSUME) begin
        assume (holds);
      end else begin
        assert (holds);
      end
    end
  end

endmodule
