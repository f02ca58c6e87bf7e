// Register ring node

module ppk_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic [2:0]  node_id,
  input  logic        core_in_reset_async,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack_async,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  localparam logic [2:0] STATUS_CORE_RESET = 3'd1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    ANSWER,
    SEND
  } state_t;

  state_t      state;
  logic        core_in_reset;
  logic        reg_ack;
  logic [2:0]  byte_index;
  logic        take_frame;
  logic        drop_frame;
  logic [47:0] frame;
  logic [2:0]  send_count;

  logic        frame_start;
  logic        request_to_node;
  logic        take_byte;
  logic        drop_byte;
  logic        frame_complete;
  logic [31:0] answer_data;

  // Synchronize the core side
  ppk_sync u_core_reset_sync (
    .clk (clk_ring),
    .d   (core_in_reset_async),
    .q   (core_in_reset)
  );

  ppk_sync u_ack_sync (
    .clk (clk_ring),
    .d   (reg_ack_async),
    .q   (reg_ack)
  );

  // Classify the incoming byte
  assign frame_start     = ring_in_valid && (byte_index == 3'd0);
  assign request_to_node = !ring_in_data[7] && (ring_in_data[6:4] == node_id) && (ring_in_data[2:0] == 3'd0);
  assign take_byte       = frame_start ? (request_to_node && (state == IDLE)) : take_frame;
  assign drop_byte       = frame_start ? ((request_to_node && (state != IDLE)) || (state == SEND)) : drop_frame;
  assign frame_complete  = ring_in_valid && take_byte && (byte_index == 3'd5);

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      byte_index <= 3'd0;
      take_frame <= 1'b0;
      drop_frame <= 1'b0;
    end else if (ring_in_valid) begin
      if (byte_index != 3'd7) begin
        byte_index <= byte_index + 3'd1;
      end
      take_frame <= take_byte;
      drop_frame <= drop_byte;
    end else begin
      byte_index <= 3'd0;
      take_frame <= 1'b0;
      drop_frame <= 1'b0;
    end
  end

  // Select the answer data
  always_comb begin
    if (reg_status != 2'd0) begin
      answer_data = 32'd0;
    end else if (frame[3]) begin
      answer_data = frame[47:16];
    end else begin
      answer_data = reg_rdata;
    end
  end

  // Run the access
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      state      <= IDLE;
      reg_req    <= 1'b0;
      send_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_complete) begin
            state <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (core_in_reset) begin
            state <= ANSWER;
          end else if (!reg_ack) begin
            state   <= REQUEST;
            reg_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (reg_ack || core_in_reset) begin
            state   <= ANSWER;
            reg_req <= 1'b0;
          end
        end
        ANSWER: begin
          if (!ring_in_valid && !ring_out_valid) begin
            state      <= SEND;
            send_count <= 3'd0;
          end
        end
        SEND: begin
          send_count <= send_count + 3'd1;
          if (send_count == 3'd6) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the request and build the answer in place
  always_ff @(posedge clk_ring) begin
    if (state == IDLE) begin
      if (ring_in_valid && take_byte) begin
        case (byte_index)
          3'd0: frame[7:0]   <= ring_in_data;
          3'd1: frame[15:8]  <= ring_in_data;
          3'd2: frame[23:16] <= ring_in_data;
          3'd3: frame[31:24] <= ring_in_data;
          3'd4: frame[39:32] <= ring_in_data;
          3'd5: frame[47:40] <= ring_in_data;
          default: ;
        endcase
      end
    end else if (state == WAIT_ACK_LOW && core_in_reset) begin
      frame[7:0]   <= {1'b1, node_id, frame[3], STATUS_CORE_RESET};
      frame[47:16] <= 32'd0;
    end else if (state == REQUEST && reg_ack) begin
      frame[7:0]   <= {1'b1, node_id, frame[3], 1'b0, reg_status};
      frame[47:16] <= answer_data;
    end else if (state == REQUEST && core_in_reset) begin
      frame[7:0]   <= {1'b1, node_id, frame[3], STATUS_CORE_RESET};
      frame[47:16] <= 32'd0;
    end else if (state == SEND) begin
      frame <= {8'd0, frame[47:8]};
    end
  end

  assign reg_write = frame[3];
  assign reg_addr  = frame[15:8];
  assign reg_wdata = frame[47:16];

  // Forward or send on the ring
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
    end else if (state == SEND) begin
      ring_out_valid <= (send_count < 3'd6);
    end else begin
      ring_out_valid <= ring_in_valid && !take_byte && !drop_byte;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (state == SEND) begin
      ring_out_data <= frame[7:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
