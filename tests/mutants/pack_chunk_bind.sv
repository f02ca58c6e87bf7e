// Rule bound into the pack ingress

bind ppk_pack_ingress pack_chunk_rule u_chunk_rule (
  .clk               (clk),
  .chunk_valid       (chunk_valid),
  .chunk_bytes       (chunk_bytes),
  .chunk_header      (chunk_header),
  .chunk_header_byte (chunk_header_byte),
  .chunk_flush       (chunk_flush)
);
