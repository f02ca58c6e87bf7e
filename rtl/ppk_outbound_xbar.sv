// Outbound codeword crossbar

module ppk_outbound_xbar (
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        route,
  input  logic [3:0]        lane_valid,
  output logic [3:0]        lane_ready,
  input  logic [3:0][127:0] lane_data,
  input  logic [3:0]        lane_first,
  input  logic [3:0]        lane_last,
  input  logic [3:0][1:0]   lane_page,
  output logic [3:0]        port_valid,
  input  logic [3:0]        port_ready,
  output logic [3:0][127:0] port_data,
  output logic [3:0]        port_first,
  output logic [3:0]        port_last,
  output logic [3:0][1:0]   port_lane,
  output logic [3:0][1:0]   port_page
);

  logic [3:0][1:0] page_port;
  logic [3:0][1:0] target_port;
  logic [3:0]      page_start;
  logic [3:0][3:0] grant;

  // Route each lane's waiting codeword
  // The first codeword of a page follows ROUTE directly and latches the port when it is granted.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign page_start[lane]  = lane_first[lane] && (lane_page[lane] == 2'd0);
    assign target_port[lane] = page_start[lane] ? route[2*lane +: 2] : page_port[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        page_port[lane] <= 2'(lane);
      end else if (lane_ready[lane] && page_start[lane]) begin
        page_port[lane] <= route[2*lane +: 2];
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port

    logic         busy;
    logic [1:0]   owner;
    logic [3:0]   eligible;
    logic [3:0]   round_robin;
    logic [3:0]   port_grant;
    logic [1:0]   grant_lane;

    // Offer complete codewords only
    for (genvar lane = 0; lane < 4; lane++) begin : g_eligible
      assign eligible[lane] = lane_valid[lane] && lane_first[lane] && (target_port[lane] == 2'(port));
    end

    always_comb begin
      round_robin = 4'd0;
      for (int step = 4; step >= 1; step--) begin
        if (eligible[2'(owner + 2'(step))]) begin
          round_robin = 4'd0;
          round_robin[2'(owner + 2'(step))] = 1'b1;
        end
      end
    end

    always_comb begin
      if (!port_ready[port]) begin
        port_grant = 4'd0;
      end else if (busy) begin
        port_grant = lane_valid & (4'd1 << owner);
      end else begin
        port_grant = round_robin;
      end
    end

    assign grant[port] = port_grant;

    // Move one word
    always_comb begin
      grant_lane       = 2'd0;
      port_data[port]  = 128'd0;
      port_first[port] = 1'b0;
      port_last[port]  = 1'b0;
      port_page[port]  = 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        grant_lane       = grant_lane       | ({2{port_grant[lane]}} & 2'(lane));
        port_data[port]  = port_data[port]  | ({128{port_grant[lane]}} & lane_data[lane]);
        port_first[port] = port_first[port] | (port_grant[lane] & lane_first[lane]);
        port_last[port]  = port_last[port]  | (port_grant[lane] & lane_last[lane]);
        port_page[port]  = port_page[port]  | ({2{port_grant[lane]}} & lane_page[lane]);
      end
    end

    assign port_valid[port] = |port_grant;
    assign port_lane[port]  = grant_lane;

    // Hold the lane to the end of its codeword
    always_ff @(posedge clk) begin
      if (rst) begin
        busy  <= 1'b0;
        owner <= 2'd3;
      end else if (port_valid[port]) begin
        busy  <= !port_last[port];
        owner <= grant_lane;
      end
    end

  end

  always_comb begin
    lane_ready = 4'd0;
    for (int port = 0; port < 4; port++) begin
      lane_ready = lane_ready | grant[port];
    end
  end

endmodule
