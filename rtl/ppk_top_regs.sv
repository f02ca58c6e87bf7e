// Top registers

module ppk_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_hit,
  input  logic [3:0]  order_error,
  output logic [7:0]  route
);

  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_ROUTE           = 8'h01;
  localparam logic [7:0] ADDR_RX_ORDER_ERRORS = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH         = 8'h03;

  logic [15:0] order_errors;
  logic [31:0] scratch;
  logic [2:0]  order_error_count;

  // Count order errors of all lanes
  assign order_error_count = 3'(order_error[0]) + 3'(order_error[1])
                           + 3'(order_error[2]) + 3'(order_error[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_errors <= 16'd0;
    end else if (access_valid && access_write && (access_addr == ADDR_RX_ORDER_ERRORS)) begin
      order_errors <= 16'd0;
    end else begin
      order_errors <= order_errors + 16'(order_error_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      route   <= 8'hE4;
      scratch <= 32'd0;
    end else if (access_valid && access_write) begin
      if (access_addr == ADDR_ROUTE) begin
        route <= access_wdata[7:0];
      end
      if (access_addr == ADDR_SCRATCH) begin
        scratch <= access_wdata;
      end
    end
  end

  // Decode the read
  always_comb begin
    access_rdata = 32'd0;
    access_hit   = 1'b0;
    case (access_addr)
      ADDR_ID: begin
        access_rdata = 32'h5050_4B00;
        access_hit   = !access_write;
      end
      ADDR_ROUTE: begin
        access_rdata = {24'd0, route};
        access_hit   = 1'b1;
      end
      ADDR_RX_ORDER_ERRORS: begin
        access_rdata = {16'd0, order_errors};
        access_hit   = 1'b1;
      end
      ADDR_SCRATCH: begin
        access_rdata = scratch;
        access_hit   = 1'b1;
      end
      default: ;
    endcase
  end

endmodule
