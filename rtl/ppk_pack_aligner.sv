// Pack stream aligner

module ppk_pack_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_bytes,
  input  logic         chunk_header,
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
  logic         write;
  logic         close;
  logic         wrap;
  logic [5:0]   chunk_end;
  logic         skip;
  logic [5:0]   write_end;
  logic [15:0]  header_offset;
  logic [5:0]   fill_write;
  logic [5:0]   fill_write_skip;
  logic [5:0]   fill_close;
  logic [5:0]   fill_moved;
  logic [1:0]   slot_after;
  logic [1:0]   slot_after_next;
  logic [127:0] rotated;
  logic [127:0] rotated_skip;
  logic [15:0]  start_mask;
  logic [15:0]  end_mask [3];
  logic [127:0] read_data;
  logic [15:0]  zero_mask;

  function automatic logic [1:0] slot_plus(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] total;
    total = {1'b0, slot} + {1'b0, step};
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  // Accept a chunk only when 18 bytes fit after this cycle's word, because a
  // chunk can carry two skipped bytes at a codeword boundary
  assign emit        = (fill >= 6'd16) && word_ready;
  assign room        = emit ? (fill <= 6'd46) : (fill <= 6'd30);
  assign chunk_ready = room && !close_pending;
  assign accept      = chunk_valid && chunk_ready;
  assign open        = (write_word != 8'd0) || (write_byte != 4'd2);
  assign write       = accept && (!chunk_flush || open);
  assign close       = close_pending && room;

  // Skip bytes 0 and 1 of word 0, which belong to the offset field
  assign wrap      = write_word == 8'd255;
  assign chunk_end = {2'b00, write_byte} + {1'b0, chunk_bytes};
  assign skip      = wrap && (chunk_end >= 6'd16);
  assign write_end = chunk_end + (skip ? 6'd2 : 6'd0);

  // Note the first header of the codeword
  assign header_offset = (chunk_header && (open_offset == NO_HEADER))
                         ? {4'd0, write_word, write_byte} : open_offset;

  // Rotate the chunk to the write position
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      rotated[8*index +: 8] = chunk_data[8*(4'(index) - write_byte) +: 8];
    end
  end

  assign rotated_skip = {rotated[111:0], rotated[127:112]};

  // Select the bytes to write in each slot
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      start_mask[index]  = index >= write_byte;
      end_mask[0][index] = index < write_end;
      end_mask[1][index] = (index + 16) < write_end;
      end_mask[2][index] = (index + 32) < write_end;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_write[slot] = '0;
      slot_next[slot]  = rotated;
      slot_load[slot]  = 1'b0;
      if (2'(slot) == write_slot) begin
        slot_write[slot] = start_mask & end_mask[0];
        slot_load[slot]  = write;
      end else if (2'(slot) == slot_after) begin
        slot_write[slot] = end_mask[1];
        slot_load[slot]  = write && (skip || (chunk_end > 6'd16));
        if (skip) begin
          slot_next[slot] = rotated_skip;
        end
      end else begin
        slot_write[slot] = end_mask[2];
        slot_load[slot]  = write && skip && (chunk_end == 6'd31);
        slot_next[slot]  = rotated_skip;
      end
    end
  end

  // Hold three word slots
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
  assign slot_after      = slot_plus(write_slot, 2'd1);
  assign slot_after_next = slot_plus(write_slot, 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot    <= 2'd0;
      write_byte    <= 4'd2;
      write_word    <= 8'd0;
      open_offset   <= NO_HEADER;
      close_pending <= 1'b0;
    end else if (close) begin
      write_slot    <= slot_after;
      write_byte    <= 4'd2;
      write_word    <= 8'd0;
      open_offset   <= NO_HEADER;
      close_pending <= 1'b0;
    end else if (write) begin
      if (skip && (chunk_end >= 6'd30)) begin
        write_slot <= slot_after_next;
      end else if (skip || chunk_end[4]) begin
        write_slot <= slot_after;
      end
      write_byte    <= write_end[3:0];
      write_word    <= skip ? {7'd0, write_end[5]} : (write_word + {7'd0, write_end[4]});
      open_offset   <= skip ? NO_HEADER : header_offset;

      // Close the codeword after a pad that stops short of its end
      close_pending <= chunk_flush && !(wrap && (write_byte >= 4'd8));
    end
  end

  // Count bytes from the oldest slot to the write pointer
  assign fill_write      = fill + {1'b0, chunk_bytes};
  assign fill_write_skip = fill + {1'b0, chunk_bytes} + 6'd2;
  assign fill_close      = fill + 6'd18 - {2'b00, write_byte};

  always_comb begin
    fill_moved = fill;
    if (close) begin
      fill_moved = fill_close;
    end else if (write) begin
      fill_moved = skip ? fill_write_skip : fill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 6'd2;
    end else begin
      fill <= fill_moved - (emit ? 6'd16 : 6'd0);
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
        slot_last[write_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      slot_zero_from[write_slot] <= write_byte;
      slot_offset[write_slot]    <= open_offset;
    end else if (write && skip) begin
      slot_offset[write_slot] <= header_offset;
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
