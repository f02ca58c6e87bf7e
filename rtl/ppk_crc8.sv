// Header CRC-8

module ppk_crc8 (
  input  logic [55:0] data,
  output logic [7:0]  crc
);

  localparam logic [7:0] POLY = 8'h07;

  typedef logic [7:0][55:0] matrix_t;

  // Run the shift register on symbolic inputs to get one XOR mask per bit
  function automatic matrix_t crc_masks();
    matrix_t     state;
    logic [55:0] feedback;
    state = '0;
    for (int index = 0; index < 7; index++) begin
      for (int position = 7; position >= 0; position--) begin
        feedback = state[7];
        feedback[8*index + position] = ~feedback[8*index + position];
        for (int bit_index = 7; bit_index > 0; bit_index--) begin
          state[bit_index] = state[bit_index - 1] ^ (POLY[bit_index] ? feedback : '0);
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  localparam matrix_t MASKS = crc_masks();

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    assign crc[bit_index] = ^(data & MASKS[bit_index]);
  end

endmodule
