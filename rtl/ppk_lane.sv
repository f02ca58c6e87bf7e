// Serin-PPK lane

module ppk_lane #(
  parameter int SECTOR_QUEUE_DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core,
  input  logic         rst_ring,
  input  logic [1:0]   lane_id,

  input  logic         bf_pk_valid,
  output logic         bf_pk_ready,
  input  logic [127:0] bf_pk_data,
  input  logic         bf_pk_first,
  input  logic [63:0]  bf_pk_desc,

  output logic         bf_up_valid,
  input  logic         bf_up_ready,
  output logic [127:0] bf_up_data,
  output logic         bf_up_first,
  output logic         bf_up_last,
  output logic [4:0]   bf_up_bytes,
  output logic [47:0]  bf_up_lba,
  output logic [1:0]   bf_up_port,
  output logic [3:0]   bf_up_tag,
  output logic         bf_up_raw,
  output logic [1:0]   bf_up_status,

  input  logic [3:0]   bf_ur_valid,
  output logic [3:0]   bf_ur_ready,
  input  logic [3:0][47:0] bf_ur_lba,
  input  logic [3:0][3:0] bf_ur_tag,
  input  logic [3:0][7:0] bf_ur_index,
  input  logic [3:0]   bf_ur_last,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_first,
  output logic         tx_last,
  output logic [1:0]   tx_page,

  input  logic         fill_valid,
  input  logic         fill_sel,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  input  logic         slot_done,
  input  logic [15:0]  slot_offset,
  input  logic         slot_sor,
  input  logic         slot_eor,
  input  logic [1:0]   slot_port,
  input  logic [3:0]   slot_tag,
  input  logic [7:0]   slot_index,
  output logic         slot_release,

  output logic         bank0_ce,
  output logic [7:0]   bank0_addr,
  input  logic [127:0] bank0_rdata,
  output logic         bank1_ce,
  output logic [7:0]   bank1_addr,
  input  logic [127:0] bank1_rdata,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic        rst;
  logic        rst_node;

  logic        mrd_valid;
  logic [1:0]  mrd_slot;
  logic [7:0]  mrd_word;
  logic [127:0] mrd_data;
  logic        merge_busy;
  logic [2:0]  merge_seq;

  logic        q_valid;
  logic        q_ready;
  logic        q_end;
  logic [2:0]  q_seq;
  logic [11:0] q_offset;
  logic [12:0] q_length;
  logic        q_raw;
  logic [31:0] q_lba;
  logic [1:0]  q_port;
  logic [3:0]  q_tag;
  logic [7:0]  q_index;

  logic        pack_idle;
  logic        locate_idle;
  logic        deliver_idle;
  logic        sector_packed;
  logic        desc_error;
  logic        header_error;
  logic [2:0]  slots_held;
  logic [4:0]  queue_entries;
  logic        sector_delivered;
  logic        crc_error;
  logic        lba_error;
  logic        not_found;
  logic        unrequested;

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_hit;

  logic [11:0] unused_scan_in;

  // Stage the resets
  ppk_reset_stage u_core_reset (
    .clk     (clk_core),
    .rst_in  (rst_core),
    .rst_out (rst)
  );

  ppk_reset_stage u_ring_reset (
    .clk     (clk_ring),
    .rst_in  (rst_ring),
    .rst_out (rst_node)
  );

  // Pack
  ppk_pack u_pack (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .bf_pk_valid   (bf_pk_valid),
    .bf_pk_ready   (bf_pk_ready),
    .bf_pk_data    (bf_pk_data),
    .bf_pk_first   (bf_pk_first),
    .bf_pk_desc    (bf_pk_desc),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_first      (tx_first),
    .tx_last       (tx_last),
    .tx_page       (tx_page),
    .sector_packed (sector_packed),
    .desc_error    (desc_error),
    .idle          (pack_idle)
  );

  // Unpack
  ppk_unpack_locate #(
    .SECTOR_QUEUE_DEPTH (SECTOR_QUEUE_DEPTH)
  ) u_locate (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_sel      (fill_sel),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .slot_done     (slot_done),
    .slot_offset   (slot_offset),
    .slot_sor      (slot_sor),
    .slot_eor      (slot_eor),
    .slot_port     (slot_port),
    .slot_tag      (slot_tag),
    .slot_index    (slot_index),
    .slot_release  (slot_release),
    .bank0_ce      (bank0_ce),
    .bank0_addr    (bank0_addr),
    .bank0_rdata   (bank0_rdata),
    .bank1_ce      (bank1_ce),
    .bank1_addr    (bank1_addr),
    .bank1_rdata   (bank1_rdata),
    .mrd_valid     (mrd_valid),
    .mrd_slot      (mrd_slot),
    .mrd_word      (mrd_word),
    .mrd_data      (mrd_data),
    .merge_busy    (merge_busy),
    .merge_seq     (merge_seq),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_end         (q_end),
    .q_seq         (q_seq),
    .q_offset      (q_offset),
    .q_length      (q_length),
    .q_raw         (q_raw),
    .q_lba         (q_lba),
    .q_port        (q_port),
    .q_tag         (q_tag),
    .q_index       (q_index),
    .header_error  (header_error),
    .slots_held    (slots_held),
    .queue_entries (queue_entries),
    .idle          (locate_idle)
  );

  ppk_unpack_deliver u_deliver (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .q_valid          (q_valid),
    .q_ready          (q_ready),
    .q_end            (q_end),
    .q_seq            (q_seq),
    .q_offset         (q_offset),
    .q_length         (q_length),
    .q_raw            (q_raw),
    .q_lba            (q_lba),
    .q_port           (q_port),
    .q_tag            (q_tag),
    .q_index          (q_index),
    .mrd_valid        (mrd_valid),
    .mrd_slot         (mrd_slot),
    .mrd_word         (mrd_word),
    .mrd_data         (mrd_data),
    .merge_busy       (merge_busy),
    .merge_seq        (merge_seq),
    .bf_up_valid      (bf_up_valid),
    .bf_up_ready      (bf_up_ready),
    .bf_up_data       (bf_up_data),
    .bf_up_first      (bf_up_first),
    .bf_up_last       (bf_up_last),
    .bf_up_bytes      (bf_up_bytes),
    .bf_up_lba        (bf_up_lba),
    .bf_up_port       (bf_up_port),
    .bf_up_tag        (bf_up_tag),
    .bf_up_raw        (bf_up_raw),
    .bf_up_status     (bf_up_status),
    .bf_ur_valid      (bf_ur_valid),
    .bf_ur_ready      (bf_ur_ready),
    .bf_ur_lba        (bf_ur_lba),
    .bf_ur_tag        (bf_ur_tag),
    .bf_ur_index      (bf_ur_index),
    .bf_ur_last       (bf_ur_last),
    .sector_delivered (sector_delivered),
    .crc_error        (crc_error),
    .lba_error        (lba_error),
    .not_found        (not_found),
    .unrequested      (unrequested),
    .idle             (deliver_idle)
  );

  // Registers
  ppk_ring_node u_ring_node (
    .clk_ring            (clk_ring),
    .rst_ring            (rst_node),
    .node_id             (3'(lane_id) + 3'd1),
    .core_in_reset_async (rst),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack_async       (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_status          (reg_status)
  );

  ppk_reg_port u_reg_port (
    .clk           (clk_core),
    .rst           (rst),
    .reg_req_async (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_status    (reg_status),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .access_hit    (access_hit)
  );

  ppk_lane_regs u_regs (
    .clk              (clk_core),
    .rst              (rst),
    .lane_id          (lane_id),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .access_hit       (access_hit),
    .pack_idle        (pack_idle),
    .unpack_idle      (locate_idle && deliver_idle),
    .slots_held       (slots_held),
    .queue_entries    (queue_entries),
    .sector_packed    (sector_packed),
    .desc_error       (desc_error),
    .sector_delivered (sector_delivered),
    .header_error     (header_error),
    .crc_error        (crc_error),
    .lba_error        (lba_error),
    .not_found        (not_found),
    .unrequested      (unrequested)
  );

  // Scan chains are stitched in the flow
  assign unused_scan_in = scan_in;
  assign scan_out       = 12'd0;

endmodule
