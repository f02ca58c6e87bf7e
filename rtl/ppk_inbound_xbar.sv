// Inbound codeword crossbar

module ppk_inbound_xbar (
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0]        port_valid,
  output logic [3:0]        port_ready,
  input  logic [3:0][127:0] port_data,
  input  logic [3:0]        port_last,
  input  logic [3:0][1:0]   port_lane,
  input  logic [3:0][3:0]   port_tag,
  input  logic [3:0][7:0]   port_index,
  input  logic [3:0]        port_sor,
  input  logic [3:0]        port_eor,
  output logic [3:0]        fill_valid,
  output logic [3:0]        fill_sel,
  output logic [3:0][7:0]   write_addr,
  output logic [3:0][127:0] write_data,
  output logic [7:0]        bank_write,
  output logic [3:0]        slot_done,
  output logic [3:0][15:0]  slot_offset,
  output logic [3:0]        slot_sor,
  output logic [3:0]        slot_eor,
  output logic [3:0][1:0]   slot_port,
  output logic [3:0][3:0]   slot_tag,
  output logic [3:0][7:0]   slot_index,
  input  logic [3:0]        slot_release,
  output logic [3:0]        order_error
);

  logic [3:0][3:0] grant;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    logic         busy;
    logic         held;
    logic [1:0]   owner;
    logic [2:0]   free_slots;
    logic [1:0]   fill_slot;
    logic [7:0]   word_addr;

    logic [3:0]   request;
    logic [3:0]   round_robin;
    logic [3:0]   lane_grant;
    logic         accept;
    logic         start;
    logic [1:0]   grant_port;
    logic [127:0] data;
    logic         last;
    logic [3:0]   tag;
    logic [7:0]   index;
    logic         sor;
    logic         eor;

    logic [15:0]  open_offset;
    logic         open_sor;
    logic         open_eor;
    logic [1:0]   open_port;
    logic [3:0]   open_tag;
    logic [7:0]   open_index;
    logic         done_pending;

    logic         check_pending;
    logic         check_sor;
    logic         check_open;
    logic [7:0]   check_index;
    logic [7:0]   expected_index;

    // Pick a port
    for (genvar port = 0; port < 4; port++) begin : g_request
      assign request[port] = port_valid[port] && (port_lane[port] == 2'(lane));
    end

    always_comb begin
      round_robin = 4'd0;
      for (int step = 4; step >= 1; step--) begin
        if (request[2'(owner + 2'(step))]) begin
          round_robin = 4'd0;
          round_robin[2'(owner + 2'(step))] = 1'b1;
        end
      end
    end

    always_comb begin
      if (busy || held) begin
        lane_grant = request & (4'd1 << owner);
      end else begin
        lane_grant = round_robin;
      end
      if (!busy && (free_slots == 3'd0)) begin
        lane_grant = 4'd0;
      end
    end

    assign grant[lane] = lane_grant;
    assign accept      = |lane_grant;
    assign start       = accept && !busy;

    always_comb begin
      grant_port = 2'd0;
      data       = 128'd0;
      last       = 1'b0;
      tag        = 4'd0;
      index      = 8'd0;
      sor        = 1'b0;
      eor        = 1'b0;
      for (int port = 0; port < 4; port++) begin
        grant_port = grant_port | ({2{lane_grant[port]}} & 2'(port));
        data       = data  | ({128{lane_grant[port]}} & port_data[port]);
        last       = last  | (lane_grant[port] & port_last[port]);
        tag        = tag   | ({4{lane_grant[port]}} & port_tag[port]);
        index      = index | ({8{lane_grant[port]}} & port_index[port]);
        sor        = sor   | (lane_grant[port] & port_sor[port]);
        eor        = eor   | (lane_grant[port] & port_eor[port]);
      end
    end

    // Track the owner, the slot and the word
    always_ff @(posedge clk) begin
      if (rst) begin
        busy       <= 1'b0;
        held       <= 1'b0;
        owner      <= 2'd3;
        fill_slot  <= 2'd0;
        word_addr  <= 8'd0;
      end else if (accept) begin
        busy      <= !last;
        held      <= !(last && eor);
        owner     <= grant_port;
        word_addr <= last ? 8'd0 : word_addr + 8'd1;
        if (last) begin
          fill_slot <= fill_slot + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        free_slots <= 3'd4;
      end else begin
        if (start) begin
          free_slots <= free_slots + 3'(slot_release[lane]) - 3'd1;
        end else begin
          free_slots <= free_slots + 3'(slot_release[lane]);
        end
      end
    end

    // Register the write
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_valid[lane]       <= 1'b0;
        bank_write[2*lane]     <= 1'b0;
        bank_write[2*lane + 1] <= 1'b0;
      end else begin
        fill_valid[lane]       <= accept && !fill_slot[0];
        bank_write[2*lane]     <= accept && (fill_slot == 2'd1);
        bank_write[2*lane + 1] <= accept && (fill_slot == 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        fill_sel[lane]   <= fill_slot[1];
        write_addr[lane] <= word_addr;
        write_data[lane] <= data;
      end
    end

    // Keep the codeword sideband until the slot is reported
    always_ff @(posedge clk) begin
      if (start) begin
        open_offset <= data[15:0];
        open_sor    <= sor;
        open_eor    <= eor;
        open_port   <= grant_port;
        open_tag    <= tag;
        open_index  <= index;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        done_pending    <= 1'b0;
        slot_done[lane] <= 1'b0;
      end else begin
        done_pending    <= accept && last;
        slot_done[lane] <= done_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (done_pending) begin
        slot_offset[lane] <= open_offset;
        slot_sor[lane]    <= open_sor;
        slot_eor[lane]    <= open_eor;
        slot_port[lane]   <= open_port;
        slot_tag[lane]    <= open_tag;
        slot_index[lane]  <= open_index;
      end
    end

    // Check the read order one cycle after the start
    always_ff @(posedge clk) begin
      if (start) begin
        check_sor   <= sor;
        check_open  <= held;
        check_index <= index;
      end
    end

    always_ff @(posedge clk) begin
      if (check_pending) begin
        expected_index <= check_index + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        check_pending     <= 1'b0;
        order_error[lane] <= 1'b0;
      end else begin
        check_pending     <= start;
        order_error[lane] <= check_pending
                          && (check_sor ? (check_index != 8'd0)
                                        : (!check_open || (check_index != expected_index)));
      end
    end

  end

  // Pop the granted ports
  always_comb begin
    port_ready = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      port_ready = port_ready | grant[lane];
    end
  end

endmodule
