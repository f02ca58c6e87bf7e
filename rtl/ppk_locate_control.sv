// Chain checks and sector entries

module ppk_locate_control (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       fill_seq,
  input  logic [3:0][15:0] meta_offset,
  input  logic [3:0]       meta_sor,
  input  logic [3:0]       meta_eor,
  input  logic [3:0][1:0]  meta_port,
  input  logic [3:0][3:0]  meta_tag,
  input  logic [3:0][7:0]  meta_index,
  input  logic             head_valid,
  input  logic [2:0]       head_seq,
  input  logic [11:0]      head_byte,
  input  logic [63:0]      head_header,
  input  logic             head_next_one,
  input  logic             head_next_two,
  input  logic [11:0]      head_next_byte,
  input  logic             head_past,
  input  logic             queue_full,
  output logic             pop,
  output logic             flush,
  output logic             start,
  output logic [2:0]       start_seq,
  output logic [11:0]      start_byte,
  output logic             seek_mode,
  output logic [2:0]       seek_seq,
  output logic             push_valid,
  output logic [75:0]      push_entry,
  output logic             header_error,
  output logic             end_waiting
);

  typedef enum logic [1:0] {
    STEP_ON,
    STEP_SEEK,
    STEP_CHAIN
  } step_t;

  // Header fields
  logic [12:0] length;
  logic        raw;
  logic [7:0]  header_crc;
  logic        damaged;
  logic        pad;

  // Slots of the header and the two after it
  logic [2:0]  fill_distance;
  logic [1:0]  slot_first;
  logic [1:0]  slot_one;
  logic [1:0]  slot_two;
  logic        filled_one;
  logic        filled_two;
  logic        eor_first;
  logic        eor_one;
  logic        first_ends;
  logic        first_open;
  logic        one_ends;
  logic        one_open;

  // Record placement
  logic        boundary;
  logic        leaves_first;
  logic        leaves_one;
  logic        last_known;
  logic        read_ends;
  logic        need_next;
  logic [15:0] offset_next;
  logic        cross_fault;
  logic        entry_fault;
  logic        fault;

  // Outcome classes of a header
  logic        checked;
  logic        skip_ready;
  logic        tail_first;
  logic        tail_one;
  logic        reach;
  logic        decided;
  logic        chain_ready;
  logic        chain_end;
  logic        end_on_one;

  // Seek target
  logic [2:0]  seek_distance;
  logic        seek_filled;
  logic        seek_next_filled;
  logic [1:0]  seek_slot;
  logic [1:0]  seek_next_slot;
  logic [15:0] seek_field;
  logic        seek_field_valid;
  logic        seek_ready;
  logic        seek_end;

  // Outcome of this cycle
  logic        ready;
  step_t       step;
  logic [2:0]  target_seq;
  logic        error;
  logic        with_sector;
  logic        with_end;
  logic [1:0]  ended_slot;

  // Outcome of the previous cycle
  logic        action_ready;
  logic        action_current;
  step_t       action_step;
  logic [2:0]  action_target_seq;
  logic [11:0] action_target_byte;
  logic        action_error;
  logic        action_sector;
  logic        action_end;
  logic [74:0] action_sector_entry;
  logic [1:0]  action_end_port;
  logic [3:0]  action_end_tag;
  logic        action_push;
  logic        execute;

  logic [2:0]  waiting_seq;
  logic [1:0]  waiting_port;
  logic [3:0]  waiting_tag;

  // Check the header
  assign length = {head_header[12:8], head_header[7:0]};
  assign raw    = head_header[15];

  ppk_crc8 u_crc8 (
    .data (head_header[55:0]),
    .crc  (header_crc)
  );

  assign damaged = (header_crc != head_header[63:56])
                   || ((length == 13'd0) && !raw)
                   || (length > 13'd4096)
                   || (raw && (length != 13'd0) && (length != 13'd4096));
  assign pad     = raw && (length == 13'd0);

  // Look up the header's slot and the two after it. A slot ends its read when
  // it has eor or when the next slot has sor.
  assign fill_distance = fill_seq - head_seq;
  assign filled_one    = (fill_distance >= 3'd2) && (fill_distance <= 3'd5);
  assign filled_two    = (fill_distance >= 3'd3) && (fill_distance <= 3'd6);
  assign slot_first    = head_seq[1:0];
  assign slot_one      = slot_first + 2'd1;
  assign slot_two      = slot_first + 2'd2;
  assign eor_first     = meta_eor[slot_first];
  assign eor_one       = meta_eor[slot_one];
  assign first_ends    = eor_first || (filled_one && meta_sor[slot_one]);
  assign first_open    = !eor_first && filled_one && !meta_sor[slot_one];
  assign one_ends      = eor_one || (filled_two && meta_sor[slot_two]);
  assign one_open      = !eor_one && filled_two && !meta_sor[slot_two];

  // Place the record. Its last byte lies in the slot before the next header
  // when that header starts a codeword (byte 2).
  assign boundary     = head_next_byte == 12'd2;
  assign leaves_first = (head_next_one && !boundary) || head_next_two;
  assign leaves_one   = head_next_two && !boundary;
  assign last_known   = !boundary
                        || (head_next_one && (eor_first || filled_one))
                        || (head_next_two && (eor_one || filled_two));
  assign read_ends    = boundary && (head_next_one ? first_ends : one_ends);
  assign need_next    = (head_next_one || head_next_two) && !read_ends;
  assign offset_next  = head_next_one ? meta_offset[slot_one] : meta_offset[slot_two];
  assign cross_fault  = head_next_two && (meta_offset[slot_one] != 16'hFFFF);
  assign entry_fault  = need_next && (offset_next != {4'h0, head_next_byte});
  assign fault        = cross_fault || entry_fault;

  // Classify the header at the head of the queue
  assign checked     = !head_past && !damaged && !pad;
  assign skip_ready  = !head_past && (damaged || pad) && (eor_first || filled_one);
  assign tail_first  = checked && leaves_first && first_ends;
  assign tail_one    = checked && leaves_one && first_open && one_ends;
  assign reach       = checked && (!leaves_first || first_open) && (!leaves_one || one_open);
  assign decided     = reach && last_known;
  assign chain_ready = head_past || skip_ready || tail_first || tail_one || decided;
  assign chain_end   = head_past
                       || (!head_past && (damaged || pad) && first_ends)
                       || tail_first
                       || tail_one
                       || (decided && !fault && read_ends);
  assign end_on_one  = tail_one || (decided && !fault && read_ends && head_next_two);

  // Look up the seek target
  assign seek_distance    = fill_seq - seek_seq;
  assign seek_filled      = (seek_distance != 3'd0) && (seek_distance <= 3'd4);
  assign seek_next_filled = (seek_distance >= 3'd2) && (seek_distance <= 3'd5);
  assign seek_slot        = seek_seq[1:0];
  assign seek_next_slot   = seek_slot + 2'd1;
  assign seek_field       = meta_offset[seek_slot];
  assign seek_field_valid = (seek_field[15:12] == 4'h0) && (seek_field[11:1] != 11'd0);
  assign seek_ready       = seek_filled && (seek_field_valid || meta_eor[seek_slot] || seek_next_filled);
  assign seek_end         = !seek_field_valid
                            && (meta_eor[seek_slot] || (seek_next_filled && meta_sor[seek_next_slot]));

  // Decide the next step
  always_comb begin
    step = STEP_SEEK;
    if (seek_mode) begin
      if (seek_field_valid) begin
        step = STEP_CHAIN;
      end
      ready       = seek_ready;
      target_seq  = seek_field_valid ? seek_seq : seek_seq + 3'd1;
      error       = !seek_field_valid && (seek_field != 16'hFFFF);
      with_sector = 1'b0;
      with_end    = seek_end;
      ended_slot  = seek_slot;
    end else begin
      if (decided && !fault && !read_ends) begin
        step = STEP_ON;
      end
      ready       = head_valid && chain_ready;
      target_seq  = end_on_one ? head_seq + 3'd2 : head_seq + 3'd1;
      error       = (!head_past && damaged) || (decided && fault);
      with_sector = decided && !fault;
      with_end    = chain_end;
      ended_slot  = end_on_one ? slot_one : slot_first;
    end
  end

  // Register the outcome, then carry it out when the queue has room. An
  // outcome formed in the cycle of an execution is stale, so it is skipped.
  always_ff @(posedge clk) begin
    if (rst) begin
      action_ready   <= 1'b0;
      action_current <= 1'b0;
      action_step    <= STEP_SEEK;
      action_error   <= 1'b0;
      action_sector  <= 1'b0;
      action_end     <= 1'b0;
    end else begin
      action_ready   <= ready;
      action_current <= !execute;
      action_step    <= step;
      action_error   <= error;
      action_sector  <= with_sector;
      action_end     <= with_end;
    end
  end

  always_ff @(posedge clk) begin
    action_target_seq   <= target_seq;
    action_target_byte  <= seek_field[11:0];
    action_sector_entry <= {head_seq, head_byte, length, raw, head_header[47:16],
                            meta_port[slot_first], meta_tag[slot_first], meta_index[slot_first]};
    action_end_port     <= meta_port[ended_slot];
    action_end_tag      <= meta_tag[ended_slot];
  end

  assign action_push = action_sector || action_end;
  assign execute     = action_ready && action_current && !end_waiting && !(action_push && queue_full);
  assign pop         = execute && (action_step == STEP_ON);
  assign flush       = execute && (action_step == STEP_SEEK);
  assign start       = execute && (action_step == STEP_CHAIN);
  assign start_seq   = action_target_seq;
  assign start_byte  = action_target_byte;

  // Push a sector entry, an END entry, or the END that follows a sector. An
  // END names the slot after the read's last one, which is the seek target.
  assign push_valid = (execute && action_push) || (end_waiting && !queue_full);

  always_comb begin
    if (end_waiting) begin
      push_entry = {1'b1, waiting_seq, 58'd0, waiting_port, waiting_tag, 8'd0};
    end else if (action_sector) begin
      push_entry = {1'b0, action_sector_entry};
    end else begin
      push_entry = {1'b1, action_target_seq, 58'd0, action_end_port, action_end_tag, 8'd0};
    end
  end

  // Switch between seeking and following the chain
  always_ff @(posedge clk) begin
    if (rst) begin
      seek_mode    <= 1'b1;
      seek_seq     <= 3'd0;
      end_waiting  <= 1'b0;
      header_error <= 1'b0;
    end else begin
      header_error <= execute && action_error;
      if (execute && action_sector && action_end) begin
        end_waiting <= 1'b1;
      end else if (!queue_full) begin
        end_waiting <= 1'b0;
      end
      if (flush) begin
        seek_mode <= 1'b1;
        seek_seq  <= action_target_seq;
      end else if (start) begin
        seek_mode <= 1'b0;
      end
    end
  end

  // Keep the END that follows a sector entry
  always_ff @(posedge clk) begin
    if (execute) begin
      waiting_seq  <= action_target_seq;
      waiting_port <= action_end_port;
      waiting_tag  <= action_end_tag;
    end
  end

endmodule
