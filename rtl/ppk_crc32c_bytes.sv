// CRC-32C update over whole bytes

module ppk_crc32c_bytes #(
  parameter int BYTES = 16
) (
  input  logic [31:0]        crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc_out
);

  localparam logic [31:0] POLY = 32'h82F6_3B78;
  localparam int WIDTH = 32 + 8*BYTES;

  typedef logic [31:0][WIDTH-1:0] matrix_t;

  // Run the reflected shift register on symbolic inputs, register bits first
  function automatic logic [WIDTH-1:0] crc_mask(input int select);
    matrix_t          state;
    logic [WIDTH-1:0] feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = WIDTH'(1) << bit_index;
    end
    for (int index = 0; index < 8*BYTES; index++) begin
      feedback = state[0];
      feedback[32 + index] = ~feedback[32 + index];
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        state[bit_index] = state[bit_index + 1] ^ (POLY[bit_index] ? feedback : '0);
      end
      state[31] = feedback;
    end
    return state[select];
  endfunction

  logic [WIDTH-1:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK = crc_mask(bit_index);

    assign crc_out[bit_index] = ^(inputs & MASK);
  end

endmodule
