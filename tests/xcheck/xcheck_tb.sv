// Four-state reset check of serin_ppk

`timescale 1ps/1fs

`define LANE_SIGNALS(i) \
  logic         bf``i``_pk_valid; \
  logic         bf``i``_pk_ready; \
  logic [127:0] bf``i``_pk_data; \
  logic         bf``i``_pk_first; \
  logic [63:0]  bf``i``_pk_desc; \
  logic         bf``i``_up_valid; \
  logic         bf``i``_up_ready; \
  logic [127:0] bf``i``_up_data; \
  logic         bf``i``_up_first; \
  logic         bf``i``_up_last; \
  logic [4:0]   bf``i``_up_bytes; \
  logic [47:0]  bf``i``_up_lba; \
  logic [1:0]   bf``i``_up_port; \
  logic [3:0]   bf``i``_up_tag; \
  logic         bf``i``_up_raw; \
  logic [1:0]   bf``i``_up_status; \
  logic [3:0]   bf``i``_ur_valid; \
  logic [3:0]   bf``i``_ur_ready; \
  logic [3:0][47:0] bf``i``_ur_lba; \
  logic [3:0][3:0] bf``i``_ur_tag; \
  logic [3:0][7:0] bf``i``_ur_index; \
  logic [3:0]   bf``i``_ur_last;

`define PORT_SIGNALS(j) \
  logic         fs``j``_tx_valid; \
  logic         fs``j``_tx_ready; \
  logic [127:0] fs``j``_tx_data; \
  logic         fs``j``_tx_first; \
  logic         fs``j``_tx_last; \
  logic [1:0]   fs``j``_tx_lane; \
  logic [1:0]   fs``j``_tx_page; \
  logic         fs``j``_rx_valid; \
  logic         fs``j``_rx_ready; \
  logic [127:0] fs``j``_rx_data; \
  logic         fs``j``_rx_first; \
  logic         fs``j``_rx_last; \
  logic [1:0]   fs``j``_rx_lane; \
  logic [3:0]   fs``j``_rx_tag; \
  logic [7:0]   fs``j``_rx_index; \
  logic         fs``j``_rx_sor; \
  logic         fs``j``_rx_eor;

`define DRIVE_LANE(i) \
  bf``i``_pk_valid = 1'b0; \
  bf``i``_pk_data  = '0; \
  bf``i``_pk_first = 1'b0; \
  bf``i``_pk_desc  = '0; \
  bf``i``_up_ready = 1'b1; \
  bf``i``_ur_valid = '0; \
  bf``i``_ur_lba   = '0; \
  bf``i``_ur_tag   = '0; \
  bf``i``_ur_index = '0; \
  bf``i``_ur_last  = '0;

`define DRIVE_PORT(j) \
  fs``j``_tx_ready = 1'b1; \
  fs``j``_rx_valid = 1'b0; \
  fs``j``_rx_data  = '0; \
  fs``j``_rx_first = 1'b0; \
  fs``j``_rx_last  = 1'b0; \
  fs``j``_rx_lane  = '0; \
  fs``j``_rx_tag   = '0; \
  fs``j``_rx_index = '0; \
  fs``j``_rx_sor   = 1'b0; \
  fs``j``_rx_eor   = 1'b0;

`define CHECK(signal) \
  check_value(`"signal`", (^(signal)) === 1'bx, $sformatf("%b", signal));

`define CHECK_LANE(i) \
  `CHECK(bf``i``_pk_ready) \
  `CHECK(bf``i``_up_valid) \
  `CHECK(bf``i``_up_first) \
  `CHECK(bf``i``_up_last) \
  `CHECK(bf``i``_up_bytes) \
  `CHECK(bf``i``_up_lba) \
  `CHECK(bf``i``_up_port) \
  `CHECK(bf``i``_up_tag) \
  `CHECK(bf``i``_up_raw) \
  `CHECK(bf``i``_up_status) \
  `CHECK(bf``i``_ur_ready)

`define CHECK_PORT(j) \
  `CHECK(fs``j``_tx_valid) \
  `CHECK(fs``j``_tx_first) \
  `CHECK(fs``j``_tx_last) \
  `CHECK(fs``j``_tx_lane) \
  `CHECK(fs``j``_tx_page) \
  `CHECK(fs``j``_rx_ready)

module xcheck_tb;

  // Hold both resets for four clk_ring cycles, the shortest legal reset.
  // The first clk_ring edge is placed at 1.7 ns, so edges 1.7, 6.7, 11.7 and 16.7 ns see the reset.
  localparam real CORE_HALF_PERIOD   = 468.75;
  localparam real RING_HALF_PERIOD   = 2500.0;
  localparam real RING_PHASE         = 1700.0;
  localparam real RESET_TIME         = 20000.0;
  localparam int  FIRST_CHECKED_EDGE = 4;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic [53:0] scan_in;
  logic [53:0] scan_out;

  `LANE_SIGNALS(0)
  `LANE_SIGNALS(1)
  `LANE_SIGNALS(2)
  `LANE_SIGNALS(3)
  `PORT_SIGNALS(0)
  `PORT_SIGNALS(1)
  `PORT_SIGNALS(2)
  `PORT_SIGNALS(3)

  serin_ppk u_dut (.*);

  int    check_cycles;
  int    core_edges;
  int    ring_edges;
  int    samples;
  int    unknowns;
  string unknown_names[$];

  // Drive every input to a known value
  initial begin
    `DRIVE_LANE(0)
    `DRIVE_LANE(1)
    `DRIVE_LANE(2)
    `DRIVE_LANE(3)
    `DRIVE_PORT(0)
    `DRIVE_PORT(1)
    `DRIVE_PORT(2)
    `DRIVE_PORT(3)
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  // Run both clocks from time zero
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b1;
      #(RING_HALF_PERIOD) clk_ring = 1'b0;
      #(RING_HALF_PERIOD);
    end
  end

  // Release both resets together
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);
  end

  // Count edges from the release, the first edge after it being edge 1
  initial begin
    core_edges = 0;
    ring_edges = 0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b1) begin
      ring_edges <= ring_edges + 1;
    end
  end

  task automatic check_value(input string name, input logic unknown, input string value);
    bit seen;
    samples++;
    if (unknown) begin
      unknowns++;
      seen = 1'b0;
      for (int index = 0; index < unknown_names.size(); index++) begin
        if (unknown_names[index] == name) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        unknown_names.push_back(name);
        $display("xcheck: %s is unknown (%s) at %0t, core edge %0d, ring edge %0d",
                 name, value, $realtime, core_edges, ring_edges);
      end
    end
  endtask

  // Sample the control outputs between edges
  always @(negedge clk_core) begin
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      `CHECK_LANE(0)
      `CHECK_LANE(1)
      `CHECK_LANE(2)
      `CHECK_LANE(3)
      `CHECK_PORT(0)
      `CHECK_PORT(1)
      `CHECK_PORT(2)
      `CHECK_PORT(3)
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges >= FIRST_CHECKED_EDGE) begin
      `CHECK(ring_out_valid)
    end
  end

  // Report progress and finish
  initial begin
    samples  = 0;
    unknowns = 0;
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 500;
    end
    wait (core_edges == FIRST_CHECKED_EDGE);
    $display("xcheck: checking from core edge %0d for %0d core cycles", FIRST_CHECKED_EDGE, check_cycles);
    for (int cycle = 100; cycle <= check_cycles; cycle += 100) begin
      wait (core_edges == FIRST_CHECKED_EDGE + cycle);
      $display("xcheck: core edge %0d, ring edge %0d, %0d samples, %0d unknown",
               core_edges, ring_edges, samples, unknowns);
    end
    wait (core_edges == FIRST_CHECKED_EDGE + check_cycles);
    @(negedge clk_core);
    for (int index = 0; index < unknown_names.size(); index++) begin
      $display("xcheck: unknown output %s", unknown_names[index]);
    end
    $display("xcheck: done, %0d samples, %0d unknown, %0d ring edges checked",
             samples, unknowns, ring_edges - FIRST_CHECKED_EDGE + 1);
    $finish;
  end

endmodule
