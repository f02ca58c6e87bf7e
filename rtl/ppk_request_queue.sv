// Unpack request queues

module ppk_request_queue (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [3:0]         bf_ur_valid,
  output logic [3:0]         bf_ur_ready,
  input  logic [3:0][47:0]   bf_ur_lba,
  input  logic [3:0][3:0]    bf_ur_tag,
  input  logic [3:0][7:0]    bf_ur_index,
  input  logic [3:0]         bf_ur_last,

  output logic [3:0]         head_valid,
  output logic [3:0][47:0]   head_lba,
  output logic [3:0][3:0]    head_tag,
  output logic [3:0][7:0]    head_index,
  output logic [3:0]         head_last,
  output logic [3:0]         second_valid,
  output logic [3:0][3:0]    second_tag,
  output logic [3:0][7:0]    second_index,
  output logic [3:0]         second_last,
  input  logic [3:0]         pop
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [47:0] lba;
    logic [3:0]  tag;
    logic [7:0]  index;
    logic        last;
  } request_t;

  logic [3:0] ready;

  request_t [3:0][DEPTH-1:0] entries;
  logic     [3:0][2:0]       count;
  logic     [3:0][1:0]       read_pointer;
  logic     [3:0][1:0]       write_pointer;

  assign bf_ur_ready = rst ? 4'd0 : ready;

  // Each port has its own request channel, register and queue
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic       accept;
    logic       input_valid;
    request_t   input_request;
    logic       write;
    logic [2:0] count_next;
    logic [2:0] reserved_next;
    request_t   head;
    request_t   second;

    // Register the channel
    assign accept = bf_ur_valid[port] & bf_ur_ready[port];

    always_ff @(posedge clk) begin
      if (rst) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= accept;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        input_request.lba   <= bf_ur_lba[port];
        input_request.tag   <= bf_ur_tag[port];
        input_request.index <= bf_ur_index[port];
        input_request.last  <= bf_ur_last[port];
      end
    end

    assign write         = input_valid;
    assign count_next    = count[port] + 3'(write);
    assign reserved_next = count_next + 3'(accept);

    // Count the request held in the channel register, so that ready drops in time
    always_ff @(posedge clk) begin
      if (rst) begin
        count[port]         <= '0;
        read_pointer[port]  <= '0;
        write_pointer[port] <= '0;
        ready[port]         <= 1'b0;
      end else begin
        write_pointer[port] <= write_pointer[port] + 2'(write);
        if (pop[port]) begin
          count[port]        <= count_next - 3'd1;
          read_pointer[port] <= read_pointer[port] + 2'd1;
          ready[port]        <= 1'b1;
        end else begin
          count[port]        <= count_next;
          ready[port]        <= (reserved_next < 3'(DEPTH));
        end
      end
    end

    // Store the request in its entry
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic     entry_clk;
      request_t stored;

      ppk_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write && (write_pointer[port] == 2'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= input_request;
      end

      assign entries[port][slot] = stored;
    end

    assign head               = entries[port][read_pointer[port]];
    assign second             = entries[port][read_pointer[port] + 2'd1];
    assign second_valid[port] = (count[port] > 3'd1);
    assign second_tag[port]   = second.tag;
    assign second_index[port] = second.index;
    assign second_last[port]  = second.last;
    assign head_valid[port] = (count[port] != 3'd0);
    assign head_lba[port]   = head.lba;
    assign head_tag[port]   = head.tag;
    assign head_index[port] = head.index;
    assign head_last[port]  = head.last;
  end

endmodule
