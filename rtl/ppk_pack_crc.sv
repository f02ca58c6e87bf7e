// Pack record CRC pipeline

module ppk_pack_crc (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [47:0]  beat_lba,
  input  logic [4:0]   beat_bytes,
  input  logic [127:0] beat_data,
  output logic [31:0]  crc
);

  logic [31:0]  seed;
  logic [31:0]  base;
  logic [31:0]  full;
  logic [31:0]  running;
  logic         fold_load;
  logic         fold_clk;
  logic [31:0]  fold_crc;
  logic [119:0] fold_data;
  logic [3:0]   fold_count;
  logic [31:0]  after_eight;
  logic [31:0]  after_four;
  logic [31:0]  step_crc;
  logic [55:0]  step_data;
  logic [31:0]  half_crc;
  logic [23:0]  half_data;
  logic [1:0]   half_count;
  logic [31:0]  after_two;
  logic [31:0]  after_one;
  logic [31:0]  tail_crc;
  logic [7:0]   tail_data;

  // Update over whole beats
  ppk_crc32c_seed u_seed (
    .lba     (beat_lba),
    .crc_out (seed)
  );

  assign base = beat_first ? seed : running;

  ppk_crc32c_bytes #(
    .BYTES (16)
  ) u_beat (
    .crc_in  (base),
    .data    (beat_data),
    .crc_out (full)
  );

  always_ff @(posedge clk) begin
    if (advance && beat_valid && !beat_last) begin
      running <= full;
    end
  end

  // Hold the last beat for the fold
  assign fold_load = advance && beat_valid && beat_last;

  ppk_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (fold_load),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_crc   <= beat_bytes[4] ? full : base;
    fold_data  <= beat_data[119:0];
    fold_count <= beat_bytes[3:0];
  end

  // Fold eight and four bytes
  ppk_crc32c_bytes #(
    .BYTES (8)
  ) u_eight (
    .crc_in  (fold_crc),
    .data    (fold_data[63:0]),
    .crc_out (after_eight)
  );

  always_comb begin
    step_crc  = fold_crc;
    step_data = fold_data[55:0];
    if (fold_count[3]) begin
      step_crc  = after_eight;
      step_data = fold_data[119:64];
    end
  end

  ppk_crc32c_bytes #(
    .BYTES (4)
  ) u_four (
    .crc_in  (step_crc),
    .data    (step_data[31:0]),
    .crc_out (after_four)
  );

  // The fold stages advance with the record pipeline, so they stay aligned to it
  always_ff @(posedge clk) begin
    if (advance) begin
      half_crc   <= fold_count[2] ? after_four : step_crc;
      half_data  <= fold_count[2] ? step_data[55:32] : step_data[23:0];
      half_count <= fold_count[1:0];
    end
  end

  // Fold two and one bytes
  ppk_crc32c_bytes #(
    .BYTES (2)
  ) u_two (
    .crc_in  (half_crc),
    .data    (half_data[15:0]),
    .crc_out (after_two)
  );

  assign tail_crc  = half_count[1] ? after_two : half_crc;
  assign tail_data = half_count[1] ? half_data[23:16] : half_data[7:0];

  ppk_crc32c_bytes #(
    .BYTES (1)
  ) u_one (
    .crc_in  (tail_crc),
    .data    (tail_data),
    .crc_out (after_one)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      crc <= ~(half_count[0] ? after_one : tail_crc);
    end
  end

endmodule
