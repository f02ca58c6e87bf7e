// Pack stream aligner

module ppk_pack_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [223:0] chunk_data,
  input  logic [4:0]   chunk_bytes,
  input  logic         chunk_header,
  input  logic [3:0]   chunk_header_byte,
  input  logic         chunk_flush,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data,
  output logic         word_last,
  output logic [15:0]  word_offset,
  output logic         idle
);

  localparam logic [15:0] NO_HEADER = 16'hFFFF;

  logic [127:0] slot_data [3];
  logic [2:0]   slot_last;
  logic [2:0]   slot_zero;
  logic [3:0]   slot_zero_from [3];
  logic [15:0]  slot_offset [3];
  logic [2:0]   slot_clk;
  logic [2:0]   slot_load;
  logic [15:0]  slot_write [3];
  logic [127:0] slot_next [3];

  logic [1:0]   write_slot;
  logic [3:0]   write_byte;
  logic [7:0]   write_word;
  logic [5:0]   fill;
  logic [1:0]   read_slot;
  logic [7:0]   read_word;
  logic [15:0]  open_offset;
  logic         close_pending;

  logic         emit;
  logic         room;
  logic         accept;
  logic         open;
  logic         lead;
  logic         write;
  logic         close;
  logic         last_word;
  logic         next_last_word;
  logic         drop_pad;
  logic [5:0]   chunk_end;
  logic [5:0]   chunk_end_skip;
  logic         skip_first;
  logic         skip_second;
  logic         skip;
  logic [5:0]   write_end;
  logic         reach_after;
  logic         reach_after_next;
  logic         restart;
  logic [7:0]   word_plus_one;
  logic [7:0]   word_plus_two;
  logic [1:0]   slot_after;
  logic [1:0]   slot_after_next;
  logic [1:0]   end_slot;
  logic [1:0]   closing_slot;
  logic         header_seen;
  logic [12:0]  header_address;
  logic         header_crossed;
  logic [15:0]  current_offset;
  logic [15:0]  next_offset;
  logic [255:0] chunk_wide;
  logic [255:0] rotated;
  logic [15:0]  start_mask;
  logic [5:0]   fill_base;
  logic [5:0]   fill_write;
  logic [5:0]   fill_write_skip;
  logic [5:0]   fill_moved;
  logic [127:0] read_data;
  logic [15:0]  zero_mask;

  function automatic logic [1:0] slot_plus(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] total;
    total = {1'b0, slot} + {1'b0, step};
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  // Accept a chunk only when 30 bytes fit after this cycle's word, because a
  // chunk holds up to 28 bytes plus two skipped bytes at a codeword boundary
  assign emit        = (fill >= 6'd16) && word_ready;
  assign room        = emit ? (fill <= 6'd34) : (fill <= 6'd18);
  assign chunk_ready = room && !close_pending;
  assign accept      = chunk_valid && chunk_ready;
  assign open        = (write_word != 8'd0) || (write_byte != 4'd2);
  assign lead        = chunk_header_byte != 4'd0;
  assign close       = close_pending && room;

  // A flush does nothing while no byte is open. A pad behind the tail of a
  // record that exactly fills the codeword is dropped for the same reason,
  // and the write pointer then moves as for a close.
  assign last_word      = write_word == 8'd255;
  assign next_last_word = write_word == 8'd254;
  assign drop_pad       = chunk_flush && last_word
                          && (({1'b0, write_byte} + {1'b0, chunk_header_byte}) == 5'd16);
  assign write          = accept && (!chunk_flush || lead || open);
  assign restart        = close || (write && drop_pad);

  // Skip bytes 0 and 1 of word 0, which belong to the offset field. The
  // codeword ends in the write slot or, for a long chunk, in the slot after it.
  assign chunk_end      = {2'b00, write_byte} + {1'b0, chunk_bytes};
  assign chunk_end_skip = {2'b00, write_byte} + {1'b0, chunk_bytes} + 6'd2;
  assign skip_first     = last_word && (chunk_end >= 6'd16);
  assign skip_second    = next_last_word && chunk_end[5];
  assign skip           = skip_first || skip_second;
  assign write_end      = skip ? chunk_end_skip : chunk_end;

  // Note the slots that the chunk reaches
  assign reach_after      = (chunk_end >= 6'd17) || skip_first;
  assign reach_after_next = (chunk_end >= 6'd33) || skip_second || (skip_first && (chunk_end >= 6'd31));

  // Place the first header in its codeword
  assign header_seen    = chunk_header && !drop_pad;
  assign header_address = {1'b0, write_word, write_byte} + {9'd0, chunk_header_byte};
  assign header_crossed = header_seen && header_address[12];
  assign current_offset = (header_seen && !header_address[12] && (open_offset == NO_HEADER))
                          ? {4'd0, header_address[11:0]} : open_offset;
  assign next_offset    = header_crossed ? {4'd0, header_address[11:0] + 12'd2} : NO_HEADER;

  // Rotate the chunk to the write position, one bit of the byte count at a time
  assign chunk_wide = {32'd0, chunk_data};

  always_comb begin
    rotated = chunk_wide;
    for (int step = 0; step < 4; step++) begin
      if (write_byte[step]) begin
        rotated = (rotated << (8 << step)) | (rotated >> (256 - (8 << step)));
      end
    end
  end

  // Select the bytes to write in each slot. Bytes past the chunk end are
  // written too. This is safe because the free space past the write pointer
  // always ends at a slot boundary, and the next chunk overwrites them.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      start_mask[index] = index >= write_byte;
    end
  end

  assign slot_after      = slot_plus(write_slot, 2'd1);
  assign slot_after_next = slot_plus(write_slot, 2'd2);

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) == write_slot) begin
        slot_write[slot] = start_mask;
        slot_next[slot]  = rotated[127:0];
        slot_load[slot]  = write;
      end else if (2'(slot) == slot_after) begin
        slot_write[slot] = '1;
        slot_next[slot]  = skip_first ? rotated[239:112] : rotated[255:128];
        slot_load[slot]  = write && reach_after;
      end else begin
        slot_write[slot] = '1;
        slot_next[slot]  = skip ? {rotated[111:0], rotated[255:240]} : rotated[127:0];
        slot_load[slot]  = write && reach_after_next;
      end
    end
  end

  // Hold three word slots. Two would leave no full word for the next cycle
  // whenever a 30-byte write has to wait.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    ppk_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [127:0] data_q;

    always_ff @(posedge slot_clk[slot]) begin
      for (int index = 0; index < 16; index++) begin
        if (slot_write[slot][index]) begin
          data_q[8*index +: 8] <= slot_next[slot][8*index +: 8];
        end
      end
    end

    assign slot_data[slot] = data_q;
  end

  // Advance the write pointer
  assign word_plus_one = write_word + 8'd1;
  assign word_plus_two = write_word + 8'd2;
  assign end_slot      = (write_end[5:4] == 2'd0) ? write_slot
                         : ((write_end[5:4] == 2'd1) ? slot_after : slot_after_next);
  assign closing_slot  = skip_second ? slot_after : write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot    <= 2'd0;
      write_byte    <= 4'd2;
      write_word    <= 8'd0;
      open_offset   <= NO_HEADER;
      close_pending <= 1'b0;
    end else if (restart) begin
      write_slot    <= slot_after;
      write_byte    <= 4'd2;
      write_word    <= 8'd0;
      open_offset   <= NO_HEADER;
      close_pending <= 1'b0;
    end else if (write) begin
      write_slot <= end_slot;
      write_byte <= write_end[3:0];
      if (skip) begin
        write_word <= {7'd0, skip_first && write_end[5]};
      end else if (write_end[5]) begin
        write_word <= word_plus_two;
      end else if (write_end[4]) begin
        write_word <= word_plus_one;
      end
      open_offset <= skip ? next_offset : current_offset;

      // Close the codeword after a pad that stops short of its end, which
      // includes a pad that starts past the wrap behind a record's tail
      close_pending <= chunk_flush && (!skip || header_crossed);
    end
  end

  // Count bytes from the oldest slot to the write pointer
  assign fill_base       = fill - (emit ? 6'd16 : 6'd0);
  assign fill_write      = fill_base + {1'b0, chunk_bytes};
  assign fill_write_skip = fill_base + {1'b0, chunk_bytes} + 6'd2;

  always_comb begin
    fill_moved = fill_base;
    if (restart) begin
      fill_moved = fill_base + 6'd18 - {2'b00, write_byte};
    end else if (write) begin
      fill_moved = skip ? fill_write_skip : fill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 6'd2;
    end else begin
      fill <= fill_moved;
    end
  end

  // Mark the last word of each codeword. A flush closes its codeword at the
  // write pointer, and the rest of that slot goes out as zeros.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_last <= '0;
      slot_zero <= '0;
    end else begin
      if (emit) begin
        slot_last[read_slot] <= 1'b0;
        slot_zero[read_slot] <= 1'b0;
      end
      if (close) begin
        slot_last[write_slot] <= 1'b1;
        slot_zero[write_slot] <= 1'b1;
      end else if (write && skip) begin
        slot_last[closing_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      slot_zero_from[write_slot] <= write_byte;
      slot_offset[write_slot]    <= open_offset;
    end else if (write && skip) begin
      slot_offset[closing_slot] <= current_offset;
    end
  end

  // Emit the oldest full slot
  assign read_data = slot_data[read_slot];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      zero_mask[index] = slot_zero[read_slot] && (index >= slot_zero_from[read_slot]);
      word_data[8*index +: 8] = zero_mask[index] ? 8'd0 : read_data[8*index +: 8];
    end
  end

  assign word_valid  = fill >= 6'd16;
  assign word_addr   = read_word;
  assign word_last   = slot_last[read_slot];
  assign word_offset = slot_offset[read_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 2'd0;
      read_word <= 8'd0;
    end else if (emit) begin
      read_slot <= slot_plus(read_slot, 2'd1);
      read_word <= slot_last[read_slot] ? 8'd0 : (read_word + 8'd1);
    end
  end

  assign idle = (fill < 6'd16) && !close_pending;

endmodule
