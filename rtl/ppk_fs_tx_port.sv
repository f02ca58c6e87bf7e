// Flash-side transmit port

module ppk_fs_tx_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_lane,
  input  logic [1:0]   in_page,
  output logic         fs_tx_valid,
  input  logic         fs_tx_ready,
  output logic [127:0] fs_tx_data,
  output logic         fs_tx_first,
  output logic         fs_tx_last,
  output logic [1:0]   fs_tx_lane,
  output logic [1:0]   fs_tx_page
);

  localparam int WORD_BITS = 134;

  logic [WORD_BITS-1:0] skid;
  logic                 skid_valid;
  logic                 in_fire;
  logic                 out_free;

  assign in_fire  = in_valid && in_ready;
  assign out_free = !fs_tx_valid || fs_tx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fs_tx_valid <= 1'b0;
      skid_valid  <= 1'b0;
      in_ready    <= 1'b0;
    end else if (out_free) begin
      fs_tx_valid <= skid_valid || in_fire;
      skid_valid  <= 1'b0;
      in_ready    <= 1'b1;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
      in_ready   <= 1'b0;
    end else begin
      in_ready <= !skid_valid;
    end
  end

  // Load the pin register from the skid first
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        {fs_tx_page, fs_tx_lane, fs_tx_last, fs_tx_first, fs_tx_data} <= skid;
      end else begin
        {fs_tx_page, fs_tx_lane, fs_tx_last, fs_tx_first, fs_tx_data} <= {in_page, in_lane, in_last, in_first, in_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= {in_page, in_lane, in_last, in_first, in_data};
    end
  end

endmodule
