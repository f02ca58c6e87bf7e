// Serin-PPK top-level testbench

`timescale 1ns/1ps

module serin_ppk_tb;

  // Image layout, shared with tests/gen_cases.py
  localparam int IMAGE_WORDS = 1 << 16;
  localparam int BUFFER_BYTES = 8192;
  localparam logic [63:0] MAGIC = 64'h5050_4B42_454E_4348;
  localparam int TABLE = 2;
  localparam int SEGMENTS = 0;
  localparam int BLOBS = 1;
  localparam int PACK = 2;
  localparam int TX = 6;
  localparam int RX = 10;
  localparam int REQUESTS = 14;
  localparam int RESPONSES = 18;
  localparam int COUNTERS = 22;
  localparam int INFO = 23;
  localparam int SECTION_COUNT = 24;
  localparam int NO_BLOB = 32'h00FF_FFFF;
  localparam int FILL_KEY = 32'h0000_FFFF;
  localparam logic [63:0] UNCHECKED = '1;
  localparam int STRAY = 1;
  localparam int FIRST_AGAIN = 2;
  localparam int HOLD = 4;
  localparam int PAUSE = 8;
  localparam int PACED = 63;
  localparam int MAX_RESPONSES = 2048;
  localparam int MAX_STARTS = 256;

  // Response status and ring status
  localparam int NOT_FOUND = 3;
  localparam int RING_OK = 0;
  localparam int RING_CORE_RESET = 1;
  localparam int RING_NO_REG = 2;

  // Buffers for expanded byte strings
  localparam int PK_BUFFER = 0;
  localparam int TX_BUFFER = 4;
  localparam int RX_BUFFER = 8;
  localparam int UP_BUFFER = 12;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  real core_period_ns = 0.9375;
  real ring_period_ns = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(ring_period_ns / 4.0);
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  // Lane ports
  logic         pk_valid [4];
  logic         pk_ready [4];
  logic [127:0] pk_data [4];
  logic         pk_first [4];
  logic [63:0]  pk_desc [4];
  logic         up_valid [4];
  logic         up_ready [4];
  logic [127:0] up_data [4];
  logic         up_first [4];
  logic         up_last [4];
  logic [4:0]   up_bytes [4];
  logic [47:0]  up_lba [4];
  logic [1:0]   up_port [4];
  logic [3:0]   up_tag [4];
  logic         up_raw [4];
  logic [1:0]   up_status [4];
  logic [3:0]   ur_valid [4];
  logic [3:0]   ur_ready [4];
  logic [3:0][47:0] ur_lba [4];
  logic [3:0][3:0] ur_tag [4];
  logic [3:0][7:0] ur_index [4];
  logic [3:0]   ur_last [4];

  // Flash-side ports
  logic         tx_valid [4];
  logic         tx_ready [4];
  logic [127:0] tx_data [4];
  logic         tx_first [4];
  logic         tx_last [4];
  logic [1:0]   tx_lane [4];
  logic [1:0]   tx_page [4];
  logic         rx_valid [4];
  logic         rx_ready [4];
  logic [127:0] rx_data [4];
  logic         rx_first [4];
  logic         rx_last [4];
  logic [1:0]   rx_lane [4];
  logic [3:0]   rx_tag [4];
  logic [7:0]   rx_index [4];
  logic         rx_sor [4];
  logic         rx_eor [4];

  // Ring and scan
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [53:0]  scan_in = '0;
  logic [53:0]  scan_out;

  serin_ppk dut (
      .clk_core(clk_core),
      .bf0_pk_valid(pk_valid[0]),
      .bf0_pk_ready(pk_ready[0]),
      .bf0_pk_data(pk_data[0]),
      .bf0_pk_first(pk_first[0]),
      .bf0_pk_desc(pk_desc[0]),
      .bf0_up_valid(up_valid[0]),
      .bf0_up_ready(up_ready[0]),
      .bf0_up_data(up_data[0]),
      .bf0_up_first(up_first[0]),
      .bf0_up_last(up_last[0]),
      .bf0_up_bytes(up_bytes[0]),
      .bf0_up_lba(up_lba[0]),
      .bf0_up_port(up_port[0]),
      .bf0_up_tag(up_tag[0]),
      .bf0_up_raw(up_raw[0]),
      .bf0_up_status(up_status[0]),
      .bf0_ur_valid(ur_valid[0]),
      .bf0_ur_ready(ur_ready[0]),
      .bf0_ur_lba(ur_lba[0]),
      .bf0_ur_tag(ur_tag[0]),
      .bf0_ur_index(ur_index[0]),
      .bf0_ur_last(ur_last[0]),
      .bf1_pk_valid(pk_valid[1]),
      .bf1_pk_ready(pk_ready[1]),
      .bf1_pk_data(pk_data[1]),
      .bf1_pk_first(pk_first[1]),
      .bf1_pk_desc(pk_desc[1]),
      .bf1_up_valid(up_valid[1]),
      .bf1_up_ready(up_ready[1]),
      .bf1_up_data(up_data[1]),
      .bf1_up_first(up_first[1]),
      .bf1_up_last(up_last[1]),
      .bf1_up_bytes(up_bytes[1]),
      .bf1_up_lba(up_lba[1]),
      .bf1_up_port(up_port[1]),
      .bf1_up_tag(up_tag[1]),
      .bf1_up_raw(up_raw[1]),
      .bf1_up_status(up_status[1]),
      .bf1_ur_valid(ur_valid[1]),
      .bf1_ur_ready(ur_ready[1]),
      .bf1_ur_lba(ur_lba[1]),
      .bf1_ur_tag(ur_tag[1]),
      .bf1_ur_index(ur_index[1]),
      .bf1_ur_last(ur_last[1]),
      .bf2_pk_valid(pk_valid[2]),
      .bf2_pk_ready(pk_ready[2]),
      .bf2_pk_data(pk_data[2]),
      .bf2_pk_first(pk_first[2]),
      .bf2_pk_desc(pk_desc[2]),
      .bf2_up_valid(up_valid[2]),
      .bf2_up_ready(up_ready[2]),
      .bf2_up_data(up_data[2]),
      .bf2_up_first(up_first[2]),
      .bf2_up_last(up_last[2]),
      .bf2_up_bytes(up_bytes[2]),
      .bf2_up_lba(up_lba[2]),
      .bf2_up_port(up_port[2]),
      .bf2_up_tag(up_tag[2]),
      .bf2_up_raw(up_raw[2]),
      .bf2_up_status(up_status[2]),
      .bf2_ur_valid(ur_valid[2]),
      .bf2_ur_ready(ur_ready[2]),
      .bf2_ur_lba(ur_lba[2]),
      .bf2_ur_tag(ur_tag[2]),
      .bf2_ur_index(ur_index[2]),
      .bf2_ur_last(ur_last[2]),
      .bf3_pk_valid(pk_valid[3]),
      .bf3_pk_ready(pk_ready[3]),
      .bf3_pk_data(pk_data[3]),
      .bf3_pk_first(pk_first[3]),
      .bf3_pk_desc(pk_desc[3]),
      .bf3_up_valid(up_valid[3]),
      .bf3_up_ready(up_ready[3]),
      .bf3_up_data(up_data[3]),
      .bf3_up_first(up_first[3]),
      .bf3_up_last(up_last[3]),
      .bf3_up_bytes(up_bytes[3]),
      .bf3_up_lba(up_lba[3]),
      .bf3_up_port(up_port[3]),
      .bf3_up_tag(up_tag[3]),
      .bf3_up_raw(up_raw[3]),
      .bf3_up_status(up_status[3]),
      .bf3_ur_valid(ur_valid[3]),
      .bf3_ur_ready(ur_ready[3]),
      .bf3_ur_lba(ur_lba[3]),
      .bf3_ur_tag(ur_tag[3]),
      .bf3_ur_index(ur_index[3]),
      .bf3_ur_last(ur_last[3]),
      .fs0_tx_valid(tx_valid[0]),
      .fs0_tx_ready(tx_ready[0]),
      .fs0_tx_data(tx_data[0]),
      .fs0_tx_first(tx_first[0]),
      .fs0_tx_last(tx_last[0]),
      .fs0_tx_lane(tx_lane[0]),
      .fs0_tx_page(tx_page[0]),
      .fs0_rx_valid(rx_valid[0]),
      .fs0_rx_ready(rx_ready[0]),
      .fs0_rx_data(rx_data[0]),
      .fs0_rx_first(rx_first[0]),
      .fs0_rx_last(rx_last[0]),
      .fs0_rx_lane(rx_lane[0]),
      .fs0_rx_tag(rx_tag[0]),
      .fs0_rx_index(rx_index[0]),
      .fs0_rx_sor(rx_sor[0]),
      .fs0_rx_eor(rx_eor[0]),
      .fs1_tx_valid(tx_valid[1]),
      .fs1_tx_ready(tx_ready[1]),
      .fs1_tx_data(tx_data[1]),
      .fs1_tx_first(tx_first[1]),
      .fs1_tx_last(tx_last[1]),
      .fs1_tx_lane(tx_lane[1]),
      .fs1_tx_page(tx_page[1]),
      .fs1_rx_valid(rx_valid[1]),
      .fs1_rx_ready(rx_ready[1]),
      .fs1_rx_data(rx_data[1]),
      .fs1_rx_first(rx_first[1]),
      .fs1_rx_last(rx_last[1]),
      .fs1_rx_lane(rx_lane[1]),
      .fs1_rx_tag(rx_tag[1]),
      .fs1_rx_index(rx_index[1]),
      .fs1_rx_sor(rx_sor[1]),
      .fs1_rx_eor(rx_eor[1]),
      .fs2_tx_valid(tx_valid[2]),
      .fs2_tx_ready(tx_ready[2]),
      .fs2_tx_data(tx_data[2]),
      .fs2_tx_first(tx_first[2]),
      .fs2_tx_last(tx_last[2]),
      .fs2_tx_lane(tx_lane[2]),
      .fs2_tx_page(tx_page[2]),
      .fs2_rx_valid(rx_valid[2]),
      .fs2_rx_ready(rx_ready[2]),
      .fs2_rx_data(rx_data[2]),
      .fs2_rx_first(rx_first[2]),
      .fs2_rx_last(rx_last[2]),
      .fs2_rx_lane(rx_lane[2]),
      .fs2_rx_tag(rx_tag[2]),
      .fs2_rx_index(rx_index[2]),
      .fs2_rx_sor(rx_sor[2]),
      .fs2_rx_eor(rx_eor[2]),
      .fs3_tx_valid(tx_valid[3]),
      .fs3_tx_ready(tx_ready[3]),
      .fs3_tx_data(tx_data[3]),
      .fs3_tx_first(tx_first[3]),
      .fs3_tx_last(tx_last[3]),
      .fs3_tx_lane(tx_lane[3]),
      .fs3_tx_page(tx_page[3]),
      .fs3_rx_valid(rx_valid[3]),
      .fs3_rx_ready(rx_ready[3]),
      .fs3_rx_data(rx_data[3]),
      .fs3_rx_first(rx_first[3]),
      .fs3_rx_last(rx_last[3]),
      .fs3_rx_lane(rx_lane[3]),
      .fs3_rx_tag(rx_tag[3]),
      .fs3_rx_index(rx_index[3]),
      .fs3_rx_sor(rx_sor[3]),
      .fs3_rx_eor(rx_eor[3]),
      .clk_ring(clk_ring),
      .rst_core_n(rst_core_n),
      .rst_ring_n(rst_ring_n),
      .ring_in_valid(ring_in_valid),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data(ring_out_data),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // Run control
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  longint core_cycle = 0;
  int core_edge = 0;
  int ring_edge = 0;
  bit core_quiet = 1'b0;
  // Set at the first edge out of reset. Before it the registers hold their power-up
  // values, so the port monitors wait for it; check_quiet covers the outputs meanwhile.
  bit core_started = 1'b0;
  bit ring_started = 1'b0;
  bit core_cut = 1'b0;
  bit ring_quiet = 1'b0;
  bit ring_cut = 1'b0;
  real watchdog_us = 300.0;
  bit ring_trace = 1'b0;
  bit up_trace = 1'b0;

  // Traffic shape
  int pk_gap = 0;
  int rx_gap = 0;
  int ur_gap = 0;
  int ur_wait = 0;
  int tx_stall = 0;
  int up_stall = 0;

  // Image of the running phase
  logic [63:0] image [IMAGE_WORDS];
  int base [SECTION_COUNT];
  int count [SECTION_COUNT];
  string phase_name = "setup";
  longint phase_start = 0;
  int request_closed [4];
  int request_opened [4];
  int up_closed [4];
  int up_opened [4];
  logic [7:0] buffer [16][BUFFER_BYTES];
  int buffer_length [16];

  // Reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL [%0t ps, cycle %0d, %s] %s", $time, core_cycle, phase_name, message);
    end
    if (errors >= 30) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    repeat (4) @(posedge clk_core);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0) return 1'b0;
    return (random32() % 100) < percent;
  endfunction

  // Payload source, same as tests/gen_cases.py

  function automatic logic [7:0] source_byte(input int unsigned key, input int unsigned index);
    int unsigned value;
    value = key * 32'h9E37_79B1 + (index >> 2) * 32'h85EB_CA77 + 32'h1656_67B1;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return 8'((value >> (8 * (index & 3))) & 32'hFF);
  endfunction

  // Image loading

  task automatic load_phase(input string name);
    string path;
    path = $sformatf("tests/cases/%s/%s.hex", test_name, name);
    phase_name = name;
    image[0] = '0;
    $readmemh(path, image);
    if (image[0] !== MAGIC) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    for (int section = 0; section < SECTION_COUNT; section++) begin
      base[section] = int'(image[TABLE + section][63:32]);
      count[section] = int'(image[TABLE + section][31:0]);
    end

    // Read the request and response gates of each lane
    for (int lane = 0; lane < 4; lane++) begin
      request_closed[lane] = count[INFO] >= 12 ? int'(image[base[INFO] + 4 + lane][15:0]) : 0;
      request_opened[lane] = count[INFO] >= 12 ? int'(image[base[INFO] + 4 + lane][31:16]) : 0;
      up_closed[lane] = count[INFO] >= 12 ? int'(image[base[INFO] + 8 + lane][15:0]) : 0;
      up_opened[lane] = count[INFO] >= 12 ? int'(image[base[INFO] + 8 + lane][31:16]) : 0;
    end
    phase_start = core_cycle;
    reset_streams();
    $display("[%0t ps] phase %s loaded from %s: %0d blobs, %0d codewords out, %0d codewords in", $time,
             name, path, count[BLOBS], count[TX] + count[TX + 1] + count[TX + 2] + count[TX + 3],
             count[RX] + count[RX + 1] + count[RX + 2] + count[RX + 3]);
  endtask

  task automatic expand(input int blob, input int slot);
    logic [63:0] entry;
    logic [63:0] segment;
    int first;
    int segments;
    int length;
    int position;
    int size;
    if (blob == NO_BLOB) begin
      buffer_length[slot] = 0;
      return;
    end
    entry = image[base[BLOBS] + blob];
    first = int'(entry[63:40]);
    segments = int'(entry[39:20]);
    length = int'(entry[19:0]);
    position = 0;
    for (int s = 0; s < segments; s++) begin
      segment = image[base[SEGMENTS] + first + s];
      size = int'(segment[60:48]);
      for (int k = 0; k < size; k++) begin
        case (segment[63:62])
          2'd0: buffer[slot][position + k] = source_byte(int'(segment[47:32]), int'(segment[15:0]) + k);
          2'd1: buffer[slot][position + k] = segment[8 * k +: 8];
          default: buffer[slot][position + k] = 8'h00;
        endcase
      end
      position += size;
    end
    if (position != length) begin
      fail($sformatf("blob %0d expands to %0d bytes, not %0d", blob, position, length));
    end
    buffer_length[slot] = length;
  endtask

  function automatic logic [127:0] buffer_word(input int slot, input int word, input bit fill);
    logic [127:0] value;
    int position;
    for (int b = 0; b < 16; b++) begin
      position = 16 * word + b;
      if (position < buffer_length[slot]) begin
        value[8 * b +: 8] = buffer[slot][position];
      end else if (fill) begin
        value[8 * b +: 8] = source_byte(FILL_KEY, position & 32'hFFFF);
      end else begin
        value[8 * b +: 8] = 8'h00;
      end
    end
    return value;
  endfunction

  // Driver and monitor state
  int  pk_next [4];
  int  pk_beat [4];
  int  pk_beats [4];
  bit  pk_open [4];
  int  pk_wait [4];
  int  pk_flags [4];
  logic [63:0] pk_current_desc [4];
  int  pk_offered [4];
  int  pk_accepted [4];
  bit  pk_enable [4];
  bit  pk_release [4];
  int  pk_first_edge [4];
  longint pk_first_cycle [4];
  longint pk_last_cycle [4];

  int  rx_next [4];
  int  rx_word [4];
  bit  rx_open [4];
  int  rx_wait [4];
  logic [63:0] rx_entry [4];
  int  rx_offered [4];
  int  rx_accepted [4];
  bit  rx_enable [4];
  bit  rx_release [4];
  int  rx_first_edge [4];
  bit  rx_read_open [4];
  int  rx_read_lane [4];
  int  rx_read_words [4];
  bit  rx_read_flagged [4];
  int  rx_waiting_words;
  int  rx_codewords [4];
  longint rx_starts [4][MAX_STARTS];

  int  ur_cursor [4][4];
  int  ur_sent [4];
  int  ur_offered [4][4];
  int  ur_accepted [4][4];
  bit  ur_enable [4];
  int  ur_first_edge [4];
  int  ur_port_accepted [4][4];
  int  up_port_done [4][4];
  int  ur_held_cycles [4][4];
  int  ur_passed [4][4];

  int  tx_cursor [4];
  bit  tx_hold [4] = '{default: 1'b0};
  bit  tx_open [4];
  bit  tx_unexpected [4];
  int  tx_word [4];
  int  tx_cw_lane [4];
  int  tx_cw_page [4];
  int  tx_cw_number [4];
  bit  tx_mismatch [4];
  bit  tx_stalled [4];
  logic [133:0] tx_held [4];
  int  tx_codewords [4];
  int  tx_lane_done [4];
  longint tx_starts [4][MAX_STARTS];

  bit  up_used [4][MAX_RESPONSES];
  int  up_scan [4][64];
  int  up_done [4];
  bit  up_open [4];
  bit  up_unexpected [4];
  int  up_entry [4];
  int  up_beat [4];
  int  up_beats [4];
  int  up_length [4];
  int  up_status_expected [4];
  bit  up_mismatch [4];
  bit  up_stalled [4];
  logic [191:0] up_held [4];
  logic [54:0] up_side [4];
  int  up_beats_seen [4];

  // Ring state
  logic [47:0] ring_frames [$];
  logic [47:0] ring_cuts [$];
  int ring_cut_lengths [$];
  int ring_partials_dropped = 0;
  logic [47:0] ring_collect = '0;
  int ring_count = 0;
  bit ring_gap_due = 1'b0;

  task automatic reset_streams();
    rx_waiting_words = 0;
    for (int n = 0; n < 4; n++) begin
      pk_next[n] = 0;
      pk_beat[n] = 0;
      pk_beats[n] = 0;
      pk_open[n] = 1'b0;
      pk_wait[n] = 0;
      pk_flags[n] = 0;
      pk_offered[n] = pk_accepted[n];
      pk_enable[n] = 1'b0;
      pk_release[n] = 1'b0;
      pk_first_edge[n] = -1;
      pk_first_cycle[n] = -1;
      pk_last_cycle[n] = -1;
      pk_valid[n] = 1'b0;
      rx_next[n] = 0;
      rx_word[n] = 0;
      rx_open[n] = 1'b0;
      rx_wait[n] = 0;
      rx_offered[n] = rx_accepted[n];
      rx_enable[n] = 1'b0;
      rx_release[n] = 1'b0;
      rx_first_edge[n] = -1;
      rx_read_open[n] = 1'b0;
      rx_read_lane[n] = 0;
      rx_read_words[n] = 0;
      rx_read_flagged[n] = 1'b0;
      rx_codewords[n] = 0;
      rx_valid[n] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        ur_cursor[n][p] = 0;
        ur_offered[n][p] = ur_accepted[n][p];
        ur_port_accepted[n][p] = 0;
        up_port_done[n][p] = 0;
        ur_held_cycles[n][p] = 0;
        ur_passed[n][p] = 0;
      end
      ur_sent[n] = 0;
      ur_enable[n] = 1'b0;
      ur_first_edge[n] = -1;
      ur_valid[n] = 4'b0000;
      tx_cursor[n] = 0;
      tx_open[n] = 1'b0;
      tx_codewords[n] = 0;
      tx_lane_done[n] = 0;
      tx_stalled[n] = 1'b0;
      for (int k = 0; k < MAX_RESPONSES; k++) begin
        up_used[n][k] = 1'b0;
      end
      for (int k = 0; k < 64; k++) begin
        up_scan[n][k] = 0;
      end
      up_done[n] = 0;
      up_open[n] = 1'b0;
      up_stalled[n] = 1'b0;
      up_beats_seen[n] = 0;
    end
  endtask

  task automatic start_traffic();
    for (int n = 0; n < 4; n++) begin
      pk_enable[n] = 1'b1;
      rx_enable[n] = 1'b1;
      ur_enable[n] = 1'b1;
    end
  endtask

  // Drive inputs on the falling edge

  always @(negedge clk_core) begin
    for (int n = 0; n < 4; n++) begin
      drive_pack(n);
      drive_rx(n);
      drive_request(n);
      tx_ready[n] = !chance(tx_stall) && !tx_hold[n];
      up_ready[n] = !chance(up_stall) && gate_open(up_closed[n], up_opened[n]);
    end
  end

  // Gates close for a number of cycles, then open for a number, from the phase start
  function automatic bit gate_open(input int closed, input int opened);
    if (closed == 0) return 1'b1;
    return (core_cycle - phase_start) % longint'(closed + opened) >= longint'(closed);
  endfunction

  task automatic drive_pack(input int lane);
    logic [63:0] control;
    int entry;
    if (pk_offered[lane] != pk_accepted[lane]) return;
    pk_valid[lane] = 1'b0;
    if (!pk_enable[lane]) return;
    if (!pk_open[lane]) begin
      if (pk_next[lane] >= count[PACK + lane] / 2) return;
      entry = base[PACK + lane] + 2 * pk_next[lane];
      pk_current_desc[lane] = image[entry];
      control = image[entry + 1];
      pk_beats[lane] = int'(control[39:24]);
      pk_flags[lane] = int'(control[47:40]);
      pk_wait[lane] = int'(control[63:48]);
      pk_beat[lane] = 0;
      expand(int'(control[23:0]), PK_BUFFER + lane);
      pk_open[lane] = 1'b1;
    end
    if (pk_beat[lane] == 0) begin
      if ((pk_flags[lane] & HOLD) != 0 && !pk_release[lane]) return;
      if (pk_wait[lane] > 0) begin
        pk_wait[lane]--;
        return;
      end
    end
    if (pk_beat[lane] == 1 && (pk_flags[lane] & PAUSE) != 0 && !pk_release[lane]) return;
    if (chance(pk_gap)) return;
    pk_valid[lane] = 1'b1;
    pk_first[lane] = (pk_flags[lane] & STRAY) != 0 ? 1'b0 :
                     pk_beat[lane] == 0 || (pk_beat[lane] == 1 && (pk_flags[lane] & FIRST_AGAIN) != 0);
    pk_desc[lane] = pk_beat[lane] == 0 ? pk_current_desc[lane] : ~pk_current_desc[lane];
    pk_data[lane] = buffer_word(PK_BUFFER + lane, pk_beat[lane], 1'b1);
    pk_offered[lane]++;
    pk_beat[lane]++;
    if (pk_beat[lane] == pk_beats[lane]) begin
      pk_open[lane] = 1'b0;
      pk_next[lane]++;
    end
  endtask

  task automatic drive_rx(input int port);
    logic [63:0] entry;
    if (rx_offered[port] != rx_accepted[port]) return;
    rx_valid[port] = 1'b0;
    if (!rx_enable[port]) return;
    if (!rx_open[port]) begin
      if (rx_next[port] >= count[RX + port]) return;
      entry = image[base[RX + port] + rx_next[port]];
      rx_entry[port] = entry;
      rx_wait[port] = int'(entry[63:48]);
      rx_word[port] = 0;
      expand(int'(entry[23:0]), RX_BUFFER + port);
      if (buffer_length[RX_BUFFER + port] != 4096) begin
        fail($sformatf("rx codeword %0d of port %0d is %0d bytes", rx_next[port], port,
                       buffer_length[RX_BUFFER + port]));
      end
      rx_open[port] = 1'b1;
    end
    entry = rx_entry[port];
    if (rx_word[port] == 0) begin
      if ((int'(entry[47:40]) & HOLD) != 0 && !rx_release[port]) return;
      if (rx_wait[port] > 0) begin
        rx_wait[port]--;
        return;
      end
    end
    if (chance(rx_gap)) return;
    rx_valid[port] = 1'b1;
    rx_data[port] = buffer_word(RX_BUFFER + port, rx_word[port], 1'b0);
    rx_first[port] = rx_word[port] == 0;
    rx_last[port] = rx_word[port] == 255;
    rx_lane[port] = entry[25:24];
    rx_tag[port] = entry[29:26];
    rx_index[port] = entry[37:30];
    rx_sor[port] = entry[38];
    rx_eor[port] = entry[39];
    rx_offered[port]++;
    rx_word[port]++;
    if (rx_word[port] == 256) begin
      rx_open[port] = 1'b0;
      rx_next[port]++;
    end
  endtask

  function automatic int next_request(input int lane, input int port);
    int position;
    position = ur_cursor[lane][port];
    while (position < count[REQUESTS + lane] && int'(image[base[REQUESTS + lane] + position][49:48]) != port) begin
      position++;
    end
    ur_cursor[lane][port] = position;
    return position < count[REQUESTS + lane] ? position : -1;
  endfunction

  task automatic drive_request(input int lane);
    for (int port = 0; port < 4; port++) drive_channel(lane, port);
  endtask

  // Offer each port's requests on that port's own channel, in the port's stream order
  task automatic drive_channel(input int lane, input int port);
    logic [63:0] entry;
    int position;

    // Hold valid and data of an offered request until it is taken
    if (ur_offered[lane][port] != ur_accepted[lane][port]) return;
    ur_valid[lane][port] = 1'b0;
    if (!ur_enable[lane] || chance(ur_gap)) return;
    if (!gate_open(request_closed[lane], request_opened[lane])) return;
    position = next_request(lane, port);
    if (position < 0) return;
    entry = image[base[REQUESTS + lane] + position];

    // Hold a paced request back until the port's earlier requests are answered
    if (entry[PACED] && ur_port_accepted[lane][port] != up_port_done[lane][port]) return;

    // Wait for ready at times, as a host that offers only what is taken at once
    if (ur_ready[lane][port] !== 1'b1 && chance(ur_wait)) return;
    ur_valid[lane][port] = 1'b1;
    ur_lba[lane][port] = entry[47:0];
    ur_tag[lane][port] = entry[53:50];
    ur_index[lane][port] = entry[61:54];
    ur_last[lane][port] = entry[62];
    ur_cursor[lane][port] = position + 1;
    ur_sent[lane]++;
    ur_offered[lane][port]++;
  endtask

  // Observe every port on the rising edge

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_edge = 0;
    end else if (core_edge < 1_000_000) begin
      core_edge++;
    end
    if (rst_core_n) begin
      core_started = 1'b1;
    end
    for (int n = 0; n < 4; n++) begin
      check_quiet(n);
      if (core_started) begin
        observe_pack(n);
        observe_rx(n);
        observe_request(n);
        observe_tx(n);
        observe_up(n);
      end
    end
  end

  task automatic check_quiet(input int n);
    bit expect_low;
    expect_low = core_quiet || (rst_core_n && core_edge <= 4);
    if ($isunknown(pk_ready[n]) || $isunknown(up_valid[n]) || $isunknown(ur_ready[n]) ||
        $isunknown(tx_valid[n]) || $isunknown(rx_ready[n])) begin
      if (!core_quiet && rst_core_n && core_edge > 4) begin
        fail($sformatf("a handshake output of lane or port %0d is unknown", n));
      end
    end
    if (expect_low && (pk_ready[n] === 1'b1 || up_valid[n] === 1'b1 || ur_ready[n] !== 4'b0000 ||
                       tx_valid[n] === 1'b1 || rx_ready[n] === 1'b1)) begin
      fail($sformatf("handshake output of lane or port %0d high in reset (edge %0d): pk_ready %b up_valid %b ur_ready %b tx_valid %b rx_ready %b",
                     n, core_edge, pk_ready[n], up_valid[n], ur_ready[n], tx_valid[n], rx_ready[n]));
    end
  endtask

  task automatic observe_pack(input int lane);
    if (pk_valid[lane] === 1'b1 && pk_ready[lane] === 1'b1) begin
      pk_accepted[lane]++;
      if (pk_first_edge[lane] < 0) pk_first_edge[lane] = core_edge;
      if (pk_first_cycle[lane] < 0) pk_first_cycle[lane] = core_cycle;
      pk_last_cycle[lane] = core_cycle;
    end
  endtask

  task automatic observe_rx(input int port);
    int lane;
    if (rx_valid[port] === 1'b1 && rx_ready[port] === 1'b1) begin
      rx_accepted[port]++;
      if (rx_first_edge[port] < 0) rx_first_edge[port] = core_edge;
      lane = int'(rx_lane[port]);

      // Open a read on sor or on the first codeword after one ended
      if (rx_first[port] && (rx_sor[port] || !rx_read_open[port])) begin
        rx_read_open[port] = 1'b1;
        rx_read_lane[port] = lane;
        rx_read_words[port] = 0;
        rx_read_flagged[port] = 1'b0;
      end
      rx_read_words[port]++;

      // A port that waits for a held lane may take two words, never a third
      for (int other = 0; other < 4; other++) begin
        if (other != port && rx_read_open[other] && rx_read_lane[other] == lane && rx_read_words[other] > 2) begin
          if (rx_read_words[port] <= 2) begin
            rx_waiting_words++;
          end else if (!rx_read_flagged[port]) begin
            fail($sformatf("fs%0d_rx took word %0d of a read for lane %0d while fs%0d_rx has taken %0d words of its open read there",
                           port, rx_read_words[port] - 1, lane, other, rx_read_words[other]));
            rx_read_flagged[port] = 1'b1;
          end
        end
      end

      if (rx_first[port]) begin
        if (rx_codewords[port] < MAX_STARTS) rx_starts[port][rx_codewords[port]] = core_cycle;
        rx_codewords[port]++;
      end
      if (rx_last[port] && rx_eor[port]) rx_read_open[port] = 1'b0;
    end
  endtask

  task automatic observe_request(input int lane);
    logic [3:0] taken;
    logic [3:0] held;
    taken = ur_valid[lane] & ur_ready[lane];
    held = ur_valid[lane] & ~ur_ready[lane];
    for (int port = 0; port < 4; port++) begin
      if (held[port] === 1'b1) ur_held_cycles[lane][port]++;
      if (taken[port] === 1'b1) begin
        ur_accepted[lane][port]++;
        ur_port_accepted[lane][port]++;
        if (ur_first_edge[lane] < 0) ur_first_edge[lane] = core_edge;

        // Count requests that pass while another channel of the lane holds one
        for (int other = 0; other < 4; other++) begin
          if (other != port && held[other] === 1'b1) begin
            ur_passed[lane][port]++;
            break;
          end
        end
      end
    end
  endtask

  task automatic observe_tx(input int port);
    logic [133:0] sample;
    sample = {tx_data[port], tx_first[port], tx_last[port], tx_lane[port], tx_page[port]};
    if (core_cut) begin
      tx_open[port] = 1'b0;
      tx_stalled[port] = 1'b0;
      return;
    end
    if (tx_stalled[port] && (tx_valid[port] !== 1'b1 || sample !== tx_held[port])) begin
      fail($sformatf("port %0d withdrew or changed a codeword word while fs_tx_ready was low", port));
    end
    if (tx_open[port] && tx_valid[port] !== 1'b1) begin
      fail($sformatf("port %0d dropped fs_tx_valid after word %0d of a codeword", port, tx_word[port]));
    end
    if (tx_valid[port] === 1'b1 && tx_ready[port] === 1'b1) take_tx_word(port);
    tx_stalled[port] = tx_valid[port] === 1'b1 && tx_ready[port] !== 1'b1;
    tx_held[port] = sample;
  endtask

  task automatic take_tx_word(input int port);
    logic [63:0] entry;
    logic [127:0] expected;
    int lane;
    if (!tx_open[port]) begin
      lane = int'(tx_lane[port]);
      if (!tx_first[port]) begin
        fail($sformatf("port %0d started a codeword without fs_tx_first", port));
      end
      tx_open[port] = 1'b1;
      tx_word[port] = 0;
      tx_cw_lane[port] = lane;
      tx_cw_page[port] = int'(tx_page[port]);
      tx_mismatch[port] = 1'b0;
      tx_unexpected[port] = 1'b0;
      tx_cw_number[port] = tx_cursor[lane];
      if (tx_codewords[port] < MAX_STARTS) tx_starts[port][tx_codewords[port]] = core_cycle;
      tx_codewords[port]++;
      if (tx_cursor[lane] >= count[TX + lane]) begin
        fail($sformatf("port %0d sends codeword %0d of lane %0d, which the model does not have", port,
                       tx_cursor[lane], lane));
        tx_unexpected[port] = 1'b1;
      end else begin
        entry = image[base[TX + lane] + tx_cursor[lane]];
        tx_cursor[lane]++;
        if (int'(entry[27:26]) != port) begin
          fail($sformatf("codeword %0d of lane %0d leaves on port %0d, expected port %0d", tx_cw_number[port],
                         lane, port, entry[27:26]));
        end
        if (entry[25:24] != tx_page[port]) begin
          fail($sformatf("codeword %0d of lane %0d has page %0d, expected %0d", tx_cw_number[port], lane,
                         tx_page[port], entry[25:24]));
        end
        expand(int'(entry[23:0]), TX_BUFFER + port);
      end
    end
    if (tx_first[port] !== (tx_word[port] == 0) || tx_last[port] !== (tx_word[port] == 255)) begin
      fail($sformatf("port %0d word %0d: fs_tx_first %b fs_tx_last %b", port, tx_word[port], tx_first[port],
                     tx_last[port]));
    end
    if (int'(tx_lane[port]) != tx_cw_lane[port] || int'(tx_page[port]) != tx_cw_page[port]) begin
      fail($sformatf("port %0d word %0d: lane or page changed inside a codeword", port, tx_word[port]));
    end
    if (!tx_unexpected[port] && !tx_mismatch[port]) begin
      expected = buffer_word(TX_BUFFER + port, tx_word[port], 1'b0);
      if (tx_data[port] !== expected) begin
        fail($sformatf("port %0d, lane %0d codeword %0d word %0d: got %032h expected %032h", port,
                       tx_cw_lane[port], tx_cw_number[port], tx_word[port], tx_data[port], expected));
        tx_mismatch[port] = 1'b1;
      end
    end
    tx_word[port]++;
    if (tx_word[port] == 256) begin
      tx_open[port] = 1'b0;
      tx_lane_done[tx_cw_lane[port]]++;
    end
  endtask

  task automatic observe_up(input int lane);
    logic [191:0] sample;
    sample = {up_data[lane], up_first[lane], up_last[lane], up_bytes[lane], up_lba[lane], up_port[lane],
              up_tag[lane], up_raw[lane], up_status[lane]};
    if (core_cut) begin
      up_open[lane] = 1'b0;
      up_stalled[lane] = 1'b0;
      return;
    end
    if (up_stalled[lane] && (up_valid[lane] !== 1'b1 || sample !== up_held[lane])) begin
      fail($sformatf("lane %0d withdrew or changed a response beat while bf_up_ready was low", lane));
    end
    if (up_valid[lane] === 1'b1 && up_ready[lane] === 1'b1) begin
      if (up_trace) begin
        $display("[%0t ps] bf%0d_up: data %032h bytes %0d first %b last %b lba %012h port %0d tag %0d raw %b status %0d",
                 $time, lane, up_data[lane], up_bytes[lane], up_first[lane], up_last[lane], up_lba[lane],
                 up_port[lane], up_tag[lane], up_raw[lane], up_status[lane]);
      end
      take_up_beat(lane);
    end
    up_stalled[lane] = up_valid[lane] === 1'b1 && up_ready[lane] !== 1'b1;
    up_held[lane] = sample;
  endtask

  function automatic int find_response(input int lane, input int port, input int tag);
    int position;
    logic [63:0] control;
    position = up_scan[lane][port * 16 + tag];
    while (position < count[RESPONSES + lane] / 2) begin
      control = image[base[RESPONSES + lane] + 2 * position + 1];
      if (!up_used[lane][position] && int'(control[25:24]) == port && int'(control[29:26]) == tag) begin
        up_scan[lane][port * 16 + tag] = position + 1;
        return position;
      end
      position++;
    end
    return -1;
  endfunction

  task automatic take_up_beat(input int lane);
    logic [63:0] control;
    logic [47:0] lba;
    logic [127:0] expected;
    logic [127:0] mask;
    int bytes;
    up_beats_seen[lane]++;
    if (!up_open[lane]) begin
      if (!up_first[lane]) begin
        fail($sformatf("lane %0d started a response without bf_up_first", lane));
      end
      up_open[lane] = 1'b1;
      up_beat[lane] = 0;
      up_mismatch[lane] = 1'b0;
      up_side[lane] = {up_lba[lane], up_port[lane], up_tag[lane], up_raw[lane]};
      up_entry[lane] = find_response(lane, int'(up_port[lane]), int'(up_tag[lane]));
      up_unexpected[lane] = up_entry[lane] < 0;
      if (up_unexpected[lane]) begin
        fail($sformatf("lane %0d answers lba %012h port %0d tag %0d, which the model does not expect", lane,
                       up_lba[lane], up_port[lane], up_tag[lane]));
        up_beats[lane] = 1_000_000;
      end else begin
        up_used[lane][up_entry[lane]] = 1'b1;
        lba = image[base[RESPONSES + lane] + 2 * up_entry[lane]][47:0];
        control = image[base[RESPONSES + lane] + 2 * up_entry[lane] + 1];
        up_length[lane] = int'(control[45:33]);
        up_status_expected[lane] = int'(control[32:31]);
        up_beats[lane] = up_status_expected[lane] == NOT_FOUND ? 1 : (up_length[lane] + 15) / 16;
        if (up_beats[lane] == 0) up_beats[lane] = 1;
        expand(int'(control[23:0]), UP_BUFFER + lane);
        if (up_lba[lane] !== lba || up_raw[lane] !== control[30]) begin
          fail($sformatf("lane %0d response %0d (port %0d tag %0d): lba %012h raw %b, expected lba %012h raw %b",
                         lane, up_entry[lane], up_port[lane], up_tag[lane], up_lba[lane], up_raw[lane], lba,
                         control[30]));
        end
      end
    end
    if ({up_lba[lane], up_port[lane], up_tag[lane], up_raw[lane]} !== up_side[lane]) begin
      fail($sformatf("lane %0d: response sideband changed at beat %0d", lane, up_beat[lane]));
    end
    if (!up_unexpected[lane]) begin
      if (up_first[lane] !== (up_beat[lane] == 0) || up_last[lane] !== (up_beat[lane] == up_beats[lane] - 1)) begin
        fail($sformatf("lane %0d response %0d beat %0d of %0d: bf_up_first %b bf_up_last %b", lane, up_entry[lane],
                       up_beat[lane], up_beats[lane], up_first[lane], up_last[lane]));
        up_mismatch[lane] = 1'b1;
      end
      if (up_status_expected[lane] == NOT_FOUND) begin
        bytes = 0;
      end else if (up_beat[lane] < up_beats[lane] - 1) begin
        bytes = 16;
      end else begin
        bytes = up_length[lane] - 16 * (up_beats[lane] - 1);
      end
      if (int'(up_bytes[lane]) != bytes) begin
        fail($sformatf("lane %0d response %0d beat %0d: bf_up_bytes %0d, expected %0d", lane, up_entry[lane],
                       up_beat[lane], up_bytes[lane], bytes));
      end
      for (int b = 0; b < 16; b++) begin
        mask[8 * b +: 8] = b < bytes ? 8'hFF : 8'h00;
      end
      expected = buffer_word(UP_BUFFER + lane, up_beat[lane], 1'b0);
      if (!up_mismatch[lane] && (up_data[lane] & mask) !== (expected & mask)) begin
        fail($sformatf("lane %0d response %0d (lba %012h) beat %0d: got %032h expected %032h (%0d bytes)", lane,
                       up_entry[lane], up_lba[lane], up_beat[lane], up_data[lane], expected, bytes));
        up_mismatch[lane] = 1'b1;
      end
      if (up_last[lane] === 1'b1 && int'(up_status[lane]) != up_status_expected[lane]) begin
        fail($sformatf("lane %0d response %0d (lba %012h port %0d tag %0d): status %0d, expected %0d", lane,
                       up_entry[lane], up_lba[lane], up_port[lane], up_tag[lane], up_status[lane],
                       up_status_expected[lane]));
      end
    end
    up_beat[lane]++;
    if (up_last[lane] === 1'b1) begin
      up_open[lane] = 1'b0;
      up_port_done[lane][up_side[lane][6:5]]++;
      if (!up_unexpected[lane]) up_done[lane]++;
    end
  endtask

  // Phase progress

  function automatic bit pack_idle(input int lane);
    return pk_next[lane] >= count[PACK + lane] / 2 && !pk_open[lane] && pk_offered[lane] == pk_accepted[lane];
  endfunction

  function automatic bit rx_idle(input int port);
    return rx_next[port] >= count[RX + port] && !rx_open[port] && rx_offered[port] == rx_accepted[port];
  endfunction

  function automatic bit requests_idle(input int lane);
    for (int port = 0; port < 4; port++) begin
      if (ur_offered[lane][port] != ur_accepted[lane][port]) return 1'b0;
    end
    return ur_sent[lane] >= count[REQUESTS + lane];
  endfunction

  function automatic bit phase_complete();
    for (int n = 0; n < 4; n++) begin
      if (!pack_idle(n) || !rx_idle(n) || !requests_idle(n)) return 1'b0;
      if (tx_cursor[n] < count[TX + n] || tx_open[n]) return 1'b0;
      if (up_done[n] < count[RESPONSES + n] / 2 || up_open[n]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int total_requests(input int lane);
    return ur_accepted[lane][0] + ur_accepted[lane][1] + ur_accepted[lane][2] + ur_accepted[lane][3];
  endfunction

  function automatic longint progress_mark();
    longint mark;
    mark = 0;
    for (int n = 0; n < 4; n++) begin
      mark += longint'(pk_accepted[n]) + longint'(rx_accepted[n]) + longint'(total_requests(n));
      mark += longint'(up_beats_seen[n]) + longint'(tx_cursor[n]) * 256 + longint'(tx_word[n]);
    end
    return mark;
  endfunction

  task automatic report_progress();
    $display("[%0t ps] %s: out %0d/%0d %0d/%0d %0d/%0d %0d/%0d codewords, in %0d/%0d %0d/%0d %0d/%0d %0d/%0d, responses %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
             $time, phase_name,
             tx_lane_done[0], count[TX], tx_lane_done[1], count[TX + 1], tx_lane_done[2], count[TX + 2],
             tx_lane_done[3], count[TX + 3],
             rx_next[0], count[RX], rx_next[1], count[RX + 1], rx_next[2], count[RX + 2], rx_next[3], count[RX + 3],
             up_done[0], count[RESPONSES] / 2, up_done[1], count[RESPONSES + 1] / 2,
             up_done[2], count[RESPONSES + 2] / 2, up_done[3], count[RESPONSES + 3] / 2);
  endtask

  task automatic report_pending();
    for (int n = 0; n < 4; n++) begin
      $display("  lane %0d: pack %0d/%0d transfers (offered %0d accepted %0d beats), requests %0d/%0d sent, %0d %0d %0d %0d taken by port, ur_valid %b ur_ready %b, codewords out %0d/%0d, responses %0d/%0d",
               n, pk_next[n], count[PACK + n] / 2, pk_offered[n], pk_accepted[n], ur_sent[n], count[REQUESTS + n],
               ur_port_accepted[n][0], ur_port_accepted[n][1], ur_port_accepted[n][2], ur_port_accepted[n][3],
               ur_valid[n], ur_ready[n], tx_cursor[n], count[TX + n], up_done[n], count[RESPONSES + n] / 2);
      $display("  port %0d: rx codeword %0d/%0d word %0d (valid %b ready %b), tx open %b word %0d",
               n, rx_next[n], count[RX + n], rx_word[n], rx_valid[n], rx_ready[n], tx_open[n], tx_word[n]);
    end
  endtask

  task automatic step();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_phase(input int limit);
    longint mark;
    longint last_mark;
    int still;
    int cycles;
    last_mark = -1;
    still = 0;
    cycles = 0;
    while (!phase_complete()) begin
      step();
      cycles++;
      mark = progress_mark();
      if (mark == last_mark) begin
        still++;
      end else begin
        still = 0;
        last_mark = mark;
      end
      if (cycles % 4000 == 0) report_progress();
      if (still > 6000 || cycles > limit) begin
        fail($sformatf("phase %s makes no progress after %0d cycles", phase_name, cycles));
        report_progress();
        report_pending();
        finish_run();
      end
    end
    repeat (200) step();
    report_progress();
    if (rx_waiting_words != 0) begin
      $display("[%0t ps] %0d words were taken by fs_rx ports that waited for a held lane", $time, rx_waiting_words);
    end
    $display("[%0t ps] phase %s complete after %0d cycles", $time, phase_name, cycles);
  endtask

  // Ring

  always @(posedge clk_ring) begin
    if (ring_trace && (ring_in_valid || ring_out_valid === 1'b1)) begin
      $display("[%0t ps] ring edge %0d: in %b %02h, out %b %02h", $time, ring_edge, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    end
    if (!rst_ring_n) begin
      ring_edge = 0;
    end else if (ring_edge < 1_000_000) begin
      ring_edge++;
    end
    if ((ring_quiet || (rst_ring_n && ring_edge <= 4)) && ring_out_valid === 1'b1) begin
      fail($sformatf("ring_out_valid high in ring reset (edge %0d)", ring_edge));
    end
    if (rst_ring_n) begin
      ring_started = 1'b1;
    end
    if (ring_cut || !ring_started) begin
      ring_count = 0;
      ring_gap_due = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_gap_due) fail("ring_out carries two frames with no gap");
      ring_gap_due = 1'b0;
      ring_collect[8 * ring_count +: 8] = ring_out_data;
      ring_count++;
      if (ring_count == 6) begin
        ring_frames.push_back(ring_collect);
        ring_count = 0;
        ring_gap_due = 1'b1;
      end
    end else begin
      if (ring_count != 0) begin
        ring_cuts.push_back(ring_collect & ((48'h1 << (8 * ring_count)) - 1));
        ring_cut_lengths.push_back(ring_count);
      end
      ring_count = 0;
      ring_gap_due = 1'b0;
    end
  end

  task automatic ring_clear();
    ring_frames.delete();
    ring_cuts.delete();
    ring_cut_lengths.delete();
  endtask

  // Fail on frames, whole or cut, that no access accounts for
  task automatic ring_expect_none(input string what);
    if (ring_frames.size() != 0) begin
      fail($sformatf("%s: ring_out carried a frame that nobody sent: %012h", what, ring_frames[0]));
    end
    if (ring_cuts.size() != 0) begin
      fail($sformatf("%s: ring_out carried a frame cut after %0d bytes (%012h)", what, ring_cut_lengths[0],
                     ring_cuts[0]));
    end
    ring_clear();
  endtask

  task automatic ring_send(input logic [47:0] frame);
    for (int b = 0; b < 6; b++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * b +: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  function automatic logic [47:0] ring_frame(input int node, input bit write, input logic [7:0] address, input logic [31:0] data);
    return {data, address, 1'b0, 3'(node), write, 3'b000};
  endfunction

  task automatic ring_wait(output logic [47:0] frame, output bit received);
    int waited;
    waited = 0;
    received = 1'b0;
    while (ring_frames.size() == 0 && ring_cuts.size() == 0 && waited < 400) begin
      @(posedge clk_ring);
      waited++;
    end
    if (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      received = 1'b1;
    end
  endtask

  task automatic ring_access(input int node, input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] value, output bit received);
    logic [47:0] frame;
    ring_expect_none($sformatf("before an access to node %0d address %02h", node, address));
    ring_send(ring_frame(node, write, address, data));
    ring_wait(frame, received);
    ring_expect_none($sformatf("access to node %0d address %02h", node, address));
    status = -1;
    value = '0;
    if (!received) begin
      fail($sformatf("no ring answer from node %0d address %02h", node, address));
      return;
    end
    if (frame[7] !== 1'b1 || int'(frame[6:4]) != node || frame[3] !== write || frame[15:8] != address) begin
      fail($sformatf("ring answer %012h does not match the access to node %0d address %02h write %0d", frame, node,
                     address, write));
    end
    status = int'(frame[2:0]);
    value = frame[47:16];
  endtask

  task automatic ring_check(input int node, input bit write, input logic [7:0] address, input logic [31:0] data,
                            input int status_expected, input logic [31:0] value_expected, input string what);
    int status;
    logic [31:0] value;
    bit received;
    ring_access(node, write, address, data, status, value, received);
    if (!received) return;
    if (status != status_expected || value !== value_expected) begin
      fail($sformatf("ring %s node %0d address %02h: status %0d data %08h, expected status %0d data %08h", what,
                     node, address, status, value, status_expected, value_expected));
    end
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, input logic [31:0] value_expected, input string what);
    ring_check(node, 1'b0, address, 32'h0, RING_OK, value_expected, what);
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] data, input string what);
    ring_check(node, 1'b1, address, data, RING_OK, data, what);
  endtask

  task automatic ring_read_masked(input int node, input logic [7:0] address, input logic [31:0] mask,
                                  input logic [31:0] value_expected, input string what);
    int status;
    logic [31:0] value;
    bit received;
    ring_access(node, 1'b0, address, 32'h0, status, value, received);
    if (!received) return;
    $display("[%0t ps] %s: %08h", $time, what, value);
    if (status != RING_OK || (value & mask) !== value_expected) begin
      fail($sformatf("ring %s node %0d address %02h: status %0d data %08h, expected bits %08h to be %08h", what, node,
                     address, status, value, mask, value_expected));
    end
  endtask

  // Send the first bytes of a frame and expect the same bytes back as a cut frame
  task automatic ring_partial(input logic [47:0] frame, input int length);
    logic [47:0] expected;
    bit own;
    ring_expect_none("before a partial frame");
    for (int b = 0; b < length; b++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * b +: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (40) @(posedge clk_ring);
    expected = frame & ((48'h1 << (8 * length)) - 1);

    // A partial request may also end at the node that it names
    own = frame[7] == 1'b0 && frame[6:4] <= 3'd4;
    if (own && ring_frames.size() == 0 && ring_cuts.size() == 0) begin
      ring_partials_dropped++;
    end else if (ring_frames.size() != 0) begin
      fail($sformatf("the first %0d bytes of frame %012h came out as the whole frame %012h", length, frame,
                     ring_frames[0]));
    end else if (ring_cuts.size() != 1) begin
      fail($sformatf("the first %0d bytes of frame %012h left ring_out in %0d pieces", length, frame, ring_cuts.size()));
    end else if (ring_cut_lengths[0] != length || ring_cuts[0] !== expected) begin
      fail($sformatf("the first %0d bytes of frame %012h came out as %0d bytes %012h", length, frame,
                     ring_cut_lengths[0], ring_cuts[0]));
    end
    ring_clear();
  endtask

  task automatic check_counters();
    logic [63:0] expected;
    int checked;
    checked = 0;
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 16; address++) begin
        expected = image[base[COUNTERS] + node * 16 + address];
        if (expected !== UNCHECKED) begin
          ring_read(node, 8'(address), expected[31:0], "counter");
          checked++;
        end
      end
    end
    $display("[%0t ps] %0d counters read over the ring and compared with the model", $time, checked);
  endtask

  task automatic check_idle_status();
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, 8'h01, 32'h0000_0003, "STATUS at rest");
    end
  endtask

  // Resets

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      tx_ready[n] = 1'b1;
      up_ready[n] = 1'b1;
      pk_valid[n] = 1'b0;
      rx_valid[n] = 1'b0;
      ur_valid[n] = 4'b0000;
    end
    count = '{default: 0};
    base = '{default: 0};
    reset_streams();
    repeat (12) @(posedge clk_core);
    core_quiet = 1'b1;
    repeat (6) @(posedge clk_ring);
    ring_quiet = 1'b1;
    repeat (2) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_quiet = 1'b0;
    step();
    rst_core_n = 1'b1;
    core_quiet = 1'b0;

    // Let the ring see the core leave reset before the first frame
    repeat (8) @(posedge clk_ring);
    step();
    $display("[%0t ps] out of reset", $time);
  endtask

  task automatic check_first_edges(input string what, input int latest_pack, input int latest_rx,
                                   input int latest_request);
    for (int n = 0; n < 4; n++) begin
      if (count[PACK + n] > 0 && (pk_first_edge[n] < 5 || pk_first_edge[n] > latest_pack)) begin
        fail($sformatf("%s: first bf%0d_pk transfer at edge %0d, expected 5 to %0d", what, n, pk_first_edge[n],
                       latest_pack));
      end
      if (count[RX + n] > 0 && (rx_first_edge[n] < 5 || rx_first_edge[n] > latest_rx)) begin
        fail($sformatf("%s: first fs%0d_rx transfer at edge %0d, expected 5 to %0d", what, n, rx_first_edge[n],
                       latest_rx));
      end
      if (count[REQUESTS + n] > 0 && (ur_first_edge[n] < 5 || ur_first_edge[n] > latest_request)) begin
        fail($sformatf("%s: first bf%0d_ur transfer at edge %0d, expected 5 to %0d", what, n, ur_first_edge[n],
                       latest_request));
      end
    end
    $display("[%0t ps] %s: first transfers at edges pk %0d %0d %0d %0d, rx %0d %0d %0d %0d, ur %0d %0d %0d %0d", $time,
             what, pk_first_edge[0], pk_first_edge[1], pk_first_edge[2], pk_first_edge[3], rx_first_edge[0],
             rx_first_edge[1], rx_first_edge[2], rx_first_edge[3], ur_first_edge[0], ur_first_edge[1],
             ur_first_edge[2], ur_first_edge[3]);
  endtask

  // Figures

  function automatic real port_rate(input int codewords, input longint first, input longint last);
    if (codewords < 3 || last <= first) return 0.0;
    return real'(codewords - 2) * 4096.0 / real'(last - first);
  endfunction

  task automatic report_figures();
    real pack_rate;
    real unpack_rate;
    pack_rate = 0.0;
    unpack_rate = 0.0;
    for (int port = 0; port < 4; port++) begin
      if (tx_codewords[port] < 3 || rx_codewords[port] < 3 || tx_codewords[port] > MAX_STARTS ||
          rx_codewords[port] > MAX_STARTS) begin
        fail($sformatf("port %0d carried %0d codewords out and %0d in, too few for a steady-state window", port,
                       tx_codewords[port], rx_codewords[port]));
      end else begin
        pack_rate += port_rate(tx_codewords[port], tx_starts[port][1], tx_starts[port][tx_codewords[port] - 1]);
        unpack_rate += port_rate(rx_codewords[port], rx_starts[port][1], rx_starts[port][rx_codewords[port] - 1]);
        $display("  port %0d: out %0.2f, in %0.2f bytes a cycle", port,
                 port_rate(tx_codewords[port], tx_starts[port][1], tx_starts[port][tx_codewords[port] - 1]),
                 port_rate(rx_codewords[port], rx_starts[port][1], rx_starts[port][rx_codewords[port] - 1]));
      end
    end
    $display("FIGURE pack_gbps %0.2f", pack_rate * 1.0667);
    $display("FIGURE unpack_gbps %0.2f", unpack_rate * 1.0667);
  endtask

  // Route that the phase was generated for
  logic [31:0] route_now = 32'hE4;

  task automatic apply_route();
    logic [31:0] route;
    route = image[base[INFO]][31:0];
    if (route != route_now) begin
      ring_write(0, 8'h01, route, "ROUTE");
      route_now = route;
    end
  endtask

  task automatic run_phase(input string name, input int limit);
    load_phase(name);
    apply_route();
    start_traffic();
    wait_phase(limit);
  endtask

  function automatic int total_tx();
    return tx_codewords[0] + tx_codewords[1] + tx_codewords[2] + tx_codewords[3];
  endfunction

  function automatic int total_up_beats();
    return up_beats_seen[0] + up_beats_seen[1] + up_beats_seen[2] + up_beats_seen[3];
  endfunction

  task automatic wait_traffic(input int codewords, input int beats);
    int cycles;
    cycles = 0;
    while (total_tx() < codewords || total_up_beats() < beats) begin
      step();
      cycles++;
      if (cycles > 50000) begin
        fail("traffic did not reach the point of the reset");
        report_pending();
        finish_run();
      end
    end
  endtask

  task automatic ring_passthrough(input logic [47:0] frame, input string what);
    logic [47:0] seen;
    bit received;
    ring_expect_none(what);
    ring_send(frame);
    ring_wait(seen, received);
    ring_expect_none(what);
    if (!received) begin
      fail($sformatf("%s: frame %012h did not come out of the ring", what, frame));
    end else if (seen !== frame) begin
      fail($sformatf("%s: frame %012h came out as %012h", what, frame, seen));
    end
  endtask

  // Workload

  task automatic test_workload();
    run_phase("main", 100000);
    report_figures();
    check_counters();
    check_idle_status();
  endtask

  // Core reset in mid-traffic

  task automatic test_core_reset();
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(lane + 1, 8'h0A, 32'hC0DE_0000 | lane, "lane SCRATCH");
    end
    ring_write(0, 8'h03, 32'h5A5A_0001, "SCRATCH");
    load_phase("before");
    apply_route();
    ring_read(0, 8'h01, route_now, "ROUTE");
    start_traffic();
    wait_traffic(6, 400);
    repeat (random32() % 97) step();

    // Cut the traffic with the core reset
    $display("[%0t ps] rst_core_n asserted with %0d codewords out and %0d response beats", $time, total_tx(),
             total_up_beats());
    rst_core_n = 1'b0;
    core_cut = 1'b1;
    for (int n = 0; n < 4; n++) begin
      pk_enable[n] = 1'b0;
      rx_enable[n] = 1'b0;
      ur_enable[n] = 1'b0;
    end
    repeat (10) step();
    core_quiet = 1'b1;

    // Ring accesses while the core is in reset
    ring_check(0, 1'b0, 8'h01, 32'h0, RING_CORE_RESET, 32'h0, "ROUTE read in core reset");
    ring_check(0, 1'b1, 8'h03, 32'hFFFF_0000, RING_CORE_RESET, 32'h0, "SCRATCH write in core reset");
    ring_check(3, 1'b0, 8'h0A, 32'h0, RING_CORE_RESET, 32'h0, "lane SCRATCH read in core reset");
    ring_check(1, 1'b1, 8'h02, 32'h0, RING_CORE_RESET, 32'h0, "counter clear in core reset");
    $display("[%0t ps] ring accesses in core reset answered", $time);

    // Offer new traffic before the release and hold it through
    load_phase("after");
    route_now = 32'hE4;
    start_traffic();
    repeat (6) step();
    rst_core_n = 1'b1;
    core_quiet = 1'b0;
    core_cut = 1'b0;
    $display("[%0t ps] rst_core_n released with traffic waiting", $time);
    wait_phase(100000);
    check_first_edges("core reset release", 6, 16, 6);

    // Registers are back at their reset values
    ring_read(0, 8'h00, 32'h5050_4B00, "ID");
    ring_read(0, 8'h01, 32'h0000_00E4, "ROUTE after core reset");
    ring_read(0, 8'h03, 32'h0, "SCRATCH after core reset");
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, 8'h0A, 32'h0, "lane SCRATCH after core reset");
    end
    check_counters();
    check_idle_status();
  endtask

  // Ring reset in mid-traffic

  task automatic ring_reset_pulse();
    ring_cut = 1'b1;
    repeat (6) @(posedge clk_ring);
    ring_quiet = 1'b1;
    repeat (3) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_quiet = 1'b0;
    ring_cut = 1'b0;
    ring_clear();
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic test_ring_reset();
    logic [47:0] frame;
    int status;
    logic [31:0] value;
    bit received;
    logic [31:0] scratch [5];
    scratch[0] = 32'h1357_9BDF;
    for (int lane = 0; lane < 4; lane++) begin
      scratch[lane + 1] = 32'h2468_0000 | lane;
      ring_write(lane + 1, 8'h0A, scratch[lane + 1], "lane SCRATCH");
    end
    ring_write(0, 8'h03, scratch[0], "SCRATCH");
    load_phase("main");
    apply_route();
    tx_stall = 10;
    up_stall = 10;
    start_traffic();
    wait_traffic(3, 200);

    // Reset in the middle of a frame
    $display("[%0t ps] rst_ring_n asserted in the middle of a write frame", $time);
    frame = ring_frame(0, 1'b1, 8'h03, 32'hDEAD_0000);
    for (int b = 0; b < 3; b++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * b +: 8];
    end
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_reset_pulse();
    ring_read(0, 8'h03, scratch[0], "SCRATCH, first frame after the ring reset");
    ring_read(0, 8'h01, route_now, "ROUTE after the ring reset");
    $display("[%0t ps] first frame after the ring reset answered", $time);

    // Reset while an access is under way
    $display("[%0t ps] rst_ring_n asserted after the last byte of a write frame", $time);
    ring_send(ring_frame(1, 1'b1, 8'h0A, 32'hBEEF_0001));
    rst_ring_n = 1'b0;
    ring_reset_pulse();
    ring_access(1, 1'b0, 8'h0A, 32'h0, status, value, received);
    if (received && (status != RING_OK || (value !== scratch[1] && value !== 32'hBEEF_0001))) begin
      fail($sformatf("lane 0 SCRATCH after an access cut by the ring reset: status %0d data %08h", status, value));
    end
    $display("[%0t ps] lane 0 SCRATCH reads %08h after the cut access", $time, value);
    scratch[1] = value;

    // Offer a frame across the release, so that its first two bytes meet the reset
    $display("[%0t ps] rst_ring_n released in the middle of a write frame", $time);
    frame = ring_frame(0, 1'b1, 8'h03, 32'hDEAD_0002);
    rst_ring_n = 1'b0;
    ring_cut = 1'b1;
    repeat (6) @(posedge clk_ring);
    ring_quiet = 1'b1;
    repeat (3) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_quiet = 1'b0;
    ring_cut = 1'b0;
    ring_clear();
    repeat (2) @(posedge clk_ring);
    ring_send(frame);
    repeat (40) @(posedge clk_ring);

    // Accept nothing, or the bytes after the release passed on as a cut frame
    if (ring_frames.size() != 0) begin
      fail($sformatf("a frame cut by the ring reset came out whole as %012h", ring_frames[0]));
    end
    if (ring_cuts.size() > 1) fail($sformatf("a frame cut by the ring reset came out in %0d pieces", ring_cuts.size()));
    if (ring_cuts.size() == 1) begin
      if (ring_cuts[0] !== frame >> (8 * (6 - ring_cut_lengths[0]))) begin
        fail($sformatf("a frame cut by the ring reset came out as %0d bytes %012h, not the last bytes of %012h",
                       ring_cut_lengths[0], ring_cuts[0], frame));
      end
      $display("[%0t ps] the frame cut by the release left ring_out as its last %0d bytes", $time,
               ring_cut_lengths[0]);
    end
    ring_clear();
    ring_read(0, 8'h03, scratch[0], "SCRATCH after a frame cut by the release");

    // Finish the traffic and check that nothing else moved
    wait_phase(100000);
    ring_read(0, 8'h01, route_now, "ROUTE");
    for (int node = 0; node < 5; node++) begin
      ring_read(node, node == 0 ? 8'h03 : 8'h0A, scratch[node], "SCRATCH");
    end
    check_counters();
    check_idle_status();
  endtask

  // Unpack of damaged, shared and partial reads

  task automatic test_header_errors();
    run_phase("main", 100000);
    check_counters();
    check_idle_status();

    // Reads that take a tag again after its request marked last was passed over
    run_phase("reuse", 100000);
    check_counters();
    check_idle_status();
  endtask

  task automatic test_two_ports();
    run_phase("main", 100000);
    check_counters();
    check_idle_status();
  endtask

  string lane_zero_phases [] = '{"paced1", "paced3", "paced0", "paced2", "queue", "stall", "boundary", "handover"};

  task automatic test_reads();
    run_phase("main", 100000);
    check_counters();
    check_idle_status();
    run_phase("mixed", 100000);
    check_counters();
    check_idle_status();

    // Lane 0 with paced and gated requests, stalled responses, records on codeword boundaries and
    // one-codeword reads at stepped gaps
    foreach (lane_zero_phases[n]) run_phase(lane_zero_phases[n], 100000);
    check_counters();
    check_idle_status();
  endtask

  // Flush and bad transfers

  task automatic test_flush();
    run_phase("main", 100000);
    check_counters();
    check_idle_status();

    // Count PACK_DESC_ERRORS up to 0xFFFF and past it
    run_phase("wrap", 100000);
    check_counters();
    run_phase("wrapped", 100000);
    check_counters();
    check_idle_status();
    test_clear_collision();
  endtask

  task automatic test_clear_collision();
    longint sent_cycle;
    int started [4];
    int sent [4];
    int answered [4];
    int status;
    logic [31:0] value;
    bit received;
    load_phase("collide");
    start_traffic();
    for (int lane = 0; lane < 4; lane++) started[lane] = pk_accepted[lane];
    while (pk_accepted[3] - started[3] < 200) step();

    // Clear each lane's counter while a stray arrives on every cycle
    for (int lane = 0; lane < 4; lane++) begin
      @(negedge clk_ring);
      sent[lane] = pk_accepted[lane];
      sent_cycle = core_cycle;
      ring_write(lane + 1, 8'h03, 32'h0000_FFFF, "PACK_DESC_ERRORS clear under strays");
      answered[lane] = pk_accepted[lane];
      if (answered[lane] - sent[lane] != core_cycle - sent_cycle) begin
        fail($sformatf("lane %0d took %0d stray beats in %0d cycles, not one a cycle", lane,
                       answered[lane] - sent[lane], core_cycle - sent_cycle));
      end
      if (pk_next[lane] >= count[PACK + lane] / 2 && !pk_open[lane]) begin
        fail($sformatf("lane %0d ran out of stray beats before its clear was answered", lane));
      end
    end
    wait_phase(100000);

    // The write wins, so only strays after the clear are counted
    for (int lane = 0; lane < 4; lane++) begin
      ring_access(lane + 1, 1'b0, 8'h03, 32'h0, status, value, received);
      if (!received) continue;
      $display("[%0t ps] lane %0d PACK_DESC_ERRORS reads %0d after the clear, %0d to %0d strays followed it", $time,
               lane, value, pk_accepted[lane] - answered[lane], pk_accepted[lane] - sent[lane]);
      if (status != RING_OK || value < pk_accepted[lane] - answered[lane] || value > pk_accepted[lane] - sent[lane]) begin
        fail($sformatf("lane %0d PACK_DESC_ERRORS reads %0d (status %0d), expected %0d to %0d after a clear under strays",
                       lane, value, status, pk_accepted[lane] - answered[lane], pk_accepted[lane] - sent[lane]));
      end
    end
    check_counters();
    check_idle_status();
  endtask

  // Raw stream and shared ports

  task automatic test_raw_stream();
    bit lane_done;
    int held_codewords;
    int beats;
    int cycles;
    int transfers;
    load_phase("shared");
    apply_route();
    start_traffic();

    // Lane 1 stops inside a codeword while lane 0 shares its port
    lane_done = 1'b0;
    while (!lane_done) begin
      step();
      lane_done = tx_lane_done[0] >= count[TX] || core_cycle > 60000;
    end
    if (tx_lane_done[0] < count[TX]) fail("lane 0 codewords did not leave while lane 1 was stopped");
    held_codewords = tx_lane_done[1];
    $display("[%0t ps] lane 0 sent %0d codewords on the shared port while lane 1 was stopped with %0d sent", $time,
             tx_lane_done[0], held_codewords);
    if (!pk_open[1] || pk_beat[1] != 0 || (pk_flags[1] & HOLD) == 0) begin
      fail("lane 1 was not stopped inside a codeword");
    end
    pk_release[1] = 1'b1;
    wait_phase(100000);

    // Raw sectors back to back on every lane
    load_phase("stream");
    apply_route();
    for (int lane = 0; lane < 4; lane++) begin
      pk_accepted[lane] = 0;
      pk_offered[lane] = 0;
    end
    start_traffic();
    wait_phase(100000);
    for (int port = 0; port < 4; port++) begin
      $display("  port %0d carried %0d codewords in %0d cycles", port, tx_codewords[port],
               int'(tx_starts[port][tx_codewords[port] - 1] - tx_starts[port][0]) + 256);
    end
    for (int lane = 0; lane < 4; lane++) begin
      beats = pk_accepted[lane];
      transfers = count[PACK + lane] / 2;
      cycles = int'(pk_last_cycle[lane] - pk_first_cycle[lane] + 1);
      $display("  lane %0d took %0d beats of %0d transfers in %0d cycles", lane, beats, transfers, cycles);
      if (cycles > beats + transfers) begin
        fail($sformatf("lane %0d took %0d beats in %0d cycles, more than one lost cycle per sector", lane, beats,
                       cycles));
      end
    end
    check_counters();
    check_idle_status();
    test_route_change();
  endtask

  // ROUTE written while a page is open moves the lane at its next page
  task automatic test_route_change();
    int held;
    int cycles;
    logic [31:0] route;
    load_phase("route");
    apply_route();
    start_traffic();
    held = int'(image[base[INFO] + 2]);
    route = image[base[INFO] + 3][31:0];
    cycles = 0;
    while (!(pk_open[2] && pk_beat[2] == 0 && (pk_flags[2] & HOLD) != 0 && tx_lane_done[2] >= held)) begin
      step();
      cycles++;
      if (cycles > 40000) begin
        fail("lane 2 did not reach its held sector with its complete codewords sent");
        report_pending();
        finish_run();
      end
    end
    ring_write(0, 8'h01, route, "ROUTE inside a page");
    route_now = route;
    $display("[%0t ps] ROUTE %02h written after lane 2 sent %0d codewords of the phase", $time, route, tx_lane_done[2]);
    pk_release[2] = 1'b1;
    wait_phase(100000);
    check_counters();
    check_idle_status();
  endtask

  // Random gaps on every port

  task automatic test_backpressure();
    pk_gap = 30;
    rx_gap = 25;
    ur_gap = 30;
    ur_wait = 50;
    tx_stall = 30;
    up_stall = 30;
    run_phase("main", 150000);
    check_counters();
    check_idle_status();
    test_small_beats();
  endtask

  // One-beat sectors on lane 0 while its port is held back, so that pk_ready falls under traffic
  task automatic test_small_beats();
    int cycles;
    int still;
    int last;
    load_phase("tiny");
    apply_route();
    for (int port = 0; port < 4; port++) tx_hold[port] = 1'b1;
    start_traffic();
    cycles = 0;
    still = 0;
    last = -1;
    while (still < 40) begin
      step();
      cycles++;
      if (pk_accepted[0] == last) begin
        still++;
      end else begin
        still = 0;
        last = pk_accepted[0];
      end
      if (cycles > 20000 || pack_idle(0)) begin
        fail("lane 0 took every small sector while fs_tx_ready was low");
        report_pending();
        finish_run();
      end
    end
    $display("[%0t ps] lane 0 stopped after %0d beats with its port held, releasing it", $time, pk_accepted[0]);
    for (int port = 0; port < 4; port++) tx_hold[port] = 1'b0;
    wait_phase(100000);
    check_counters();
    check_idle_status();
  endtask

  // Lane 0: a read on port 1 whose requests come first waits for an earlier read on port 0

  task automatic test_cross_ports();
    int port_zero;
    run_phase("main", 20000);
    port_zero = 0;
    for (int position = 0; position < count[REQUESTS]; position++) begin
      if (image[base[REQUESTS] + position][49:48] == 2'd0) port_zero++;
    end
    $display("[%0t ps] lane 0: %0d cycles with a port 1 request held, %0d of %0d port 0 requests taken meanwhile", $time,
             ur_held_cycles[0][1], ur_passed[0][0], port_zero);
    if (ur_held_cycles[0][1] == 0 || ur_passed[0][0] == 0) begin
      fail("no port 0 request was taken while the port 1 channel held a request");
    end
    if (rx_waiting_words == 0) fail("fs1_rx took no word while port 0 held lane 0");
    check_counters();
    check_idle_status();
  endtask

  // Registers of every node

  task automatic test_registers();
    logic [31:0] data;
    logic [47:0] frame;

    // Top node
    ring_read(0, 8'h00, 32'h5050_4B00, "ID");
    ring_read(0, 8'h01, 32'h0000_00E4, "ROUTE");
    ring_read(0, 8'h02, 32'h0, "RX_ORDER_ERRORS");
    ring_read(0, 8'h03, 32'h0, "SCRATCH");
    ring_check(0, 1'b0, 8'h04, 32'h0, RING_NO_REG, 32'h0, "read of a missing register");
    ring_check(0, 1'b0, 8'hFF, 32'h0, RING_NO_REG, 32'h0, "read of a missing register");
    ring_check(0, 1'b1, 8'h00, 32'h1234_5678, RING_NO_REG, 32'h0, "write to ID");
    ring_check(0, 1'b1, 8'h40, 32'h1234_5678, RING_NO_REG, 32'h0, "write to a missing register");
    ring_write(0, 8'h01, 32'hFFFF_FF1B, "ROUTE");
    ring_read(0, 8'h01, 32'h0000_001B, "ROUTE with bits 31:8 written");
    ring_write(0, 8'h01, 32'h0000_00E4, "ROUTE");
    ring_write(0, 8'h03, 32'hA5A5_5A5A, "SCRATCH");
    ring_read(0, 8'h03, 32'hA5A5_5A5A, "SCRATCH");
    ring_read(0, 8'h00, 32'h5050_4B00, "ID after the write");
    $display("[%0t ps] top node registers done", $time);

    // Lane nodes
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, 8'h00, 32'h5050_4C00 | lane, "lane ID");
      ring_read(lane + 1, 8'h01, 32'h0000_0003, "STATUS");
      for (int address = 2; address <= 9; address++) begin
        ring_read(lane + 1, 8'(address), 32'h0, "counter after reset");
      end
      ring_read(lane + 1, 8'h0A, 32'h0, "lane SCRATCH");
      data = 32'h0F1E_2D3C ^ (lane * 32'h1111_1111);
      ring_write(lane + 1, 8'h0A, data, "lane SCRATCH");
      ring_read(lane + 1, 8'h0A, data, "lane SCRATCH");
      ring_check(lane + 1, 1'b0, 8'h0B, 32'h0, RING_NO_REG, 32'h0, "read of a missing register");
      ring_check(lane + 1, 1'b0, 8'(8'h80 | lane), 32'h0, RING_NO_REG, 32'h0, "read of a missing register");
      ring_check(lane + 1, 1'b1, 8'h00, 32'hFFFF_FFFF, RING_NO_REG, 32'h0, "write to lane ID");
      ring_check(lane + 1, 1'b1, 8'h01, 32'h0000_0000, RING_NO_REG, 32'h0, "write to STATUS");
      ring_read(lane + 1, 8'h01, 32'h0000_0003, "STATUS after the write");
      $display("[%0t ps] lane %0d node registers done", $time, lane);
    end

    // Frames that no node takes
    for (int node = 5; node < 8; node++) begin
      ring_passthrough(ring_frame(node, 1'b1, 8'h0A, 32'hCAFE_0000 | node), "request to a missing node");
      ring_passthrough(ring_frame(node, 1'b0, 8'h01, 32'h0), "read of a missing node");
    end
    ring_passthrough(48'h7654_3210_0A_A8, "response frame");
    ring_passthrough(48'h0000_0000_03_92, "response frame with status");

    $display("[%0t ps] frames to nodes 5 to 7 and response frames passed through", $time);

    // Send frames with a status, then restore the SCRATCH values
    test_status_frames();
    ring_write(0, 8'h03, 32'hA5A5_5A5A, "SCRATCH");
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(lane + 1, 8'h0A, 32'h0F1E_2D3C ^ (lane * 32'h1111_1111), "lane SCRATCH");
    end

    // Partial frames: requests to a node, to no node, responses, and a ROUTE write
    for (int kind = 0; kind < 4; kind++) begin
      for (int length = 1; length < 6; length++) begin
        case (kind)
          0: frame = ring_frame(length % 5, 1'b1, length % 5 == 0 ? 8'h03 : 8'h0A, 32'hBAD0_0000 | length);
          1: frame = ring_frame(5 + length % 3, 1'b1, 8'h03, 32'hBAD1_0000 | length);
          2: frame = ring_frame(length % 5, 1'b0, 8'h03, 32'hBAD2_0000 | length) | 48'h80;
          default: frame = ring_frame(0, 1'b1, 8'h01, 32'h0000_001B);
        endcase
        ring_partial(frame, length);
      end
    end
    $display("[%0t ps] partial frames passed on cut short, %0d partial requests ended at their node", $time,
             ring_partials_dropped);
    ring_read(0, 8'h01, 32'h0000_00E4, "ROUTE after partial frames");
    ring_read(0, 8'h03, 32'hA5A5_5A5A, "SCRATCH after partial frames");
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, 8'h0A, 32'h0F1E_2D3C ^ (lane * 32'h1111_1111), "lane SCRATCH after partial frames");
    end

    // Counters after traffic, untouched by partial clears, then cleared
    run_phase("main", 100000);
    check_counters();
    ring_partial(ring_frame(0, 1'b1, 8'h02, 32'h0), 5);
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 2; address <= 9; address++) begin
        ring_partial(ring_frame(lane + 1, 1'b1, 8'(address), 32'h0), 2 + (lane + address) % 4);
      end
    end
    check_counters();
    ring_write(0, 8'h02, 32'h1234_0000, "RX_ORDER_ERRORS clear");
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 2; address <= 9; address++) begin
        ring_write(lane + 1, 8'(address), 32'hFFFF_0000 | address, "counter clear");
      end
    end
    ring_read(0, 8'h02, 32'h0, "RX_ORDER_ERRORS after clear");
    $display("[%0t ps] counters cleared", $time);
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 2; address <= 9; address++) begin
        ring_read(lane + 1, 8'(address), 32'h0, "counter after clear");
      end
      ring_read(lane + 1, 8'h0A, 32'h0F1E_2D3C ^ (lane * 32'h1111_1111), "lane SCRATCH after traffic");
    end
    ring_read(0, 8'h03, 32'hA5A5_5A5A, "SCRATCH after traffic");
    check_idle_status();
    test_busy_status();
    test_held_status();

    // Counters past 511
    run_phase("count", 100000);
    check_counters();
    test_changing_writes();
  endtask

  // Frames with bit 7 clear and a status, which every node passes unchanged
  task automatic test_status_frames();
    logic [31:0] scratch [5];
    logic [7:0] address;
    logic [47:0] frame;
    string kind;
    int frames;
    scratch[0] = 32'h0BAD_F00D;
    ring_write(0, 8'h03, scratch[0], "SCRATCH");
    ring_passthrough(48'h1234_5679_03_09, "write to SCRATCH with status 1");
    ring_read(0, 8'h03, scratch[0], "SCRATCH after a write frame with status 1");
    for (int lane = 0; lane < 4; lane++) begin
      scratch[lane + 1] = 32'h5EED_0000 | lane;
      ring_write(lane + 1, 8'h0A, scratch[lane + 1], "lane SCRATCH");
    end

    // Send a read and a write with each status to each node
    frames = 1;
    for (int node = 0; node < 5; node++) begin
      address = node == 0 ? 8'h03 : 8'h0A;
      for (int status = 1; status < 8; status++) begin
        for (int write = 0; write < 2; write++) begin
          kind = write != 0 ? "write" : "read";
          frame = ring_frame(node, write[0], address, 32'h7000_0000 | (node << 8) | (status << 4) | write) | 48'(status);
          ring_passthrough(frame, $sformatf("%s with status %0d to node %0d", kind, status, node));
          frames++;
        end
        ring_read(node, address, scratch[node], $sformatf("SCRATCH after frames with status %0d", status));
      end
    end
    $display("[%0t ps] %0d frames with a status passed every node unchanged, SCRATCH kept", $time, frames);
  endtask

  // Writes whose data changes from frame to frame, with frames for later nodes passing between
  task automatic test_changing_writes();
    logic [31:0] data;
    logic [31:0] other;
    for (int n = 0; n < 4; n++) begin
      data = n % 2 == 0 ? random32() : ~data;
      other = random32();
      ring_write(1, 8'h0A, data, "lane 0 SCRATCH");
      ring_write(2 + n % 3, 8'h0A, other, "SCRATCH of a later lane");
      ring_read(1, 8'h0A, data, "lane 0 SCRATCH after a frame for a later node");
      ring_read(2 + n % 3, 8'h0A, other, "SCRATCH of a later lane");
    end
    $display("[%0t ps] lane SCRATCH writes with changing data read back", $time);
  endtask

  // STATUS while lane 0 is inside a transfer and lane 1 has its slots full
  task automatic test_busy_status();
    int cycles;
    int still;
    int last;
    int words;
    load_phase("busy");
    apply_route();
    words = rx_accepted[1];
    start_traffic();
    ur_enable[1] = 1'b0;
    cycles = 0;
    still = 0;
    last = -1;
    while (!(pk_open[0] && pk_beat[0] == 1 && pk_offered[0] == pk_accepted[0]) || still < 400) begin
      step();
      cycles++;
      if (rx_accepted[1] == last && rx_valid[1] === 1'b1) begin
        still++;
      end else begin
        still = 0;
        last = rx_accepted[1];
      end
      if (cycles > 20000) begin
        fail("lane 0 did not stop inside its transfer, or fs1_rx kept taking words");
        report_pending();
        finish_run();
      end
    end
    $display("[%0t ps] lane 0 inside a transfer, fs1_rx stopped after %0d words with lane 1's requests held back",
             $time, rx_accepted[1] - words);
    ring_read_masked(1, 8'h01, 32'h0000_0073, 32'h0000_0002, "lane 0 STATUS inside a transfer");
    ring_read_masked(2, 8'h01, 32'h0000_0073, 32'h0000_0041, "lane 1 STATUS with every slot held");
    ring_read_masked(3, 8'h01, 32'h0000_0073, 32'h0000_0003, "lane 2 STATUS at rest");
    pk_release[0] = 1'b1;
    ur_enable[1] = 1'b1;
    wait_phase(100000);
    check_counters();
    check_idle_status();
  endtask

  // STATUS while every lane has complete codewords that fs_tx_ready holds back
  task automatic test_held_status();
    int cycles;
    load_phase("stuck");
    apply_route();
    for (int port = 0; port < 4; port++) tx_hold[port] = 1'b1;
    start_traffic();
    cycles = 0;
    while (!(pack_idle(0) && pack_idle(1) && pack_idle(2) && pack_idle(3)) || cycles < 300) begin
      step();
      cycles++;
      if (cycles > 20000) begin
        fail("the pack transfers did not go in while fs_tx_ready was low");
        report_pending();
        finish_run();
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      ring_read_masked(lane + 1, 8'h01, 32'h0000_0073, 32'h0000_0002, "STATUS with codewords held by fs_tx_ready");
    end
    for (int port = 0; port < 4; port++) tx_hold[port] = 1'b0;
    wait_phase(100000);
    check_counters();
    check_idle_status();
  endtask

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog at %0t ps in phase %s", $time, phase_name);
    report_pending();
    $finish;
  end

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");
    up_trace = $test$plusargs("up_trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA77);
    for (int n = 0; n < test_name.len(); n++) begin
      random_state = random_state * 31 + int'(test_name[n]);
    end
    if (random_state == 0) random_state = 1;
    $display("[0 ps] test %s, seed %0d, clk_core %0.4f ns, clk_ring %0.1f ns", test_name, seed, core_period_ns,
             ring_period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "header_errors": test_header_errors();
      "two_ports": test_two_ports();
      "flush": test_flush();
      "reads": test_reads();
      "raw_stream": test_raw_stream();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "cross_ports": test_cross_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ring_expect_none("end of the run");
    finish_run();
  end

endmodule
