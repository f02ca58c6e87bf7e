// Lane codeword register slice

module ppk_codeword_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_page,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_page
);

  localparam int WORD_BITS = 132;

  logic                 take;
  logic                 pop;
  logic                 head_load;
  logic                 head_fill;
  logic                 spare_fill;
  logic                 spare_valid;
  logic                 spare_next;
  logic                 head_clk;
  logic                 spare_clk;
  logic [WORD_BITS-1:0] spare;
  logic                 ready;

  // Take a word while the spare entry is free
  assign take       = in_valid && ready;
  assign pop        = out_valid && out_ready;
  assign head_load  = !out_valid || pop;
  assign head_fill  = head_load && (spare_valid || take);
  assign spare_fill = take && !head_load;
  assign spare_next = spare_fill || (spare_valid && !head_load);

  // Keep ready low through reset
  // ready is its own flop rather than the inverse of spare_valid, so that it is low while rst is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid <= spare_valid || take;
      end
      spare_valid <= spare_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= !spare_next;
    end
  end

  // Drive the lane's ready from a copy of its own
  // The copy can be placed at the lane's pin, away from the slice's logic. Both copies carry a
  // keep attribute, since synthesis would merge them.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_next;
    end
  end

  // Load the head from the spare first
  ppk_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      {out_page, out_last, out_first, out_data} <= spare;
    end else begin
      {out_page, out_last, out_first, out_data} <= {in_page, in_last, in_first, in_data};
    end
  end

  ppk_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_fill),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= {in_page, in_last, in_first, in_data};
  end

endmodule
