// Merge window byte 12 loaded before it is read

module window_lane12_rule #(
  parameter bit ASSUME = 1'b0,
  parameter bit ARMED  = 1'b0
) (
  input logic        clk,
  input logic        valid,
  input logic        ends,
  input logic        completes,
  input logic [3:0]  start_lane,
  input logic [15:0] payload_lanes,
  input logic [3:0]  tail,
  input logic        shared,
  output logic       loaded
);

  logic armed = ARMED;
  logic reads;

  initial loaded = 1'b0;

  // Find a beat that carries accumulator byte 12 below its byte count
  // A full beat takes lanes below start_lane from the accumulator, a closing beat every lane
  // outside payload_lanes, and only a closing beat is shorter than 16 bytes.
  `ifdef FULL_BEATS
  assign reads = valid && completes && (start_lane > 4'd12);
  `elsif ANY_READ
  assign reads = valid && ((completes && (start_lane > 4'd12)) || (ends && !payload_lanes[12]));
  `else
  assign reads = valid && ((completes && (start_lane > 4'd12))
                        || (ends && !payload_lanes[12] && ((tail == 4'd0) || (tail > 4'd12))));
  `endif

  // Note whether the last word loaded byte 12
  // Skip the first cycle unless ARMED is set, because the window's inputs hold no word before
  // the merge aligner's first edge.
  always_ff @(posedge clk) begin
    armed <= 1'b1;
    if (armed && valid) begin
      loaded <= shared || payload_lanes[12];
    end
  end

  always_comb begin
    if (armed && reads) begin
      if (ASSUME) begin
        assume (loaded);
      end else begin
        assert (loaded);
      end
    end
  end

endmodule
