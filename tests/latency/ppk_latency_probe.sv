// Unpack latency probe

`timescale 1ns/1ps

module ppk_latency_lane #(
  parameter int LANE  = 0,
  parameter int LIMIT = 10
) (
  input logic       clk,
  input logic       rst_n,
  input logic       request,
  input logic       window,
  input logic       write0,
  input logic       write1,
  input logic       beat_pop,
  input logic       pass,
  input logic       missing,
  input logic       advance,
  input logic       entry_valid,
  input logic [1:0] mode,
  input logic       done_hit,
  input logic [3:0] request_valid,
  input logic [1:0] entry_port,
  input logic       up_valid,
  input logic       up_ready
);

  typedef struct {
    longint cycle;
    longint written;
    longint popped;
    bit     clean;
    bit     timed;
  } flight_t;

  flight_t words [$];
  flight_t beats [$];
  flight_t answers [$];

  longint cycle = 0;
  bit     pressed = 1'b0;
  bit     stalled = 1'b0;
  int     worst = -1;
  string  worst_phase = "";
  int     measured = 0;
  int     excluded = 0;
  int     over = 0;
  int     histogram [32];

  task automatic take(ref flight_t queue [$], output flight_t entry, input string what);
    entry = '{0, 0, 0, 1'b0, 1'b0};
    if (queue.size() == 0) begin
      serin_ppk_tb.fail($sformatf("latency probe, lane %0d: %s with nothing in flight", LANE, what));
    end else begin
      entry = queue.pop_front();
    end
  endtask

  task automatic taint(ref flight_t queue [$]);
    foreach (queue[n]) queue[n].clean = 1'b0;
  endtask

  task automatic arrive(input flight_t beat);
    int latency;
    if (!beat.timed) return;
    if (!beat.clean) begin
      excluded++;
      return;
    end
    latency = int'(cycle - beat.cycle);
    measured++;
    histogram[latency < 31 ? latency : 31]++;
    if (latency > worst) begin
      worst = latency;
      worst_phase = serin_ppk_tb.phase_name;
    end
    if (latency > LIMIT) begin
      over++;
      if (over <= 3) begin
        serin_ppk_tb.fail($sformatf("lane %0d unpack beat took %0d cycles from its read request to bf%0d_up, limit %0d (%0d cycles in the beat FIFO)",
                                    LANE, latency, LANE, LIMIT, int'(beat.popped - beat.written) - 1));
      end
    end
  endtask

  always @(posedge clk) begin
    bit hold;
    bit stall;
    flight_t word;
    flight_t beat;
    cycle++;

    // Forget everything in flight across a core reset
    if (!rst_n) begin
      words.delete();
      beats.delete();
      answers.delete();
      pressed = 1'b0;
      stalled = 1'b0;
    end else begin

      // Mark back-pressure from the port and from missing requests
      stall = up_valid && !up_ready;
      hold  = entry_valid && mode == 2'd0 && !done_hit && !request_valid[entry_port];
      if (stall || hold) begin
        pressed = 1'b1;
        taint(words);
        taint(beats);
        taint(answers);
      end

      // Deliver to the port
      if (up_valid && !stalled) begin
        take(answers, beat, "a beat at the port");
        arrive(beat);
      end

      // Pass or drop beats in the checker
      if (beat_pop) begin
        take(beats, beat, "a beat popped");
        beat.popped = cycle;
        if (pass) answers.push_back(beat);
      end
      if (advance && missing) answers.push_back('{cycle, cycle, cycle, 1'b1, 1'b0});

      // Write the window's beats
      if (window) begin
        take(words, word, "a word in the window");
        word.written = cycle;
        if (write0) beats.push_back(word);
        if (write1) beats.push_back(word);
      end

      // Start a read
      if (request) words.push_back('{cycle, 0, 0, !pressed, 1'b1});

      // Clear the mark once nothing is in flight
      stalled = stall;
      if (words.size() == 0 && beats.size() == 0 && answers.size() == 0 && !stall && !hold) pressed = 1'b0;
    end
  end

  final begin
    string spread;
    spread = "";
    foreach (histogram[n]) begin
      if (histogram[n] != 0) spread = {spread, $sformatf(" %0d:%0d", n, histogram[n])};
    end
    if (worst < 0 && excluded == 0) begin
      $display("LATENCY lane %0d: no unpack beats", LANE);
    end else if (worst < 0) begin
      $display("LATENCY lane %0d: no beat without back-pressure, %0d left out", LANE, excluded);
    end else begin
      $display("LATENCY lane %0d: worst %0d cycles (phase %s), %0d beats measured, %0d over %0d, %0d left out, cycles by count%s",
               LANE, worst, worst_phase, measured, over, LIMIT, excluded, spread);
    end
  end

endmodule

module ppk_latency_probe;

  localparam int LIMIT = 10;

  // Tap each lane's merge reads, window writes and checker decisions
  `define PPK_LATENCY_LANE(n) \
    ppk_latency_lane #( \
      .LANE  (n), \
      .LIMIT (LIMIT) \
    ) u_lane``n ( \
      .clk           (serin_ppk_tb.clk_core), \
      .rst_n         (serin_ppk_tb.rst_core_n), \
      .request       (serin_ppk_tb.dut.u_lane``n.u_deliver.u_merge.mrd_valid), \
      .window        (serin_ppk_tb.dut.u_lane``n.u_deliver.u_merge.window_valid), \
      .write0        (serin_ppk_tb.dut.u_lane``n.u_deliver.u_merge.write0), \
      .write1        (serin_ppk_tb.dut.u_lane``n.u_deliver.u_merge.write1), \
      .beat_pop      (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.beat_pop), \
      .pass          (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.pass), \
      .missing       (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.missing), \
      .advance       (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.advance), \
      .entry_valid   (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.entry_valid), \
      .mode          (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.mode), \
      .done_hit      (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.done_hit), \
      .request_valid (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.request_valid), \
      .entry_port    (serin_ppk_tb.dut.u_lane``n.u_deliver.u_checker.entry_port), \
      .up_valid      (serin_ppk_tb.up_valid[n]), \
      .up_ready      (serin_ppk_tb.up_ready[n]) \
    );

  `PPK_LATENCY_LANE(0)
  `PPK_LATENCY_LANE(1)
  `PPK_LATENCY_LANE(2)
  `PPK_LATENCY_LANE(3)

  `undef PPK_LATENCY_LANE

endmodule
