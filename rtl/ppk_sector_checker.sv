// Sector pairing, CRC check and response port

module ppk_sector_checker (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             entry_valid,
  input  logic             entry_end,
  input  logic [31:0]      entry_lba,
  input  logic             entry_raw,
  input  logic [1:0]       entry_port,
  input  logic [3:0]       entry_tag,
  input  logic [7:0]       entry_index,
  input  logic             entry_next_valid,
  input  logic [1:0]       entry_next_port,
  input  logic [3:0]       entry_next_tag,
  input  logic [7:0]       entry_next_index,
  output logic             entry_pop,

  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  input  logic [4:0]       beat_bytes,
  input  logic             beat_last,
  input  logic [31:0]      beat_crc,
  output logic             beat_pop,

  input  logic [3:0]       request_valid,
  input  logic [3:0][47:0] request_lba,
  input  logic [3:0][3:0]  request_tag,
  input  logic [3:0][7:0]  request_index,
  input  logic [3:0]       request_last,
  input  logic [3:0]       request_second_valid,
  input  logic [3:0][3:0]  request_second_tag,
  input  logic [3:0][7:0]  request_second_index,
  input  logic [3:0]       request_second_last,
  output logic [3:0]       request_pop,

  output logic             bf_up_valid,
  input  logic             bf_up_ready,
  output logic [127:0]     bf_up_data,
  output logic             bf_up_first,
  output logic             bf_up_last,
  output logic [4:0]       bf_up_bytes,
  output logic [47:0]      bf_up_lba,
  output logic [1:0]       bf_up_port,
  output logic [3:0]       bf_up_tag,
  output logic             bf_up_raw,
  output logic [1:0]       bf_up_status,

  output logic             sector_delivered,
  output logic             crc_error,
  output logic             lba_error,
  output logic             not_found,
  output logic             unrequested,
  output logic             idle
);

  localparam logic [1:0] MODE_HEAD   = 2'd0;
  localparam logic [1:0] MODE_STREAM = 2'd1;
  localparam logic [1:0] MODE_DROP   = 2'd2;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_CRC_ERROR = 2'd1;
  localparam logic [1:0] STATUS_LBA_ERROR = 2'd2;
  localparam logic [1:0] STATUS_NOT_FOUND = 2'd3;

  typedef struct packed {
    logic         missing;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic [127:0] data;
    logic [31:0]  record_crc;
    logic [47:0]  lba;
    logic [1:0]   port;
    logic [3:0]   tag;
    logic         raw;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic [47:0]  lba;
    logic [1:0]   port;
    logic [3:0]   tag;
    logic         raw;
    logic [1:0]   status;
  } response_t;

  logic            advance;
  logic [1:0]      mode;
  logic            stream_first;
  logic [47:0]     response_lba;
  logic [3:0]      done_valid;
  logic [3:0][3:0] done_tag;

  logic            stage1_valid;
  beat_t           stage1;
  logic [31:0]     stage1_header_lba;
  logic            stage2_valid;
  beat_t           stage2;
  logic [31:0]     stage2_crc;
  logic            stage2_lba_match;
  logic            stage3_valid;
  beat_t           stage3;
  logic [31:0]     stage3_crc;
  logic            stage3_lba_match;
  logic            stage4_valid;
  beat_t           stage4;
  logic [31:0]     stage4_crc;
  logic            stage4_lba_match;
  logic [31:0]     running_crc;

  logic            port_valid;
  response_t       port_response;
  logic            skid_valid;
  response_t       skid_response;

  // Stall while the skid register is full
  assign advance = !skid_valid;

  // Match entry and request
  // The compare is done a cycle ahead to keep the index compare out of the pairing decision.
  typedef struct packed {
    logic valid;
    logic same_tag;
    logic lower;
    logic equal;
    logic last;
  } match_t;

  function automatic match_t match(input logic request_valid_in, input logic [3:0] request_tag_in,
                                   input logic [7:0] request_index_in, input logic request_last_in,
                                   input logic [3:0] tag_in, input logic [7:0] index_in);
    match_t result;
    result.valid    = request_valid_in;
    result.same_tag = (request_tag_in == tag_in);
    result.lower    = (request_index_in < index_in);
    result.equal    = (request_index_in == index_in);
    result.last     = request_last_in;
    return result;
  endfunction

  match_t      head_match;
  match_t      match_same;
  match_t      match_after_request;
  match_t      match_after_entry;
  match_t      match_after_both;
  match_t      match_next;
  logic [47:0] request_lba_here;
  logic        done_hit;
  logic        deciding;
  logic        end_finish;
  logic        end_missing;
  logic        sector_missing;
  logic        sector_pair;
  logic        sector_drop;
  logic        missing;
  logic        streaming;
  logic        dropping;
  logic        pass;
  logic        sector_done;

  // Prepare every next match
  assign match_same          = match(request_valid[entry_port], request_tag[entry_port],
                                     request_index[entry_port], request_last[entry_port],
                                     entry_tag, entry_index);
  assign match_after_request = match(request_second_valid[entry_port], request_second_tag[entry_port],
                                     request_second_index[entry_port], request_second_last[entry_port],
                                     entry_tag, entry_index);
  assign match_after_entry   = match(request_valid[entry_next_port], request_tag[entry_next_port],
                                     request_index[entry_next_port], request_last[entry_next_port],
                                     entry_next_tag, entry_next_index);
  assign match_after_both    = match(request_second_valid[entry_next_port], request_second_tag[entry_next_port],
                                     request_second_index[entry_next_port], request_second_last[entry_next_port],
                                     entry_next_tag, entry_next_index);

  // Select the next match
  // A head that arrives by a push or a write into an empty queue is matched one cycle later.
  always_comb begin
    if (entry_pop) begin
      match_next = request_pop[entry_next_port] ? match_after_both : match_after_entry;
      if (!entry_next_valid) begin
        match_next.valid = 1'b0;
      end
    end else if (entry_valid) begin
      match_next = request_pop[entry_port] ? match_after_request : match_same;
    end else begin
      match_next       = match_same;
      match_next.valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_match <= '0;
    end else begin
      head_match <= match_next;
    end
  end

  assign request_lba_here = request_lba[entry_port];
  assign done_hit         = done_valid[entry_port] && (done_tag[entry_port] == entry_tag);

  assign deciding       = advance && entry_valid && (mode == MODE_HEAD);
  assign end_finish     = deciding && entry_end
                       && (done_hit || (head_match.valid && (!head_match.same_tag || head_match.last)));
  assign end_missing    = deciding && entry_end && !done_hit && head_match.valid && head_match.same_tag;
  assign sector_missing = deciding && !entry_end && !done_hit && head_match.valid
                       && head_match.same_tag && head_match.lower;
  assign sector_pair    = deciding && !entry_end && !done_hit && head_match.valid
                       && head_match.same_tag && head_match.equal;
  assign sector_drop    = deciding && !entry_end
                       && (done_hit || (head_match.valid && !(head_match.same_tag && (head_match.lower || head_match.equal))));
  assign missing        = end_missing || sector_missing;

  // Pass or drop beats
  assign streaming   = sector_pair || (mode == MODE_STREAM);
  assign dropping    = sector_drop || (mode == MODE_DROP);
  assign beat_pop    = advance && beat_valid && (streaming || dropping);
  assign pass        = beat_pop && streaming;
  assign sector_done = beat_pop && beat_last;
  assign entry_pop   = end_finish || sector_done;

  for (genvar port = 0; port < 4; port++) begin : g_request_pop
    assign request_pop[port] = (missing || sector_pair) && (entry_port == 2'(port));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_HEAD;
    end else if (sector_done) begin
      mode <= MODE_HEAD;
    end else if (sector_pair) begin
      mode <= MODE_STREAM;
    end else if (sector_drop) begin
      mode <= MODE_DROP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_first <= 1'b0;
    end else if (sector_pair) begin
      stream_first <= !pass;
    end else if (pass) begin
      stream_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sector_pair) begin
      response_lba <= request_lba_here;
    end
  end

  // Remember a consumed last request
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= '0;
    end else if (end_finish) begin
      done_valid[entry_port] <= 1'b0;
    end else if ((sector_missing || sector_pair) && head_match.last) begin
      done_valid[entry_port] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((sector_missing || sector_pair) && head_match.last) begin
      done_tag[entry_port] <= entry_tag;
    end
  end

  // Load a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= pass || missing;
    end
  end

  // Gate stage 1 while an entry is at the head
  // Pass and missing come too late in the cycle for a gate enable. Both need an entry at the
  // head, so the gate opens on that and stage1_valid marks the loads that count.
  logic stage1_clk;

  ppk_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance && entry_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1.missing    <= missing;
    stage1.first      <= missing || sector_pair || stream_first;
    stage1.last       <= missing || beat_last;
    stage1.bytes      <= missing ? 5'd0 : beat_bytes;
    stage1.data       <= beat_data;
    stage1.record_crc <= beat_crc;
    stage1.lba        <= (missing || sector_pair) ? request_lba_here : response_lba;
    stage1.port       <= entry_port;
    stage1.tag        <= entry_tag;
    stage1.raw        <= !missing && entry_raw;
    stage1_header_lba <= entry_lba;
  end

  // Fold 16 or 8 bytes
  logic [31:0] seed;
  logic [31:0] crc_start;
  logic [31:0] crc_beat;
  logic [31:0] crc_half;

  ppk_crc32c_seed u_seed (
    .lba     (stage1.lba),
    .crc_out (seed)
  );

  assign crc_start = stage1.first ? seed : running_crc;

  ppk_crc32c_bytes #(
    .BYTES (16)
  ) u_crc_beat (
    .crc_in  (crc_start),
    .data    (stage1.data),
    .crc_out (crc_beat)
  );

  ppk_crc32c_bytes #(
    .BYTES (8)
  ) u_crc_half (
    .crc_in  (crc_start),
    .data    (stage1.data[63:0]),
    .crc_out (crc_half)
  );

  always_ff @(posedge clk) begin
    if (advance && stage1_valid && !stage1.missing && !stage1.last) begin
      running_crc <= crc_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  logic stage2_clk;

  ppk_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2.missing    <= stage1.missing;
    stage2.first      <= stage1.first;
    stage2.last       <= stage1.last;
    stage2.bytes      <= stage1.bytes;
    stage2.data       <= stage1.data;
    stage2.record_crc <= stage1.record_crc;
    stage2.lba        <= stage1.lba;
    stage2.port       <= stage1.port;
    stage2.tag        <= stage1.tag;
    stage2.raw        <= stage1.raw;
    stage2_lba_match  <= (stage1_header_lba == stage1.lba[31:0]);
    if (stage1.bytes[4]) begin
      stage2_crc <= crc_beat;
    end else if (stage1.bytes[3]) begin
      stage2_crc <= crc_half;
    end else begin
      stage2_crc <= crc_start;
    end
  end

  // Fold 4 bytes
  logic [31:0] fold4_data;
  logic [31:0] crc_fold4;

  assign fold4_data = stage2.bytes[3] ? stage2.data[95:64] : stage2.data[31:0];

  ppk_crc32c_bytes #(
    .BYTES (4)
  ) u_crc_fold4 (
    .crc_in  (stage2_crc),
    .data    (fold4_data),
    .crc_out (crc_fold4)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  logic stage3_clk;

  ppk_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3.missing    <= stage2.missing;
    stage3.first      <= stage2.first;
    stage3.last       <= stage2.last;
    stage3.bytes      <= stage2.bytes;
    stage3.data       <= stage2.data;
    stage3.record_crc <= stage2.record_crc;
    stage3.lba        <= stage2.lba;
    stage3.port       <= stage2.port;
    stage3.tag        <= stage2.tag;
    stage3.raw        <= stage2.raw;
    stage3_lba_match  <= stage2_lba_match;
    stage3_crc        <= stage2.bytes[2] ? crc_fold4 : stage2_crc;
  end

  // Fold 2 bytes, then 1
  logic [3:0]  fold2_offset;
  logic [3:0]  fold1_offset;
  logic [15:0] fold2_data;
  logic [7:0]  fold1_data;
  logic [31:0] crc_fold2;
  logic [31:0] crc_after2;
  logic [31:0] crc_fold1;

  logic [127:0] stage3_data;

  assign stage3_data  = stage3.data;
  assign fold2_offset = {stage3.bytes[3:2], 2'b00};
  assign fold1_offset = {stage3.bytes[3:1], 1'b0};
  assign fold2_data   = stage3_data[8*fold2_offset +: 16];
  assign fold1_data   = stage3_data[8*fold1_offset +: 8];

  ppk_crc32c_bytes #(
    .BYTES (2)
  ) u_crc_fold2 (
    .crc_in  (stage3_crc),
    .data    (fold2_data),
    .crc_out (crc_fold2)
  );

  assign crc_after2 = stage3.bytes[1] ? crc_fold2 : stage3_crc;

  ppk_crc32c_bytes #(
    .BYTES (1)
  ) u_crc_fold1 (
    .crc_in  (crc_after2),
    .data    (fold1_data),
    .crc_out (crc_fold1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage4_valid <= stage3_valid;
    end
  end

  logic stage4_clk;

  ppk_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance && stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4.missing    <= stage3.missing;
    stage4.first      <= stage3.first;
    stage4.last       <= stage3.last;
    stage4.bytes      <= stage3.bytes;
    stage4.data       <= stage3.data;
    stage4.record_crc <= stage3.record_crc;
    stage4.lba        <= stage3.lba;
    stage4.port       <= stage3.port;
    stage4.tag        <= stage3.tag;
    stage4.raw        <= stage3.raw;
    stage4_lba_match  <= stage3_lba_match;
    stage4_crc        <= stage3.bytes[0] ? crc_fold1 : crc_after2;
  end

  // Set the status
  logic        crc_match;
  logic        move;
  logic        port_free;
  response_t   stage4_response;

  assign crc_match = (~stage4_crc == stage4.record_crc);

  always_comb begin
    stage4_response.data  = stage4.data;
    stage4_response.first = stage4.first;
    stage4_response.last  = stage4.last;
    stage4_response.bytes = stage4.bytes;
    stage4_response.lba   = stage4.lba;
    stage4_response.port  = stage4.port;
    stage4_response.tag   = stage4.tag;
    stage4_response.raw   = stage4.raw;
    if (stage4.missing) begin
      stage4_response.status = STATUS_NOT_FOUND;
    end else if (!stage4.last) begin
      stage4_response.status = STATUS_OK;
    end else if (!stage4_lba_match) begin
      stage4_response.status = STATUS_LBA_ERROR;
    end else if (!crc_match) begin
      stage4_response.status = STATUS_CRC_ERROR;
    end else begin
      stage4_response.status = STATUS_OK;
    end
  end

  // Drive the port
  assign move      = advance && stage4_valid;
  assign port_free = !port_valid || bf_up_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || move;
      end
      if (skid_valid && port_free) begin
        skid_valid <= 1'b0;
      end else if (move && !port_free) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_response.first  <= 1'b0;
      port_response.last   <= 1'b0;
      port_response.bytes  <= '0;
      port_response.lba    <= '0;
      port_response.port   <= '0;
      port_response.tag    <= '0;
      port_response.raw    <= 1'b0;
      port_response.status <= '0;
    end else if (port_free && (skid_valid || move)) begin
      port_response <= skid_valid ? skid_response : stage4_response;
    end
    if (move && !port_free) begin
      skid_response <= stage4_response;
    end
  end

  assign bf_up_valid  = port_valid && !rst;
  assign bf_up_data   = port_response.data;
  assign bf_up_first  = port_response.first;
  assign bf_up_last   = port_response.last;
  assign bf_up_bytes  = port_response.bytes;
  assign bf_up_lba    = port_response.lba;
  assign bf_up_port   = port_response.port;
  assign bf_up_tag    = port_response.tag;
  assign bf_up_raw    = port_response.raw;
  assign bf_up_status = port_response.status;

  // Pulse the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_delivered <= 1'b0;
      crc_error        <= 1'b0;
      lba_error        <= 1'b0;
      not_found        <= 1'b0;
      unrequested      <= 1'b0;
    end else begin
      sector_delivered <= move && stage4.last && !stage4.missing;
      crc_error        <= move && stage4.last && (stage4_response.status == STATUS_CRC_ERROR);
      lba_error        <= move && stage4.last && (stage4_response.status == STATUS_LBA_ERROR);
      not_found        <= move && stage4.missing;
      unrequested      <= sector_drop;
    end
  end

  assign idle = !entry_valid && (mode == MODE_HEAD) && !stage1_valid && !stage2_valid
             && !stage3_valid && !stage4_valid && !port_valid && !skid_valid;

endmodule
