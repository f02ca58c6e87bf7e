// Sector queue

module ppk_sector_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 76
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             full,
  output logic [4:0]       count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Count entries
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end else if (push && !pop) begin
      count <= count + 5'd1;
    end else if (pop && !push) begin
      count <= count - 5'd1;
    end
  end

  // Shift toward the head on a pop and write behind the last entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] behind;

    if (i < DEPTH - 1) begin : g_inner
      assign behind = entry[i + 1];
    end else begin : g_last
      assign behind = push_entry;
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && (count == 5'(i + 1))) begin
          entry[i] <= push_entry;
        end else begin
          entry[i] <= behind;
        end
      end else if (push && (count == 5'(i))) begin
        entry[i] <= push_entry;
      end
    end
  end

  assign head_valid = count != 5'd0;
  assign head_entry = entry[0];
  assign full       = count == 5'(DEPTH);

endmodule
