// Deliver side with the merge window byte 12 rule

module window_lane12_pair_check (
  input wire clock
);

  // Mask the bytes of a beat past its byte count
  function automatic [127:0] valid_bytes(input [4:0] bytes);
    integer index;
    begin
      for (index = 0; index < 16; index = index + 1) begin
        valid_bytes[8*index +: 8] = (index < bytes) ? 8'hFF : 8'h00;
      end
    end
  endfunction

  wire lane12_loaded;

  `include "pair.vh"

  // Step the deliver side with the formal clock
  assign clk = clock;

  // Hold scan_en low, as in every functional mode
  assign scan_en = 1'b0;

  // Drive the window by the byte 12 rule, as merge_lane12.sby states it for the merge aligner
  `ifdef NO_RULE
  assign lane12_loaded = 1'b0;
  `else
  window_lane12_rule #(
    .ASSUME (1'b1),
    .ARMED  (1'b1)
  ) u_rule (
    .clk           (clock),
    .valid         (u_merge_u_window_valid),
    .ends          (u_merge_u_window_ends),
    .completes     (u_merge_u_window_completes),
    .start_lane    (u_merge_u_window_start_lane),
    .payload_lanes (u_merge_u_window_payload_lanes),
    .tail          (u_merge_u_window_tail),
    .shared        (u_merge_u_window_shared),
    .loaded        (lane12_loaded)
  );
  `endif

endmodule
