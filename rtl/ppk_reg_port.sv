// Register access port, core side

module ppk_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req_async,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_hit
);

  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_NO_REG = 2'd2;

  logic reg_req;

  ppk_sync u_req_sync (
    .clk (clk),
    .d   (reg_req_async),
    .q   (reg_req)
  );

  // Start one access per request
  // The ring side holds write, address and data stable from before the request rises
  // until the acknowledge is seen. They are sampled here without further synchronization.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      access_valid <= reg_req && !reg_ack && !access_valid;
      if (access_valid) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req && !reg_ack && !access_valid) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // Hold the answer while acknowledged
  always_ff @(posedge clk) begin
    if (access_valid) begin
      reg_rdata  <= access_rdata;
      reg_status <= access_hit ? STATUS_OK : STATUS_NO_REG;
    end
  end

endmodule
