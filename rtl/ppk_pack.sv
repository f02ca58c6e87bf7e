// Pack cluster

module ppk_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bf_pk_valid,
  output logic         bf_pk_ready,
  input  logic [127:0] bf_pk_data,
  input  logic         bf_pk_first,
  input  logic [63:0]  bf_pk_desc,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_first,
  output logic         tx_last,
  output logic [1:0]   tx_page,
  output logic         sector_packed,
  output logic         desc_error,
  output logic         idle
);

  logic         chunk_valid;
  logic         chunk_ready;
  logic [223:0] chunk_data;
  logic [4:0]   chunk_bytes;
  logic         chunk_header;
  logic [3:0]   chunk_header_byte;
  logic         chunk_flush;
  logic         word_valid;
  logic         word_ready;
  logic [7:0]   word_addr;
  logic [127:0] word_data;
  logic         word_last;
  logic [15:0]  word_offset;
  logic         ingress_idle;
  logic         aligner_idle;
  logic         buffer_idle;

  ppk_pack_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bf_pk_valid       (bf_pk_valid),
    .bf_pk_ready       (bf_pk_ready),
    .bf_pk_data        (bf_pk_data),
    .bf_pk_first       (bf_pk_first),
    .bf_pk_desc        (bf_pk_desc),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_data        (chunk_data),
    .chunk_bytes       (chunk_bytes),
    .chunk_header      (chunk_header),
    .chunk_header_byte (chunk_header_byte),
    .chunk_flush       (chunk_flush),
    .sector_packed     (sector_packed),
    .desc_error        (desc_error),
    .idle              (ingress_idle)
  );

  ppk_pack_aligner u_aligner (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_data        (chunk_data),
    .chunk_bytes       (chunk_bytes),
    .chunk_header      (chunk_header),
    .chunk_header_byte (chunk_header_byte),
    .chunk_flush       (chunk_flush),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_addr         (word_addr),
    .word_data         (word_data),
    .word_last         (word_last),
    .word_offset       (word_offset),
    .idle              (aligner_idle)
  );

  ppk_pack_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .word_last   (word_last),
    .word_offset (word_offset),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_first    (tx_first),
    .tx_last     (tx_last),
    .tx_page     (tx_page),
    .idle        (buffer_idle)
  );

  assign idle = ingress_idle && aligner_idle && buffer_idle;

endmodule
