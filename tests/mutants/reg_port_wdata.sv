// Register port write data under the ring handshake

module reg_port_wdata_check;

  `include "pair.vh"

  // Shortest core reset at the lane, in steps of 5/16 ns
  `ifndef CORE_RESET_STEPS
  `define CORE_RESET_STEPS 63
  `endif

  reg  [1:0] core_phase;
  reg  [4:0] ring_count;
  reg  [6:0] core_reset_left;
  reg        core_reset;
  wire [1:0] ring_slip     = $anyseq;
  wire       reset_request = $anyseq;
  wire [1:0] lane_number   = $anyconst;
  wire [4:0] ring_reload;

  // Run clk_core at 3 steps and clk_ring at 15 to 17, from any phase
  // The ring period moves by a step at each edge, so that its edges fall anywhere among the
  // core's as the two clocks drift and as a synchronizer resolves a step early or late.
  assign ring_reload = (ring_slip == 2'd0) ? 5'd14 : (ring_slip == 2'd1) ? 5'd15 : 5'd16;

  always @($global_clock) begin
    core_phase <= (core_phase >= 2'd2) ? 2'd0 : core_phase + 2'd1;
    ring_count <= (ring_count == 5'd0 || ring_count > 5'd16) ? ring_reload : ring_count - 5'd1;
  end

  assign clk_core = (core_phase == 2'd0);
  assign clk_ring = (ring_count == 5'd0);
  assign lane_id  = lane_number;

  // Hold each core reset for the interface's 20 ns, 21 core cycles
  always @($global_clock) begin
    if (core_reset_left != 7'd0) begin
      core_reset_left <= core_reset_left - 7'd1;
      core_reset      <= 1'b1;
    end else begin
      core_reset_left <= (reset_request && !core_reset) ? `CORE_RESET_STEPS - 1 : 7'd0;
      core_reset      <= reset_request;
    end
  end

  assign rst_core = core_reset;

endmodule
