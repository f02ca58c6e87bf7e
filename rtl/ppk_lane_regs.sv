// Lane registers

module ppk_lane_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  lane_id,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_hit,
  input  logic        pack_idle,
  input  logic        unpack_idle,
  input  logic [2:0]  slots_held,
  input  logic [4:0]  queue_entries,
  input  logic        sector_packed,
  input  logic        desc_error,
  input  logic        sector_delivered,
  input  logic        header_error,
  input  logic        crc_error,
  input  logic        lba_error,
  input  logic        not_found,
  input  logic        unrequested
);

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_STATUS   = 8'h01;
  localparam logic [7:0] ADDR_COUNTER0 = 8'h02;
  localparam logic [7:0] ADDR_COUNTER7 = 8'h09;
  localparam logic [7:0] ADDR_SCRATCH  = 8'h0A;

  logic [7:0]       count_pulse;
  logic [7:0][15:0] counter;
  logic [31:0]      scratch;
  logic [31:0]      status;
  logic             counter_addr;
  logic [2:0]       counter_select;

  assign count_pulse = {unrequested, not_found, lba_error, crc_error,
                        header_error, sector_delivered, desc_error, sector_packed};

  assign counter_addr   = (access_addr >= ADDR_COUNTER0) && (access_addr <= ADDR_COUNTER7);
  assign counter_select = access_addr[2:0] - 3'd2;

  // Count events and clear on a write
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        counter[i] <= 16'd0;
      end else if (access_valid && access_write && counter_addr && (counter_select == 3'(i))) begin
        counter[i] <= 16'd0;
      end else if (count_pulse[i]) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (access_valid && access_write && (access_addr == ADDR_SCRATCH)) begin
      scratch <= access_wdata;
    end
  end

  assign status = {19'd0, queue_entries, 1'b0, slots_held, 2'b00, unpack_idle, pack_idle};

  // Decode the read
  always_comb begin
    access_rdata = 32'd0;
    access_hit   = 1'b0;
    if (access_addr == ADDR_ID) begin
      access_rdata = {24'h50_504C, 6'd0, lane_id};
      access_hit   = !access_write;
    end else if (access_addr == ADDR_STATUS) begin
      access_rdata = status;
      access_hit   = !access_write;
    end else if (counter_addr) begin
      access_rdata = {16'd0, counter[counter_select]};
      access_hit   = 1'b1;
    end else if (access_addr == ADDR_SCRATCH) begin
      access_rdata = scratch;
      access_hit   = 1'b1;
    end
  end

endmodule
