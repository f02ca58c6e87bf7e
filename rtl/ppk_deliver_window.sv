// Merge window

module ppk_deliver_window (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         valid,
  input  logic [127:0] word,
  input  logic         ends,
  input  logic         completes,
  input  logic [3:0]   start_lane,
  input  logic [3:0]   rotate,
  input  logic [15:0]  payload_lanes,
  input  logic [3:0]   crc_here,
  input  logic [3:0]   tail,
  input  logic         shared,
  input  logic [3:0]   next_start,
  input  logic         next_closes,
  input  logic [4:0]   next_bytes,
  input  logic [3:0]   next_crc_start,
  input  logic [3:0]   next_crc_here,

  output logic         write0,
  output logic [127:0] write0_data,
  output logic [4:0]   write0_bytes,
  output logic         write0_last,
  output logic [31:0]  write0_crc,
  output logic         write1,
  output logic [127:0] write1_data,
  output logic [4:0]   write1_bytes,
  output logic         write1_last,
  output logic [31:0]  write1_crc
);

  logic [4:0][127:0] rotation;
  logic [127:0]      rotated;
  logic [127:0]      shifted;
  logic [127:0]      full_beat;
  logic [127:0]      closing_beat;
  logic [127:0]      accumulator;
  logic [31:0]       crc_accumulator;
  logic [31:0]       crc_word;
  logic [31:0]       crc_rotated;
  logic [31:0]       next_crc;
  logic [4:0]        tail_bytes;

  // Rotate payload byte k into lane k mod 16
  assign rotation[0] = word;

  for (genvar step = 0; step < 4; step++) begin : g_rotate
    localparam int BITS = 8 << step;

    assign rotation[step + 1] = rotate[step]
                              ? {rotation[step][127-BITS:0], rotation[step][127:128-BITS]}
                              : rotation[step];
  end

  assign rotated = rotation[4];

  // Shift the next sector to lane 0
  assign shifted = word >> {next_start, 3'b000};

  // Assemble beats
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign full_beat[8*lane +: 8]    = (4'(lane) >= start_lane) ? rotated[8*lane +: 8]
                                                                : accumulator[8*lane +: 8];
    assign closing_beat[8*lane +: 8] = payload_lanes[lane] ? rotated[8*lane +: 8]
                                                           : accumulator[8*lane +: 8];
  end

  // Pick CRC bytes
  for (genvar index = 0; index < 4; index++) begin : g_crc
    logic [3:0] lane;
    logic [3:0] next_lane;

    assign lane                      = tail + 4'(index);
    assign next_lane                 = next_crc_start + 4'(index);
    assign crc_rotated[8*index +: 8] = rotated[8*lane +: 8];
    assign next_crc[8*index +: 8]    = word[8*next_lane +: 8];
    assign crc_word[8*index +: 8]    = crc_here[index] ? crc_rotated[8*index +: 8]
                                                       : crc_accumulator[8*index +: 8];
  end

  // Keep partial beats and CRC bytes
  logic accumulator_clk;

  ppk_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (shared) begin
        accumulator[8*lane +: 8] <= shifted[8*lane +: 8];
      end else if (payload_lanes[lane]) begin
        accumulator[8*lane +: 8] <= rotated[8*lane +: 8];
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (shared) begin
        if (next_crc_here[index]) begin
          crc_accumulator[8*index +: 8] <= next_crc[8*index +: 8];
        end
      end else if (crc_here[index]) begin
        crc_accumulator[8*index +: 8] <= crc_rotated[8*index +: 8];
      end
    end
  end

  // Emit beats
  // A word gives at most two beats, a full beat with the closing beat or the closing beats of
  // two sectors.
  assign tail_bytes = (tail == 4'd0) ? 5'd16 : {1'b0, tail};

  assign write0       = valid && (completes || ends);
  assign write0_data  = completes ? full_beat : closing_beat;
  assign write0_bytes = completes ? 5'd16 : tail_bytes;
  assign write0_last  = !completes;
  assign write0_crc   = crc_word;

  assign write1       = valid && ends && (completes || (shared && next_closes));
  assign write1_data  = completes ? closing_beat : shifted;
  assign write1_bytes = completes ? tail_bytes : next_bytes;
  assign write1_last  = 1'b1;
  assign write1_crc   = completes ? crc_word : next_crc;

endmodule
