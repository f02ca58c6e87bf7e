// Rule bound into every merge window

bind ppk_deliver_window window_lane12_rule u_lane12 (
  .clk           (clk),
  .valid         (valid),
  .ends          (ends),
  .completes     (completes),
  .start_lane    (start_lane),
  .payload_lanes (payload_lanes),
  .tail          (tail),
  .shared        (shared),
  .loaded        ()
);
