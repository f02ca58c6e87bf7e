// Header walker

module ppk_header_walker (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       fill_seq,
  input  logic [3:0][15:0] meta_offset,
  input  logic [3:0]       meta_sor,
  input  logic [3:0]       meta_eor,
  input  logic [3:0][1:0]  meta_port,
  input  logic [3:0][3:0]  meta_tag,
  input  logic [3:0][7:0]  meta_index,
  output logic [3:0]       walk_target,
  output logic [1:0]       walk_slot,
  output logic [7:0]       walk_word,
  output logic             walk_chain,
  output logic [3:0][7:0]  walk_chain_word,
  input  logic             walk_grant,
  input  logic [127:0]     walk_data,
  input  logic             queue_full,
  output logic             push_valid,
  output logic [75:0]      push_entry,
  output logic [2:0]       walk_mark,
  output logic             header_error,
  output logic             walk_idle
);

  function automatic logic slot_filled(input logic [2:0] fill, input logic [2:0] seq);
    logic [2:0] distance;
    distance = fill - seq;
    return (distance != 3'd0) && (distance <= 3'd4);
  endfunction

  function automatic logic [3:0] slot_line(input logic [2:0] seq);
    return 4'b0001 << seq[1:0];
  endfunction

  // Position and read state
  logic        running;
  logic        second_word;
  logic        data_valid;
  logic        data_pending;
  logic        advancing;
  logic [2:0]  position_seq;
  logic [11:0] position_byte;

  // Formed from the position before the read data arrives. They lag the
  // position by one cycle, which the request cycle of every read covers.
  logic [2:0]  seq_plus_one;
  logic [2:0]  seq_plus_two;
  logic [7:0]  following_word;
  logic        following_cross;
  logic [3:0][11:0] base;
  logic        wraps_same;
  logic        wraps_next;
  logic [22:0] place;
  logic [7:0]  hold;

  // Read data
  logic [3:0]  first_byte;
  logic        straddle;
  logic        header_done;
  logic        straddle_start;
  logic [63:0] header;
  logic [63:0] header_bytes;
  logic [12:0] length;

  // Next position
  logic [3:0][11:0] sum;
  logic [3:0]  carry;
  logic [3:0]  same_memory;
  logic [3:0]  next_memory;
  logic [3:0]  skip_memory;
  logic [3:0]  landing;
  logic        carry_same;
  logic        carry_next;
  logic        leave_same;
  logic        take_skip;
  logic        take_next;
  logic [2:0]  next_seq;
  logic [11:0] next_byte;
  logic        load_next;

  // Read request
  logic        room;
  logic        read_ready;
  logic        read_cross;
  logic [2:0]  read_seq;
  logic        read_past;
  logic        past_push;
  logic [3:0]  request_first;
  logic [3:0]  same_filled;
  logic [3:0]  next_filled;
  logic [3:0]  skip_filled;
  logic [3:0]  position_line;
  logic        walk_request;
  (* keep *) logic [3:0] request_position;
  (* keep *) logic [3:0] request_same;
  (* keep *) logic [3:0] request_next;
  (* keep *) logic [3:0] request_skip;

  // Header queue
  logic        entry_push;
  logic [1:0]  header_count;
  logic [2:0]  stored_seq       [2];
  logic [11:0] stored_byte      [2];
  logic [63:0] stored_header    [2];
  logic        stored_next_one  [2];
  logic        stored_next_two  [2];
  logic [11:0] stored_next_byte [2];
  logic        stored_past      [2];

  // Control stage
  logic        pop;
  logic        flush;
  logic        start;
  logic [2:0]  start_seq;
  logic [11:0] start_byte;
  logic        seek_mode;
  logic [2:0]  seek_seq;
  logic        end_waiting;

  // Capture the length and the header from the read data
  assign first_byte     = position_byte[3:0];
  assign straddle       = first_byte > 4'd8;
  assign header_done    = data_valid && (second_word || !straddle);
  assign straddle_start = data_valid && !second_word && straddle;

  // Place each header byte with registered one-hot lines, so that the read
  // data passes only an AND-OR on its way to the header register. Line i
  // takes word byte j + i - 7 into header byte j, and the bytes held from
  // the first word of a straddling header bypass it.
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_header_byte
    logic [22:0][7:0] terms;
    logic [7:0]       placed;

    for (genvar line = 0; line < 23; line++) begin : g_line
      if ((byte_index + line >= 7) && (byte_index + line <= 22)) begin : g_take
        assign terms[line] = {8{place[line]}} & walk_data[8*(byte_index + line - 7) +: 8];
      end else begin : g_none
        assign terms[line] = 8'd0;
      end
    end

    always_comb begin
      placed = 8'd0;
      for (int term = 0; term < 23; term++) begin
        placed = placed | terms[term];
      end
    end

    assign header[8*byte_index +: 8] = hold[byte_index] ? header_bytes[8*byte_index +: 8] : placed;
  end

  // Copy the length for the adders, so that the queue entries do not load it
  always_ff @(posedge clk) begin
    if (data_valid) begin
      header_bytes <= header;
      length       <= header[12:0];
    end
  end

  // Add the record to the position in the cycle after the read data, once
  // for each memory with the base of the candidate that lies in it. The sum
  // then addresses its memory without a select, and the carry-outs pick the
  // candidate.
  for (genvar memory = 0; memory < 4; memory++) begin : g_add
    ppk_locate_adder #(
      .WIDTH (12)
    ) u_add (
      .a         (base[memory]),
      .b         (length[11:0]),
      .sum       (sum[memory]),
      .carry_out (carry[memory])
    );
  end

  // Pick the slot of the next header. The sum n = offset + 12 + length stays
  // in its slot below 4,096 and moves one slot on below 8,190.
  assign same_memory = slot_line(position_seq);
  assign next_memory = slot_line(seq_plus_one);
  assign skip_memory = slot_line(seq_plus_two);
  assign carry_same  = |(same_memory & carry);
  assign carry_next  = |(next_memory & carry);
  assign leave_same  = wraps_same || length[12] || carry_same;
  assign take_skip   = (wraps_next && length[12]) || ((wraps_next || length[12]) && carry_next);
  assign take_next   = leave_same && !take_skip;
  assign landing     = !leave_same ? same_memory : (take_skip ? skip_memory : next_memory);

  always_comb begin
    next_byte = 12'd0;
    for (int memory = 0; memory < 4; memory++) begin
      next_byte = next_byte | ({12{landing[memory]}} & sum[memory]);
    end
  end

  always_comb begin
    if (!leave_same) begin
      next_seq = position_seq;
    end else if (take_skip) begin
      next_seq = seq_plus_two;
    end else begin
      next_seq = seq_plus_one;
    end
  end

  // Advance the position at the edge that takes the next read address. The
  // loop result enters last in the multiplexer chain, so load_next also
  // covers reset.
  assign load_next = advancing && !rst && !start;

  always_ff @(posedge clk) begin
    if (load_next) begin
      position_seq  <= next_seq;
      position_byte <= next_byte;
    end else if (rst) begin
      position_seq  <= 3'd0;
      position_byte <= 12'd0;
    end else if (start) begin
      position_seq  <= start_seq;
      position_byte <= start_byte;
    end
  end

  // Track the read state. A top slot's data comes from the register at
  // the lane input, a cycle after that of a local slot, so the walker
  // waits one cycle longer there.
  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      second_word  <= 1'b0;
      data_valid   <= 1'b0;
      data_pending <= 1'b0;
      advancing    <= 1'b0;
    end else if (start) begin
      running      <= 1'b1;
      second_word  <= 1'b0;
      data_valid   <= 1'b0;
      data_pending <= 1'b0;
      advancing    <= 1'b0;
    end else if (flush) begin
      running      <= 1'b0;
      second_word  <= 1'b0;
      data_valid   <= 1'b0;
      data_pending <= 1'b0;
      advancing    <= 1'b0;
    end else begin
      data_valid   <= (walk_request && walk_grant && !walk_slot[0]) || data_pending;
      data_pending <= walk_request && walk_grant && walk_slot[0];
      advancing    <= header_done;
      if (header_done) begin
        second_word <= 1'b0;
      end else if (straddle_start) begin
        second_word <= 1'b1;
      end
      if (past_push) begin
        running     <= 1'b0;
        second_word <= 1'b0;
      end
    end
  end

  // Request the word of the header, or the word after it. A header queue
  // entry that leaves in this cycle makes room for the next read.
  assign room       = (header_count == 2'd0) || ((header_count == 2'd1) && !advancing) || pop;
  assign read_ready = running && !data_valid && !data_pending && room;
  assign read_cross = second_word && following_cross;
  assign read_seq   = read_cross ? seq_plus_one : position_seq;

  // Stop at a header that runs past the read's last slot
  assign read_past  = read_cross
                      && (meta_eor[position_seq[1:0]]
                          || (slot_filled(fill_seq, seq_plus_one) && meta_sor[seq_plus_one[1:0]]));
  assign past_push  = read_ready && read_past;

  // Request the memory of each candidate ahead of the add. The requests are
  // kept apart, so that synthesis does not fold them in behind the
  // carry-outs.
  assign same_filled   = slot_filled(fill_seq, position_seq) ? same_memory : 4'd0;
  assign next_filled   = slot_filled(fill_seq, seq_plus_one) ? next_memory : 4'd0;
  assign skip_filled   = slot_filled(fill_seq, seq_plus_two) ? skip_memory : 4'd0;
  assign position_line = (!read_past && slot_filled(fill_seq, read_seq)) ? slot_line(read_seq) : 4'd0;

  assign request_position = (read_ready && !advancing) ? position_line : 4'd0;
  assign request_same     = (read_ready && advancing) ? same_filled : 4'd0;
  assign request_next     = (read_ready && advancing) ? next_filled : 4'd0;
  assign request_skip     = (read_ready && advancing) ? skip_filled : 4'd0;

  // Enable the memory of the chosen candidate. Each memory holds at most
  // one candidate, and the candidate before it lies in the memory before,
  // so every memory decides on its own carry-out and that of its neighbour.
  for (genvar memory = 0; memory < 4; memory++) begin : g_target
    logic stays;
    logic moves_on;
    logic skips;

    assign stays    = !(wraps_same || length[12] || carry[memory]);
    assign moves_on = (wraps_same || length[12] || carry[(memory + 3) % 4])
                      && !((wraps_next && length[12]) || ((wraps_next || length[12]) && carry[memory]));
    assign skips    = (wraps_next && length[12]) || ((wraps_next || length[12]) && carry[(memory + 3) % 4]);

    assign walk_target[memory] = request_position[memory]
                                 || (request_same[memory] && stays)
                                 || (request_next[memory] && moves_on)
                                 || (request_skip[memory] && skips);
  end

  assign walk_request  = |walk_target;
  assign walk_slot     = advancing ? next_seq[1:0] : read_seq[1:0];
  assign request_first = advancing ? next_byte[3:0] : first_byte;

  // Pass the sums apart from the word of the registered position, so that
  // they enter the address multiplexers last
  assign walk_word  = second_word ? following_word : position_byte[11:4];
  assign walk_chain = advancing;

  for (genvar memory = 0; memory < 4; memory++) begin : g_chain_word
    assign walk_chain_word[memory] = sum[memory][11:4];
  end

  // Prepare the next add and the word after the header
  always_ff @(posedge clk) begin
    seq_plus_one    <= position_seq + 3'd1;
    seq_plus_two    <= position_seq + 3'd2;
    following_word  <= position_byte[11:4] + 8'd1;
    following_cross <= position_byte[11:4] == 8'hFF;
    wraps_same      <= position_byte >= 12'd4084;
    wraps_next      <= position_byte >= 12'd4082;
  end

  // Rotate the bases to the memories of their candidates. Each base is
  // taken modulo 4,096. The next slot starts at n - 4,094 and the one after
  // at n - 8,188, which is n + 2 and n + 4 in that modulus. The memory that
  // holds no candidate takes the last base.
  for (genvar memory = 0; memory < 4; memory++) begin : g_base
    always_ff @(posedge clk) begin
      case (2'(memory) - position_seq[1:0])
        2'd0:    base[memory] <= position_byte + 12'd12;
        2'd1:    base[memory] <= position_byte + 12'd14;
        default: base[memory] <= position_byte + 12'd16;
      endcase
    end
  end

  // Place the header of the next read. The first word holds header byte 0
  // at the header's own byte. A second word holds byte 16 - first_byte at
  // byte 0, or at byte 2 past the offset field of the next slot.
  always_ff @(posedge clk) begin
    if (!second_word) begin
      place <= 23'd1 << (5'(request_first) + 5'd7);
      hold  <= 8'd0;
    end else begin
      place <= 23'd1 << (5'(first_byte) - 5'd9 + {3'd0, following_cross, 1'b0});
      hold  <= 8'hFF >> (first_byte - 4'd8);
    end
  end

  // Queue located headers for the checks, with the next position that the
  // add forms in this cycle
  assign entry_push = advancing || past_push;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      header_count <= 2'd0;
    end else if (entry_push && !pop) begin
      header_count <= header_count + 2'd1;
    end else if (pop && !entry_push) begin
      header_count <= header_count - 2'd1;
    end
  end

  // Shift toward the head on a pop
  always_ff @(posedge clk) begin
    if (pop && (header_count == 2'd2)) begin
      stored_seq[0]       <= stored_seq[1];
      stored_byte[0]      <= stored_byte[1];
      stored_header[0]    <= stored_header[1];
      stored_next_one[0]  <= stored_next_one[1];
      stored_next_two[0]  <= stored_next_two[1];
      stored_next_byte[0] <= stored_next_byte[1];
      stored_past[0]      <= stored_past[1];
    end else if (entry_push && ((header_count == 2'd0) || pop)) begin
      stored_seq[0]       <= position_seq;
      stored_byte[0]      <= position_byte;
      stored_header[0]    <= header_bytes;
      stored_next_one[0]  <= take_next;
      stored_next_two[0]  <= take_skip;
      stored_next_byte[0] <= next_byte;
      stored_past[0]      <= past_push;
    end
    if (entry_push && ((header_count == 2'd2) || ((header_count == 2'd1) && !pop))) begin
      stored_seq[1]       <= position_seq;
      stored_byte[1]      <= position_byte;
      stored_header[1]    <= header_bytes;
      stored_next_one[1]  <= take_next;
      stored_next_two[1]  <= take_skip;
      stored_next_byte[1] <= next_byte;
      stored_past[1]      <= past_push;
    end
  end

  ppk_locate_control u_control (
    .clk            (clk),
    .rst            (rst),
    .fill_seq       (fill_seq),
    .meta_offset    (meta_offset),
    .meta_sor       (meta_sor),
    .meta_eor       (meta_eor),
    .meta_port      (meta_port),
    .meta_tag       (meta_tag),
    .meta_index     (meta_index),
    .head_valid     (header_count != 2'd0),
    .head_seq       (stored_seq[0]),
    .head_byte      (stored_byte[0]),
    .head_header    (stored_header[0]),
    .head_next_one  (stored_next_one[0]),
    .head_next_two  (stored_next_two[0]),
    .head_next_byte (stored_next_byte[0]),
    .head_past      (stored_past[0]),
    .queue_full     (queue_full),
    .pop            (pop),
    .flush          (flush),
    .start          (start),
    .start_seq      (start_seq),
    .start_byte     (start_byte),
    .seek_mode      (seek_mode),
    .seek_seq       (seek_seq),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .header_error   (header_error),
    .end_waiting    (end_waiting)
  );

  // Mark the oldest header still needed. While advancing, the header just
  // read is not queued yet, and the position still names it.
  always_comb begin
    if (seek_mode) begin
      walk_mark = seek_seq;
    end else if (header_count != 2'd0) begin
      walk_mark = stored_seq[0];
    end else begin
      walk_mark = position_seq;
    end
  end

  assign walk_idle = !end_waiting && (header_count == 2'd0) && !advancing;

endmodule
