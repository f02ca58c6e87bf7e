// Payload beat FIFO

module ppk_deliver_beat_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write0,
  input  logic [127:0] write0_data,
  input  logic [4:0]   write0_bytes,
  input  logic         write0_last,
  input  logic [31:0]  write0_crc,
  input  logic         write1,
  input  logic [127:0] write1_data,
  input  logic [4:0]   write1_bytes,
  input  logic         write1_last,
  input  logic [31:0]  write1_crc,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [4:0]   head_bytes,
  output logic         head_last,
  output logic [31:0]  head_crc,
  input  logic         pop,
  output logic         empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic [31:0]  crc;
  } beat_t;

  beat_t [DEPTH-1:0]       entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_written;
  beat_t                   beat0;
  beat_t                   beat1;

  assign beat0 = '{write0_data, write0_bytes, write0_last, write0_crc};
  assign beat1 = '{write1_data, write1_bytes, write1_last, write1_crc};

  // Track pointers
  // Writes are not checked against the count, because the merge spends credits first.
  assign count_written = count + (POINTER_BITS + 1)'(write0) + (POINTER_BITS + 1)'(write1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write0) + POINTER_BITS'(write1);
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
        count        <= count_written - (POINTER_BITS + 1)'(1);
      end else begin
        count        <= count_written;
      end
    end
  end

  // Write one or two beats
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic  take0;
    logic  take1;
    logic  slot_clk;
    beat_t stored;

    assign take0 = write0 && (write_pointer == POINTER_BITS'(slot));
    assign take1 = write1 && (write_pointer + POINTER_BITS'(1) == POINTER_BITS'(slot));

    ppk_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take0 || take1),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= take0 ? beat0 : beat1;
    end

    assign entries[slot] = stored;
  end

  assign head_valid = (count != '0);
  assign head_data  = entries[read_pointer].data;
  assign head_bytes = entries[read_pointer].bytes;
  assign head_last  = entries[read_pointer].last;
  assign head_crc   = entries[read_pointer].crc;
  assign empty      = (count == '0);

endmodule
