// Sector entry FIFO

module ppk_deliver_entry_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic             empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_BITS-1:0]       count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (pop) begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(1);
    end else begin
      count <= count + COUNT_BITS'(push);
    end
  end

  // Shift toward the head
  // The pop comes late in the cycle, so it only selects between two prepared values.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [WIDTH-1:0] kept;
    logic [WIDTH-1:0] shifted;

    assign kept = (push && count == COUNT_BITS'(slot)) ? push_data : entries[slot];

    if (slot < DEPTH - 1) begin : g_shift
      assign shifted = (push && count == COUNT_BITS'(slot + 1)) ? push_data : entries[slot + 1];
    end else begin : g_top
      assign shifted = entries[slot];
    end

    always_ff @(posedge clk) begin
      entries[slot] <= pop ? shifted : kept;
    end
  end

  assign room       = (count < COUNT_BITS'(DEPTH));
  assign head_valid = (count != '0);
  assign head_data  = entries[0];
  assign next_valid = (count > COUNT_BITS'(1));
  assign next_data  = entries[1];
  assign empty      = (count == '0);

endmodule
