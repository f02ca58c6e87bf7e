// Pack ingress and record chunker

module ppk_pack_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bf_pk_valid,
  output logic         bf_pk_ready,
  input  logic [127:0] bf_pk_data,
  input  logic         bf_pk_first,
  input  logic [63:0]  bf_pk_desc,
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [223:0] chunk_data,
  output logic [4:0]   chunk_bytes,
  output logic         chunk_header,
  output logic [3:0]   chunk_header_byte,
  output logic         chunk_flush,
  output logic         sector_packed,
  output logic         desc_error,
  output logic         idle
);

  typedef struct packed {
    logic [127:0] data;
    logic [63:0]  tail;
    logic [4:0]   bytes;
    logic [3:0]   tail_bytes;
    logic         header;
    logic         flush;
    logic         last;
    logic [4:0]   last_bytes;
  } chunk_t;

  typedef struct packed {
    logic [223:0] data;
    logic [4:0]   bytes;
    logic         header;
    logic [3:0]   header_byte;
    logic         flush;
  } output_chunk_t;

  logic         ready_q;
  logic         take;
  logic         main_valid;
  logic         main_first;
  logic [127:0] main_data;
  logic [62:0]  main_desc;
  logic         skid_valid;
  logic         skid_first;
  logic [127:0] skid_data;
  logic [62:0]  skid_desc;
  logic         main_load;
  logic         main_fill;
  logic         skid_fill;
  logic         main_clk;
  logic         skid_clk;

  logic         advance;
  logic         pop;
  logic         open_q;
  logic         bad_q;
  logic [9:0]   remaining_q;
  logic [4:0]   last_bytes_q;
  logic [63:0]  carry_q;
  logic         tail_q;
  logic [3:0]   tail_bytes_q;

  logic [12:0]  desc_length;
  logic         desc_raw;
  logic         desc_flush;
  logic         start;
  logic         length_bad;
  logic [9:0]   desc_beats;
  logic         last_beat;
  logic [4:0]   sector_bytes;
  logic         good_beat;
  logic         flush_beat;
  logic         bad_start;
  logic         stray;
  logic [12:0]  header_length;
  logic         header_raw;
  logic [31:0]  header_lba;
  logic [55:0]  header_fields;
  logic [7:0]   header_crc;

  chunk_t       next_chunk;
  logic         next_valid;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         stage3_valid;
  logic         stage4_valid;
  chunk_t       stage1;
  chunk_t       stage2;
  chunk_t       stage3;
  output_chunk_t stage4;
  output_chunk_t merged;
  logic         stage1_clk;
  logic         stage2_clk;
  logic         stage3_clk;
  logic         stage4_clk;
  logic [31:0]  record_crc;
  logic [31:0]  held_crc;
  logic [127:0] main_merged;
  logic [95:0]  tail_merged;
  logic [223:0] main_shifted;

  // Register the beat next to the pins, with a skid behind the registered ready
  assign bf_pk_ready = ready_q;
  assign take        = bf_pk_valid && ready_q;
  assign main_load   = !main_valid || pop;
  assign main_fill   = main_load && (skid_valid || take);
  assign skid_fill   = take && !main_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || take;
      end
      skid_valid <= skid_fill || (skid_valid && !main_load);
      ready_q    <= !(skid_fill || (skid_valid && !main_load));
    end
  end

  ppk_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_fill),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_first <= skid_first;
      main_data  <= skid_data;
      main_desc  <= skid_desc;
    end else begin
      main_first <= bf_pk_first;
      main_data  <= bf_pk_data;
      main_desc  <= bf_pk_desc[62:0];
    end
  end

  ppk_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_first <= bf_pk_first;
    skid_data  <= bf_pk_data;
    skid_desc  <= bf_pk_desc[62:0];
  end

  // Decode the beat at the head
  assign advance = !stage4_valid || chunk_ready;
  assign pop     = advance && main_valid;

  assign desc_length = main_desc[60:48];
  assign desc_raw    = main_desc[61];
  assign desc_flush  = main_desc[62];
  assign start       = !open_q && main_first;
  assign stray       = !open_q && !main_first;
  assign length_bad  = (desc_length == 13'd0) || (desc_length > 13'd4096)
                       || (desc_raw && (desc_length != 13'd4096));
  assign desc_beats  = 10'(({1'b0, desc_length} + 14'd15) >> 4);

  assign flush_beat = start && desc_flush;
  assign bad_start  = start && !desc_flush && length_bad;
  assign good_beat  = (start && !desc_flush && !length_bad) || (open_q && !bad_q);
  assign last_beat  = start ? (desc_length <= 13'd16) : (remaining_q == 10'd1);

  // Count the valid bytes of the last beat (1 to 16)
  assign sector_bytes = start ? {desc_length[3:0] == 4'd0, desc_length[3:0]} : last_bytes_q;

  // Build the header, or the pad header for a flush
  assign header_length = desc_flush ? 13'd0 : desc_length;
  assign header_raw    = desc_flush || desc_raw;
  assign header_lba    = desc_flush ? 32'd0 : main_desc[31:0];
  assign header_fields = {8'h00, header_lba, header_raw, 2'b00, header_length[12:8], header_length[7:0]};

  ppk_crc8 u_header_crc (
    .data (header_fields),
    .crc  (header_crc)
  );

  // Shift the payload by eight bytes behind the header. A last beat with five
  // or more valid bytes leaves a tail of up to 12 bytes, which rides ahead of
  // the next beat's chunk so that no cycle is lost per sector.
  always_comb begin
    next_chunk            = '0;
    next_chunk.data       = {main_data[63:0], carry_q};
    next_chunk.tail       = carry_q;
    next_chunk.tail_bytes = tail_q ? tail_bytes_q : 4'd0;
    next_chunk.last_bytes = sector_bytes;
    next_valid            = tail_q;
    if (main_valid) begin
      if (start) begin
        next_chunk.data[63:0] = {header_crc, header_fields};
      end
      if (flush_beat) begin
        next_valid        = 1'b1;
        next_chunk.bytes  = 5'd8;
        next_chunk.header = 1'b1;
        next_chunk.flush  = 1'b1;
      end else if (good_beat) begin
        next_valid        = 1'b1;
        next_chunk.bytes  = 5'd16;
        next_chunk.header = start;
        if (last_beat) begin
          next_chunk.last = 1'b1;
          if (sector_bytes <= 5'd4) begin
            next_chunk.bytes = sector_bytes + 5'd12;
          end
        end
      end
    end
  end

  // Track the open transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q      <= 1'b0;
      bad_q       <= 1'b0;
      remaining_q <= 10'd0;
      tail_q      <= 1'b0;
    end else if (advance) begin
      if (main_valid) begin
        if (start && !desc_flush) begin
          open_q      <= !last_beat;
          bad_q       <= length_bad;
          remaining_q <= desc_beats - 10'd1;
        end else if (open_q) begin
          open_q      <= !last_beat;
          remaining_q <= remaining_q - 10'd1;
        end
      end
      tail_q <= main_valid && good_beat && last_beat && (sector_bytes >= 5'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && good_beat) begin
      carry_q      <= main_data[127:64];
      last_bytes_q <= sector_bytes;
      tail_bytes_q <= 4'(sector_bytes - 5'd4);
    end
  end

  // Compute the record CRC
  ppk_pack_crc u_crc (
    .clk        (clk),
    .scan_en    (scan_en),
    .advance    (advance),
    .beat_valid (main_valid && good_beat),
    .beat_first (start),
    .beat_last  (last_beat),
    .beat_lba   (main_desc[47:0]),
    .beat_bytes (sector_bytes),
    .beat_data  (main_data),
    .crc        (record_crc)
  );

  // Delay the chunks until their CRC is ready
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= next_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  ppk_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance && next_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  ppk_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  ppk_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  ppk_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance && stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= next_chunk;
  end

  always_ff @(posedge stage2_clk) begin
    stage2 <= stage1;
  end

  always_ff @(posedge stage3_clk) begin
    stage3 <= stage2;
  end

  always_ff @(posedge stage4_clk) begin
    stage4 <= merged;
  end

  // Keep the CRC for the tail, which trails its last beat by one chunk
  always_ff @(posedge clk) begin
    if (advance && stage3_valid && stage3.last) begin
      held_crc <= record_crc;
    end
  end

  // Put the CRC bytes behind the payload of the last beat and of the tail
  always_comb begin
    logic [6:0] place;
    main_merged = stage3.data;
    for (int index = 0; index < 16; index++) begin
      place = 7'(index) - 7'(stage3.last_bytes) - 7'd8;
      if (stage3.last && (place < 7'd4)) begin
        main_merged[8*index +: 8] = record_crc[8*place[1:0] +: 8];
      end
    end
    tail_merged = {32'd0, stage3.tail};
    for (int index = 0; index < 12; index++) begin
      place = 7'(index + 4) - 7'(stage3.tail_bytes);
      if (place < 7'd4) begin
        tail_merged[8*index +: 8] = held_crc[8*place[1:0] +: 8];
      end
    end
  end

  // Join the tail and the main chunk
  assign main_shifted = {96'd0, main_merged} << {stage3.tail_bytes, 3'b000};

  always_comb begin
    logic [223:0] data;
    data               = main_shifted;
    merged.bytes       = 5'(stage3.tail_bytes) + stage3.bytes;
    merged.header      = stage3.header;
    merged.header_byte = stage3.tail_bytes;
    merged.flush       = stage3.flush;
    for (int index = 0; index < 12; index++) begin
      if (4'(index) < stage3.tail_bytes) begin
        data[8*index +: 8] = tail_merged[8*index +: 8];
      end
    end
    merged.data        = data;
  end

  // Offer the chunks to the aligner
  assign chunk_valid       = stage4_valid;
  assign chunk_data        = stage4.data;
  assign chunk_bytes       = stage4.bytes;
  assign chunk_header      = stage4.header;
  assign chunk_header_byte = stage4.header_byte;
  assign chunk_flush       = stage4.flush;

  // Pulse the counters. A chunk can end two records, so a sector counts when
  // its last beat is taken, which is never more than once a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_packed <= 1'b0;
      desc_error    <= 1'b0;
    end else begin
      sector_packed <= pop && good_beat && last_beat;
      desc_error    <= pop && (stray || bad_start);
    end
  end

  assign idle = !main_valid && !skid_valid && !open_q && !tail_q
                && !stage1_valid && !stage2_valid && !stage3_valid && !stage4_valid;

endmodule
