// Pack cluster with the chunk rule and the aligner's slot state

module pack_offset_pair_check (
  input wire clock
);

  function automatic [1:0] slot_plus(input [1:0] slot, input [1:0] step);
    reg [2:0] total;
    begin
      total     = {1'b0, slot} + {1'b0, step};
      slot_plus = (total >= 3'd3) ? total[1:0] - 2'd3 : total[1:0];
    end
  endfunction

  `include "pair.vh"

  wire [1:0] read_slot  = gold_u_aligner_read_slot;
  wire [1:0] write_slot = gold_u_aligner_write_slot;
  wire [5:0] fill       = gold_u_aligner_fill;
  wire [1:0] fill_slots = (fill[5:4] == 2'd3) ? 2'd0 : fill[5:4];
  wire [7:0] write_word = gold_u_aligner_write_word;
  wire [2:0] slot_last  = gold_u_aligner_slot_last;

  // Step the pack cluster with the formal clock
  assign clk = clock;

  // Hold scan_en low, as in every functional mode
  assign scan_en = 1'b0;

  // Drive the aligner's chunks by the rule that pack_chunk.sby proves for the ingress
  `ifndef NO_CHUNK_RULE
  pack_chunk_rule #(
    .ASSUME (1'b1),
    .ARMED  (1'b1)
  ) u_rule (
    .clk               (clock),
    .chunk_valid       (u_ingress_chunk_valid),
    .chunk_bytes       (u_ingress_chunk_bytes),
    .chunk_header      (u_ingress_chunk_header),
    .chunk_header_byte (u_ingress_chunk_header_byte),
    .chunk_flush       (u_ingress_chunk_flush)
  );
  `endif

  // Leave the aligner's own state out where a case must fail on a comparison
  `ifndef NO_SLOT_STATE

  // Count the fill from the read slot to the write pointer, at most three slots
  always @* begin
    assert ((read_slot != 2'd3) && (write_slot != 2'd3));
    assert (fill <= 6'd48);
    assert (fill[3:0] == gold_u_aligner_write_byte);
    assert (write_slot == slot_plus(read_slot, fill_slots));
  end

  // Keep a header offset for every codeword that waits to close
  always @* begin
    assert (!gold_u_aligner_close_pending || (gold_u_aligner_open_offset != 16'hFFFF));
  end

  // Keep each marked last word in a full slot behind the write pointer, and fewer words into
  // the next codeword than slots between them. A close at word 254 then finds no marked slot
  // after the write slot, where mutant 98's extra write lands.
  genvar slot;
  for (slot = 0; slot < 3; slot = slot + 1) begin : g_last
    wire [1:0] behind = slot_plus(write_slot, 2'd3 - slot);
    wire [1:0] queued = slot_plus(slot, 2'd3 - read_slot);

    always @* begin
      if (slot_last[slot]) begin
        assert (queued < fill[5:4]);
        assert (write_word < ((behind == 2'd0) ? 8'd3 : {6'd0, behind}));
      end
    end
  end
  `endif

endmodule
