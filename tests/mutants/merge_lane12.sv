// Merge aligner against the window byte 12 rule

module merge_lane12_check (
  input wire         rst,
  input wire         q_valid,
  input wire         q_end,
  input wire [2:0]   q_seq,
  input wire [11:0]  q_offset,
  input wire [12:0]  q_length,
  input wire         entry_room,
  input wire         beat_pop
);

  reg clock   = 1'b0;
  reg started = 1'b0;

  // Step the clock with the formal clock, and reset first
  always @($global_clock) begin
    clock <= !clock;
  end

  always @(posedge clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  // Queue only sector lengths of 1 to 4,096
  // ppk_locate_control queues a header only when it is neither damaged nor a pad, and both
  // checks turn away every other length.
  always @* begin
    if (q_valid && !q_end) begin
      assume ((q_length != 13'd0) && (q_length <= 13'd4096));
    end
  end

  ppk_merge_aligner u_merge (
    .clk        (clock),
    .rst        (rst),
    .scan_en    (1'b0),
    .q_valid    (q_valid),
    .q_ready    (),
    .q_end      (q_end),
    .q_seq      (q_seq),
    .q_offset   (q_offset),
    .q_length   (q_length),
    .entry_push (),
    .entry_room (entry_room),
    .mrd_valid  (),
    .mrd_slot   (),
    .mrd_word   (),
    .mrd_data   (128'd0),
    .merge_busy (),
    .merge_seq  (),
    .beat_valid (),
    .beat_data  (),
    .beat_bytes (),
    .beat_last  (),
    .beat_crc   (),
    .beat_pop   (beat_pop),
    .idle       ()
  );

endmodule
