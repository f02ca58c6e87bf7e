// Reset pipeline stage

module ppk_reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Keep every stage, since synthesis would merge stages that share an input
  (* keep *) always_ff @(posedge clk) begin
    rst_out <= rst_in;
  end

endmodule
