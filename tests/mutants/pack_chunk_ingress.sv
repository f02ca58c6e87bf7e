// Pack ingress against the chunk rule

module pack_chunk_check (
  input wire         rst,
  input wire         bf_pk_valid,
  input wire [127:0] bf_pk_data,
  input wire         bf_pk_first,
  input wire [63:0]  bf_pk_desc,
  input wire         chunk_ready
);

  reg clock   = 1'b0;
  reg started = 1'b0;

  // Step the clock with the formal clock, and reset first
  always @($global_clock) begin
    clock <= !clock;
  end

  always @(posedge clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  ppk_pack_ingress u_ingress (
    .clk               (clock),
    .rst               (rst),
    .scan_en           (1'b0),
    .bf_pk_valid       (bf_pk_valid),
    .bf_pk_ready       (),
    .bf_pk_data        (bf_pk_data),
    .bf_pk_first       (bf_pk_first),
    .bf_pk_desc        (bf_pk_desc),
    .chunk_valid       (),
    .chunk_ready       (chunk_ready),
    .chunk_data        (),
    .chunk_bytes       (),
    .chunk_header      (),
    .chunk_header_byte (),
    .chunk_flush       (),
    .sector_packed     (),
    .desc_error        (),
    .idle              ()
  );

endmodule
