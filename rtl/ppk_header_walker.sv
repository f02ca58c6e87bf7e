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
  output logic             walk_request,
  output logic [1:0]       walk_slot,
  output logic [7:0]       walk_word,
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

  // Position and read state
  logic        running;
  logic        second_word;
  logic        data_valid;
  logic [2:0]  position_seq;
  logic [11:0] position_byte;

  // Formed from the position before the read data arrives. They lag the
  // position by one cycle, which the request cycle of every read covers.
  logic [2:0]  seq_plus_one;
  logic [2:0]  seq_plus_two;
  logic [7:0]  following_word;
  logic        following_cross;
  logic [13:0] base_same;
  logic [13:0] base_next;
  logic [11:0] base_skip;
  logic [15:0] low_select;
  logic [15:0] high_select;
  logic        low_held;
  logic        high_held;
  logic [63:0] held_bytes;

  // Read request
  logic        read_cross;
  logic [2:0]  read_seq;
  logic        read_ready;
  logic        read_past;
  logic        past_push;

  // Loop
  logic [3:0]  first_byte;
  logic        straddle;
  logic        header_done;
  logic        straddle_start;
  logic [7:0]  length_low;
  logic [4:0]  length_high;
  logic [12:0] length;
  logic [13:0] sum_same;
  logic [13:0] sum_next;
  logic [11:0] sum_skip;
  logic [2:0]  next_seq;
  logic [11:0] next_byte;
  logic        next_one;
  logic        next_two;
  logic        load_next;

  // Header bytes
  logic [63:0]  aligned;
  logic [127:0] following_data;
  logic [63:0]  joined;
  logic [63:0]  header;

  // Header queue
  logic        header_push;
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

  // Request the word of the header, or the word after it
  assign read_cross   = second_word && following_cross;
  assign read_seq     = read_cross ? seq_plus_one : position_seq;
  assign walk_slot    = read_seq[1:0];
  assign walk_word    = second_word ? following_word : position_byte[11:4];
  assign read_ready   = running && !data_valid && (header_count != 2'd2);

  // Stop at a header that runs past the read's last slot
  assign read_past    = read_cross
                        && (meta_eor[position_seq[1:0]]
                            || (slot_filled(fill_seq, seq_plus_one) && meta_sor[seq_plus_one[1:0]]));
  assign walk_request = read_ready && !read_past && slot_filled(fill_seq, read_seq);
  assign past_push    = read_ready && read_past;

  // Take the length from the read data
  assign first_byte     = position_byte[3:0];
  assign straddle       = first_byte > 4'd8;
  assign header_done    = data_valid && (second_word || !straddle);
  assign straddle_start = data_valid && !second_word && straddle;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_low_bit
    logic [16:0] terms;

    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_byte
      assign terms[byte_index] = low_select[byte_index] && walk_data[8*byte_index + bit_index];
    end

    assign terms[16]             = low_held && held_bytes[bit_index];
    assign length_low[bit_index] = |terms;
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_high_bit
    logic [16:0] terms;

    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_byte
      assign terms[byte_index] = high_select[byte_index] && walk_data[8*byte_index + bit_index];
    end

    assign terms[16]              = high_held && held_bytes[8 + bit_index];
    assign length_high[bit_index] = |terms;
  end

  assign length = {length_high, length_low};

  ppk_locate_adder #(
    .WIDTH (14)
  ) u_add_same (
    .a   (base_same),
    .b   ({1'b0, length}),
    .sum (sum_same)
  );

  ppk_locate_adder #(
    .WIDTH (14)
  ) u_add_next (
    .a   (base_next),
    .b   ({1'b0, length}),
    .sum (sum_next)
  );

  ppk_locate_adder #(
    .WIDTH (12)
  ) u_add_skip (
    .a   (base_skip),
    .b   (length[11:0]),
    .sum (sum_skip)
  );

  // Pick the slot of the next header
  always_comb begin
    next_one = 1'b0;
    next_two = 1'b0;
    if (sum_same[13:12] == 2'b00) begin
      next_seq  = position_seq;
      next_byte = sum_same[11:0];
    end else if (sum_next[13:12] == 2'b00) begin
      next_seq  = seq_plus_one;
      next_byte = sum_next[11:0];
      next_one  = 1'b1;
    end else begin
      next_seq  = seq_plus_two;
      next_byte = sum_skip[11:0];
      next_two  = 1'b1;
    end
  end

  // Assemble the 8 header bytes
  assign aligned        = 64'(walk_data >> {first_byte, 3'b000});
  assign following_data = following_cross ? {16'd0, walk_data[127:16]} : walk_data;
  assign joined         = 64'(following_data << {4'd0 - first_byte, 3'b000});
  assign header         = second_word ? (held_bytes | joined) : aligned;

  // Advance the position. The loop result enters last in the multiplexer
  // chain, so load_next also covers reset.
  assign load_next = header_done && !rst && !start && !flush;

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

  // Track the read state
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      second_word <= 1'b0;
      data_valid  <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      second_word <= 1'b0;
      data_valid  <= 1'b0;
    end else if (flush) begin
      running     <= 1'b0;
      second_word <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      data_valid <= walk_request && walk_grant;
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

  // Prepare the next read and add
  always_ff @(posedge clk) begin
    seq_plus_one    <= position_seq + 3'd1;
    seq_plus_two    <= position_seq + 3'd2;
    following_word  <= position_byte[11:4] + 8'd1;
    following_cross <= position_byte[11:4] == 8'hFF;
    base_same       <= 14'(position_byte) + 14'd12;
    base_next       <= 14'(position_byte) - 14'd4082;
    // Two slots on: offset + 12 - 8,188 taken modulo 4,096
    base_skip       <= position_byte + 12'd16;
    if (straddle_start) begin
      held_bytes <= aligned;
    end
  end

  // Select the length bytes with registered one-hot lines, so that the read
  // data passes only an AND-OR on its way to the adders
  always_ff @(posedge clk) begin
    if (!second_word) begin
      low_select  <= 16'd1 << first_byte;
      high_select <= 16'd2 << first_byte;
      low_held    <= 1'b0;
      high_held   <= 1'b0;
    end else if (first_byte == 4'd15) begin
      low_select  <= 16'd0;
      high_select <= following_cross ? 16'h0004 : 16'h0001;
      low_held    <= 1'b1;
      high_held   <= 1'b0;
    end else begin
      low_select  <= 16'd0;
      high_select <= 16'd0;
      low_held    <= 1'b1;
      high_held   <= 1'b1;
    end
  end

  // Queue located headers for the checks
  assign header_push = header_done || past_push;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      header_count <= 2'd0;
    end else if (header_push && !pop) begin
      header_count <= header_count + 2'd1;
    end else if (pop && !header_push) begin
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
    end else if (header_push && ((header_count == 2'd0) || pop)) begin
      stored_seq[0]       <= position_seq;
      stored_byte[0]      <= position_byte;
      stored_header[0]    <= header;
      stored_next_one[0]  <= next_one;
      stored_next_two[0]  <= next_two;
      stored_next_byte[0] <= next_byte;
      stored_past[0]      <= past_push;
    end
    if (header_push && ((header_count == 2'd2) || ((header_count == 2'd1) && !pop))) begin
      stored_seq[1]       <= position_seq;
      stored_byte[1]      <= position_byte;
      stored_header[1]    <= header;
      stored_next_one[1]  <= next_one;
      stored_next_two[1]  <= next_two;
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

  // Mark the oldest header still needed
  always_comb begin
    if (seek_mode) begin
      walk_mark = seek_seq;
    end else if (header_count != 2'd0) begin
      walk_mark = stored_seq[0];
    end else begin
      walk_mark = position_seq;
    end
  end

  assign walk_idle = !end_waiting && (header_count == 2'd0);

endmodule
