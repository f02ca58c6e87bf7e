// CRC-32C register seeded with an LBA

module ppk_crc32c_seed (
  input  logic [47:0] lba,
  output logic [31:0] crc_out
);

  ppk_crc32c_bytes #(
    .BYTES (6)
  ) u_bytes (
    .crc_in  (32'hFFFF_FFFF),
    .data    (lba),
    .crc_out (crc_out)
  );

endmodule
