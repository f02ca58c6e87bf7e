// Merge reads and payload alignment

module ppk_merge_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic         q_end,
  input  logic [2:0]   q_seq,
  input  logic [11:0]  q_offset,
  input  logic [12:0]  q_length,

  output logic         entry_push,
  input  logic         entry_room,

  output logic         mrd_valid,
  output logic [1:0]   mrd_slot,
  output logic [7:0]   mrd_word,
  input  logic [127:0] mrd_data,
  output logic         merge_busy,
  output logic [2:0]   merge_seq,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_bytes,
  output logic         beat_last,
  output logic [31:0]  beat_crc,
  input  logic         beat_pop,

  output logic         idle
);

  localparam int BEAT_DEPTH = 8;

  typedef struct packed {
    logic [2:0]  seq;
    logic [11:0] offset;
    logic [12:0] length;
    logic [4:0]  low_sum;
    logic        crosses;
    logic [3:0]  first;
    logic        top;
    logic        below_top;
  } popped_t;

  typedef struct packed {
    logic [2:0]  seq;
    logic [12:0] length;
    logic [12:0] sum;
    logic        crosses;
    logic [3:0]  first;
    logic        top;
    logic [7:0]  word;
    logic [7:0]  share_word;
    logic        closes;
    logic        two_words;
    logic        three_words;
  } summed_t;

  typedef struct packed {
    logic       ends;
    logic       completes;
    logic [3:0] start_lane;
    logic [3:0] first_byte;
    logic [4:0] payload_bytes;
    logic [3:0] crc_here;
    logic [3:0] tail;
    logic       shared;
    logic [3:0] next_start;
    logic       next_closes;
    logic [4:0] next_bytes;
    logic [3:0] next_crc_start;
    logic [3:0] next_crc_here;
  } read_tag_t;

  // Popped entries
  popped_t [1:0] popped;
  popped_t       popped_in;
  logic [1:0]    popped_count;
  logic          popped_valid;

  // Summed entries
  summed_t [1:0] summed;
  summed_t       summed_in;
  logic [1:0]    summed_count;
  logic          summed_valid;
  logic [2:0]    summed_seq;
  logic [12:0]   summed_length;
  logic [12:0]   summed_sum;

  // Staged sector
  logic        staged_valid;
  logic [2:0]  staged_seq;
  logic [7:0]  staged_word;
  logic [3:0]  staged_first;
  logic [3:0]  staged_tail;
  logic [2:0]  staged_last_seq;
  logic [7:0]  staged_last_word;
  logic [2:0]  staged_early_seq;
  logic [7:0]  staged_early_word;
  logic [4:0]  staged_last_count;
  logic        staged_two_words;
  logic        staged_shares;
  logic        staged_closes;
  logic [2:0]  staged_share_seq;
  logic [7:0]  staged_share_word;
  logic [3:0]  staged_share_first;
  logic        staged_three_words;
  logic [3:0]  staged_share_lane;
  logic [3:0]  staged_share_crc_here;
  logic [3:0]  staged_share_crc_start;
  logic [4:0]  staged_share_bytes;

  // Current sector
  logic        current_valid;
  logic [2:0]  current_seq;
  logic [7:0]  current_word;
  logic [3:0]  current_first;
  logic [3:0]  current_lane;
  logic [3:0]  current_tail;
  logic [2:0]  current_last_seq;
  logic [7:0]  current_last_word;
  logic [2:0]  current_early_seq;
  logic [7:0]  current_early_word;
  logic [4:0]  current_last_count;
  logic        current_ends;
  logic        current_before_end;

  // Read pipeline
  logic         read_valid;
  logic [2:0]   read_seq;
  logic [7:0]   read_word;
  read_tag_t    read_tag;
  logic         memory_valid;
  read_tag_t    memory_tag;
  logic         window_valid;
  read_tag_t    window_tag;
  logic [3:0]   window_rotate;
  logic [15:0]  window_lanes;

  logic [3:0]  free;

  logic        pop;
  logic        popped_push;
  logic        popped_moves;
  logic        summed_moves;
  logic        summed_to_stage;
  logic        take_staged;
  logic        skip_stage;
  logic        issue;
  logic        shared;

  // Pop entries
  // Keep two popped entries so that q_ready comes from registers and the queue still drains one
  // entry a cycle.
  assign q_ready      = !rst && entry_room && (popped_count != 2'd2);
  assign pop          = q_valid && q_ready;
  assign popped_push  = pop && !q_end;
  assign entry_push   = pop;
  assign popped_valid = (popped_count != 2'd0);

  // Place the payload start
  // A header in the last 8 bytes of a codeword puts the payload in the next one.
  logic       pop_crosses;
  logic [3:0] pop_first;

  assign pop_crosses = &q_offset[11:3];
  assign pop_first   = pop_crosses ? {1'b0, q_offset[2:0]} + 4'd2 : {~q_offset[3], q_offset[2:0]};
  assign popped_in   = '{q_seq, q_offset, q_length,
                         {1'b0, q_offset[3:0]} + {1'b0, q_length[3:0]},
                         pop_crosses, pop_first,
                         (q_offset[11:3] == 9'h1FD) || (q_offset[11:3] == 9'h1FE),
                         (q_offset[11:3] == 9'h1FB) || (q_offset[11:3] == 9'h1FC)};

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_count <= '0;
    end else if (popped_moves) begin
      popped_count <= popped_count + 2'(popped_push) - 2'd1;
    end else begin
      popped_count <= popped_count + 2'(popped_push);
    end
  end

  always_ff @(posedge clk) begin
    if (popped_moves) begin
      popped[0] <= (popped_count == 2'd2) ? popped[1] : popped_in;
    end else if (popped_count == 2'd0) begin
      popped[0] <= popped_in;
    end
    if (popped_push && popped_count == 2'd1 && !popped_moves) begin
      popped[1] <= popped_in;
    end
  end

  popped_t    head;
  logic [7:0] offset_word_plus1;
  logic [7:0] offset_word_plus2;
  logic       closes;
  logic       two_words;
  logic       three_words;
  logic [5:0] two_word_limit;
  logic [5:0] three_word_limit;

  assign head              = popped[0];
  assign offset_word_plus1 = head.offset[11:4] + 8'd1;
  assign offset_word_plus2 = head.offset[11:4] + 8'd2;

  // Find records of one, two or three words
  // These flags stand in for address compares that would not fit in the cycle. Word 0 of a
  // codeword holds 14 record bytes.
  assign closes           = (head.length < 13'd13) && ({1'b0, head.length[3:0]} + {1'b0, head.first} <= 5'd12);
  assign two_word_limit   = 6'd28 - {2'b00, head.first} - {4'd0, head.top, 1'b0};
  assign three_word_limit = 6'd44 - {2'b00, head.first} - {4'd0, head.top, 1'b0} - {4'd0, head.below_top, 1'b0};
  assign two_words        = !closes && (head.length[12:6] == 7'd0) && (head.length[5:0] <= two_word_limit);
  assign three_words      = !closes && !two_words && (head.length[12:6] == 7'd0)
                         && (head.length[5:0] <= three_word_limit);

  // Sum offset and length
  assign popped_moves = popped_valid && (summed_count != 2'd2);
  assign summed_in    = '{head.seq, head.length,
                          {{1'b0, head.offset[11:4]} + head.length[12:4] + 9'(head.low_sum[4]),
                                head.low_sum[3:0]},
                          head.crosses, head.first, head.top,
                          head.crosses ? 8'd0 : (head.offset[3] ? offset_word_plus1 : head.offset[11:4]),
                          head.crosses ? 8'd1 : (head.offset[3] ? offset_word_plus2 : offset_word_plus1),
                          closes, two_words, three_words};

  always_ff @(posedge clk) begin
    if (rst) begin
      summed_count <= '0;
    end else if (summed_moves) begin
      summed_count <= summed_count + 2'(popped_moves) - 2'd1;
    end else begin
      summed_count <= summed_count + 2'(popped_moves);
    end
  end

  always_ff @(posedge clk) begin
    if (summed_moves) begin
      summed[0] <= (summed_count == 2'd2) ? summed[1] : summed_in;
    end else if (summed_count == 2'd0) begin
      summed[0] <= summed_in;
    end
    if (popped_moves && summed_count == 2'd1 && !summed_moves) begin
      summed[1] <= summed_in;
    end
  end

  assign summed_valid  = (summed_count != 2'd0);
  assign summed_seq    = summed[0].seq;
  assign summed_length = summed[0].length;
  assign summed_sum    = summed[0].sum;

  // Take the summed start
  logic [2:0] start_seq;
  logic [7:0] start_word;
  logic [3:0] start_first;
  logic       start_word_top;
  logic       closes_in_start;

  assign start_seq       = summed_seq + 3'(summed[0].crosses);
  assign start_word      = summed[0].word;
  assign start_first     = summed[0].first;
  assign start_word_top  = summed[0].top;
  assign closes_in_start = summed[0].closes;

  // Place the last CRC byte
  // Every codeword boundary crossed skips the two offset bytes of the next word 0.
  logic       cross_once;
  logic       cross_twice;
  logic       end_carry;
  logic [3:0] count_plain;
  logic [3:0] count_word0;
  logic [7:0] sum_word_plus1;
  logic [7:0] sum_word_minus1;
  logic       end_word_zero;
  logic [2:0] end_seq;
  logic [7:0] end_word;
  logic [7:0] sum_word_minus2;
  logic [7:0] before_word;
  logic [2:0] early_seq;
  logic [7:0] early_word;
  logic [4:0] end_count;

  assign cross_once  = (summed_sum >= 13'd4085);
  assign cross_twice = (summed_sum >= 13'd8179);

  always_comb begin
    if (cross_twice) begin
      end_carry   = (summed_sum[3:0] >= 4'd1);
      count_plain = summed_sum[3:0];
      count_word0 = summed_sum[3:0] + 4'd14;
    end else if (cross_once) begin
      end_carry   = (summed_sum[3:0] >= 4'd3);
      count_plain = summed_sum[3:0] + 4'd14;
      count_word0 = summed_sum[3:0] + 4'd12;
    end else begin
      end_carry   = (summed_sum[3:0] >= 4'd5);
      count_plain = summed_sum[3:0] + 4'd12;
      count_word0 = summed_sum[3:0] + 4'd10;
    end
  end

  assign sum_word_plus1  = summed_sum[11:4] + 8'd1;
  assign sum_word_minus1 = summed_sum[11:4] - 8'd1;
  assign sum_word_minus2 = summed_sum[11:4] - 8'd2;
  assign end_seq         = summed_seq + {1'b0, cross_twice, cross_once && !cross_twice};
  assign end_word        = end_carry ? sum_word_plus1 : summed_sum[11:4];
  assign before_word     = end_carry ? summed_sum[11:4] : sum_word_minus1;
  assign end_word_zero   = end_carry ? (summed_sum[11:4] == 8'd255) : (summed_sum[11:4] == 8'd0);
  assign early_word      = end_carry ? sum_word_minus1 : sum_word_minus2;
  assign early_seq       = end_seq - 3'(end_word_zero) - 3'(before_word == 8'd0);

  // Count record bytes in the last word
  always_comb begin
    if (closes_in_start) begin
      end_count = {1'b0, summed_length[3:0]} + 5'd4;
    end else if (end_word_zero) begin
      end_count = {1'b0, count_word0};
    end else begin
      end_count = (count_plain == 4'd0) ? 5'd16 : {1'b0, count_plain};
    end
  end

  // Prepare the start after a shared word
  logic [2:0] share_seq;
  logic [7:0] share_word;
  logic [4:0] share_sum;
  logic [3:0] share_crc_here;
  logic       shares_staged;
  logic       shares_current;

  assign share_sum  = {1'b0, summed_length[3:0]} + {1'b0, start_first};
  assign share_seq  = start_seq + 3'(start_word_top);
  assign share_word = summed[0].share_word;

  for (genvar index = 0; index < 4; index++) begin : g_share_crc
    assign share_crc_here[index] = (summed_length < 13'd16) && ({1'b0, share_sum} + 6'(index) < 6'd16);
  end

  // Compare with the sector that will be current before it
  assign shares_staged  = (start_seq == staged_last_seq) && (start_word == staged_last_word);
  assign shares_current = current_valid && (start_seq == current_last_seq) && (start_word == current_last_word);

  // Stage the next sector
  assign summed_to_stage = summed_valid && !skip_stage && (!staged_valid || take_staged);
  assign summed_moves    = summed_to_stage || skip_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (summed_to_stage) begin
      staged_valid <= 1'b1;
    end else if (take_staged) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (summed_to_stage) begin
      staged_seq             <= start_seq;
      staged_word            <= start_word;
      staged_first           <= start_first;
      staged_tail            <= summed_length[3:0];
      staged_last_seq        <= end_seq;
      staged_last_word       <= end_word;
      staged_early_seq       <= early_seq;
      staged_early_word      <= early_word;
      staged_last_count      <= end_count;
      staged_two_words       <= summed[0].two_words;
      staged_shares          <= take_staged ? shares_staged : shares_current;
      staged_closes          <= closes_in_start;
      staged_share_seq       <= share_seq;
      staged_share_word      <= share_word;
      staged_share_first     <= start_word_top ? 4'd2 : 4'd0;
      staged_three_words     <= summed[0].three_words;
      staged_share_lane      <= 4'd0 - start_first;
      staged_share_crc_here  <= share_crc_here;
      staged_share_crc_start <= share_sum[3:0];
      staged_share_bytes     <= summed_length[4:0];
    end
  end

  // Plan the next read
  logic       ends;
  logic       before_end;
  logic [4:0] word_bytes;
  logic [4:0] record_bytes;
  logic [2:0] crc_count;
  logic [4:0] payload_bytes;
  logic [3:0] crc_here;
  logic       payload_ends_here;
  logic       payload_done;
  logic       completes;
  logic [1:0] beats;

  assign ends       = current_ends;
  assign before_end = current_before_end;
  assign word_bytes = 5'd16 - {1'b0, current_first};

  always_comb begin
    if (ends) begin
      record_bytes = current_last_count;
      crc_count    = (current_last_count >= 5'd4) ? 3'd4 : current_last_count[2:0];
    end else if (before_end && current_last_count < 5'd4) begin
      record_bytes = word_bytes;
      crc_count    = 3'd4 - current_last_count[2:0];
    end else begin
      record_bytes = word_bytes;
      crc_count    = 3'd0;
    end
  end

  assign payload_bytes = record_bytes - {2'b00, crc_count};

  for (genvar index = 0; index < 4; index++) begin : g_crc_here
    assign crc_here[index] = ends ? (current_last_count + 5'(index) >= 5'd4)
                                  : (before_end && (current_last_count + 5'(index) <= 5'd3));
  end

  // Mark a completed full beat
  // The closing beat waits for the last CRC byte, so it never counts here.
  assign payload_ends_here = ends ? (current_last_count >= 5'd5) : (before_end && current_last_count <= 5'd4);
  assign payload_done      = ends && (current_last_count <= 5'd4);
  assign completes         = (current_lane >= current_first) && !payload_done
                          && (!payload_ends_here || ((current_tail != 4'd0) && (current_tail <= current_lane)));

  // Share the last word
  assign shared = staged_valid && staged_shares;
  assign beats  = 2'(completes) + 2'(ends) + 2'(ends && shared && staged_closes);

  // Check credits
  // Issue on two free entries for a last word and one for any other word. The count itself takes
  // the exact beats, so the margin only costs a stall when the FIFO is nearly full.
  assign issue = current_valid && ((free[3:1] != 3'd0) || (free[0] && !ends));

  assign take_staged = staged_valid && (!current_valid || (issue && ends));

  // Skip the staged sector
  // A sector that closes inside the shared word is done with that read, so the summed entry
  // becomes current at once.
  assign skip_stage = summed_valid && current_valid && take_staged && shared && staged_closes;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (take_staged) begin
      current_valid <= !(current_valid && shared && staged_closes) || skip_stage;
    end else if (issue && ends) begin
      current_valid <= 1'b0;
    end
  end

  logic       next_in_slot;
  logic [2:0] next_seq;
  logic [7:0] next_word;

  assign next_in_slot = (current_word != 8'd255);
  assign next_seq     = current_seq + 3'(!next_in_slot);
  assign next_word    = current_word + 8'd1;

  always_ff @(posedge clk) begin
    if (issue && !ends) begin
      current_seq        <= next_seq;
      current_word       <= next_word;
      current_first      <= next_in_slot ? 4'd0 : 4'd2;
      current_lane       <= current_lane - current_first;
      current_ends       <= before_end;
      current_before_end <= (current_seq == current_early_seq) && (current_word == current_early_word);
    end else if (skip_stage) begin
      current_seq         <= start_seq;
      current_word        <= start_word;
      current_first       <= start_first;
      current_lane        <= 4'd0;
      current_tail        <= summed_length[3:0];
      current_last_seq    <= end_seq;
      current_last_word   <= end_word;
      current_early_seq   <= early_seq;
      current_early_word  <= early_word;
      current_last_count  <= end_count;
      current_ends        <= closes_in_start;
      current_before_end  <= summed[0].two_words;
    end else if (take_staged) begin
      if (current_valid && shared) begin
        current_seq        <= staged_share_seq;
        current_word       <= staged_share_word;
        current_first      <= staged_share_first;
        current_lane       <= staged_share_lane;
        current_ends       <= staged_two_words;
        current_before_end <= staged_three_words;
      end else begin
        current_seq        <= staged_seq;
        current_word       <= staged_word;
        current_first      <= staged_first;
        current_lane       <= 4'd0;
        current_ends       <= staged_closes;
        current_before_end <= staged_two_words;
      end
      current_tail        <= staged_tail;
      current_last_seq    <= staged_last_seq;
      current_last_word   <= staged_last_word;
      current_early_seq   <= staged_early_seq;
      current_early_word  <= staged_early_word;
      current_last_count  <= staged_last_count;
    end
  end

  // Issue the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  logic read_clk;

  ppk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_seq                <= current_seq;
    read_word               <= current_word;
    read_tag.ends           <= ends;
    read_tag.completes      <= completes;
    read_tag.start_lane     <= current_lane;
    read_tag.first_byte     <= current_first;
    read_tag.payload_bytes  <= payload_bytes;
    read_tag.crc_here       <= crc_here;
    read_tag.tail           <= current_tail;
    read_tag.shared         <= ends && shared;
    read_tag.next_start     <= staged_first;
    read_tag.next_closes    <= staged_closes;
    read_tag.next_bytes     <= staged_share_bytes;
    read_tag.next_crc_start <= staged_share_crc_start;
    read_tag.next_crc_here  <= staged_share_crc_here;
  end

  assign mrd_valid = read_valid && !rst;
  assign mrd_slot  = read_seq[1:0];
  assign mrd_word  = read_word;

  // Carry the tag past the memory to the lane's read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      memory_valid <= read_valid;
      window_valid <= memory_valid;
    end
  end

  logic memory_clk;
  logic window_clk;

  ppk_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  ppk_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (memory_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_tag <= read_tag;
  end

  // Align the word straight from the lane's bank and local read data registers. The window's
  // tag is registered beside them, so the word has no register of its own in the merge.
  always_ff @(posedge window_clk) begin
    window_tag    <= memory_tag;
    window_rotate <= memory_tag.start_lane - memory_tag.first_byte;
    for (int lane = 0; lane < 16; lane++) begin
      window_lanes[lane] <= ({1'b0, 4'(lane) - memory_tag.start_lane} < memory_tag.payload_bytes);
    end
  end

  // Align and buffer beats
  logic         write0;
  logic [127:0] write0_data;
  logic [4:0]   write0_bytes;
  logic         write0_last;
  logic [31:0]  write0_crc;
  logic         write1;
  logic [127:0] write1_data;
  logic [4:0]   write1_bytes;
  logic         write1_last;
  logic [31:0]  write1_crc;
  logic         beat_empty;

  ppk_deliver_window u_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid          (window_valid),
    .word           (mrd_data),
    .ends           (window_tag.ends),
    .completes      (window_tag.completes),
    .start_lane     (window_tag.start_lane),
    .rotate         (window_rotate),
    .payload_lanes  (window_lanes),
    .crc_here       (window_tag.crc_here),
    .tail           (window_tag.tail),
    .shared         (window_tag.shared),
    .next_start     (window_tag.next_start),
    .next_closes    (window_tag.next_closes),
    .next_bytes     (window_tag.next_bytes),
    .next_crc_start (window_tag.next_crc_start),
    .next_crc_here  (window_tag.next_crc_here),
    .write0         (write0),
    .write0_data    (write0_data),
    .write0_bytes   (write0_bytes),
    .write0_last    (write0_last),
    .write0_crc     (write0_crc),
    .write1         (write1),
    .write1_data    (write1_data),
    .write1_bytes   (write1_bytes),
    .write1_last    (write1_last),
    .write1_crc     (write1_crc)
  );

  ppk_deliver_beat_fifo #(
    .DEPTH (BEAT_DEPTH)
  ) u_beats (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write0       (write0),
    .write0_data  (write0_data),
    .write0_bytes (write0_bytes),
    .write0_last  (write0_last),
    .write0_crc   (write0_crc),
    .write1       (write1),
    .write1_data  (write1_data),
    .write1_bytes (write1_bytes),
    .write1_last  (write1_last),
    .write1_crc   (write1_crc),
    .head_valid   (beat_valid),
    .head_data    (beat_data),
    .head_bytes   (beat_bytes),
    .head_last    (beat_last),
    .head_crc     (beat_crc),
    .pop          (beat_pop),
    .empty        (beat_empty)
  );

  // Count free beat entries
  logic [3:0] free_issued;

  assign free_issued = free - {2'b00, beats};

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 4'(BEAT_DEPTH);
    end else if (issue) begin
      free <= beat_pop ? free_issued + 4'd1 : free_issued;
    end else if (beat_pop) begin
      free <= free + 4'd1;
    end
  end

  // Mark the oldest slot still needed
  // An END at the queue head also holds the slot after its read, because a SECTOR queued behind
  // it has no other mark.
  assign merge_busy = read_valid || current_valid || staged_valid || summed_valid || popped_valid
                   || (q_valid && q_end);

  always_comb begin
    if (read_valid) begin
      merge_seq = read_seq;
    end else if (current_valid) begin
      merge_seq = current_seq;
    end else if (staged_valid) begin
      merge_seq = staged_seq;
    end else if (summed_valid) begin
      merge_seq = summed_seq;
    end else if (popped_valid) begin
      merge_seq = popped[0].seq;
    end else begin
      merge_seq = q_seq;
    end
  end

  assign idle = !read_valid && !current_valid && !staged_valid && !summed_valid && !popped_valid
             && !memory_valid && !window_valid && beat_empty;

endmodule
