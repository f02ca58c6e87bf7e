// Header CRC-8

module ppk_crc8 (
  input  logic [55:0] data,
  output logic [7:0]  crc
);

  localparam logic [7:0] POLY = 8'h07;

  // Run the shift register on symbolic inputs to get the XOR mask of one bit
  // The mask is returned one bit at a time, because Icarus cannot index a two-dimensional packed parameter.
  function automatic logic [55:0] crc_mask(input int select);
    logic [7:0][55:0] state;
    logic [55:0]      feedback;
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
    return state[select];
  endfunction

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    localparam logic [55:0] MASK = crc_mask(bit_index);

    assign crc[bit_index] = ^(data & MASK);
  end

endmodule
