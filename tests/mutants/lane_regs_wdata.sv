// Lane registers with write data that changes outside an access

module lane_regs_wdata_check (
  input wire        clock,
  input wire        rst,
  input wire [1:0]  lane_id,
  input wire        access_valid,
  input wire        access_write,
  input wire [7:0]  access_addr,
  input wire [31:0] access_wdata,
  input wire [31:0] stray_wdata,
  input wire        pack_idle,
  input wire        unpack_idle,
  input wire [2:0]  slots_held,
  input wire [4:0]  queue_entries,
  input wire [7:0]  events
);

  wire [31:0] other_wdata;
  wire [31:0] rdata_a;
  wire [31:0] rdata_b;
  wire        hit_a;
  wire        hit_b;

  // Give the second copy other data in every cycle without an access
  `ifdef STRAY_IN_ACCESS
  assign other_wdata = stray_wdata;
  `else
  assign other_wdata = access_valid ? access_wdata : stray_wdata;
  `endif

  ppk_lane_regs u_a (
    .clk (clock), .rst (rst), .lane_id (lane_id),
    .access_valid (access_valid), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .access_rdata (rdata_a), .access_hit (hit_a),
    .pack_idle (pack_idle), .unpack_idle (unpack_idle), .slots_held (slots_held), .queue_entries (queue_entries),
    .sector_packed (events[0]), .desc_error (events[1]), .sector_delivered (events[2]), .header_error (events[3]),
    .crc_error (events[4]), .lba_error (events[5]), .not_found (events[6]), .unrequested (events[7])
  );

  ppk_lane_regs u_b (
    .clk (clock), .rst (rst), .lane_id (lane_id),
    .access_valid (access_valid), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (other_wdata), .access_rdata (rdata_b), .access_hit (hit_b),
    .pack_idle (pack_idle), .unpack_idle (unpack_idle), .slots_held (slots_held), .queue_entries (queue_entries),
    .sector_packed (events[0]), .desc_error (events[1]), .sector_delivered (events[2]), .header_error (events[3]),
    .crc_error (events[4]), .lba_error (events[5]), .not_found (events[6]), .unrequested (events[7])
  );

  // Compare both copies from a common start
  reg started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (rdata_a == rdata_b);
      assert (hit_a == hit_b);
    end
  end

endmodule
