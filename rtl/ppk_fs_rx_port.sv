// Flash-side receive port

module ppk_fs_rx_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         fs_rx_valid,
  output logic         fs_rx_ready,
  input  logic [127:0] fs_rx_data,
  input  logic         fs_rx_first,
  input  logic         fs_rx_last,
  input  logic [1:0]   fs_rx_lane,
  input  logic [3:0]   fs_rx_tag,
  input  logic [7:0]   fs_rx_index,
  input  logic         fs_rx_sor,
  input  logic         fs_rx_eor,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [1:0]   out_lane,
  output logic [3:0]   out_tag,
  output logic [7:0]   out_index,
  output logic         out_sor,
  output logic         out_eor
);

  localparam int WORD_BITS = 145;

  logic [1:0][WORD_BITS-1:0] entry;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic                      push;
  logic                      pop;
  logic                      unused_first;

  // Delimit codewords by last alone
  assign unused_first = fs_rx_first;

  assign push = fs_rx_valid && fs_rx_ready;
  assign pop  = out_valid && out_ready;

  // Capture the pins into the free entry
  // The free entry loads on every ready cycle to keep the pin valid out of the data enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (fs_rx_ready && (write_pointer == 1'(i))) begin
        entry[i] <= {fs_rx_eor, fs_rx_sor, fs_rx_index, fs_rx_tag, fs_rx_lane, fs_rx_last, fs_rx_data};
      end
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fs_rx_ready   <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      count       <= count_next;
      fs_rx_ready <= (count_next != 2'd2);
      out_valid   <= (count_next != 2'd0);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Present the oldest entry
  assign {out_eor, out_sor, out_index, out_tag, out_lane, out_last, out_data} = entry[read_pointer];

endmodule
