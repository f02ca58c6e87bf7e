// Unpack deliver side

module ppk_unpack_deliver (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic         q_end,
  input  logic [2:0]   q_seq,
  input  logic [11:0]  q_offset,
  input  logic [12:0]  q_length,
  input  logic         q_raw,
  input  logic [31:0]  q_lba,
  input  logic [1:0]   q_port,
  input  logic [3:0]   q_tag,
  input  logic [7:0]   q_index,

  output logic         mrd_valid,
  output logic [1:0]   mrd_slot,
  output logic [7:0]   mrd_word,
  input  logic [127:0] mrd_data,
  output logic         merge_busy,
  output logic [2:0]   merge_seq,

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

  output logic         sector_delivered,
  output logic         crc_error,
  output logic         lba_error,
  output logic         not_found,
  output logic         unrequested,
  output logic         idle
);

  typedef struct packed {
    logic        is_end;
    logic [31:0] lba;
    logic        raw;
    logic [1:0]  port;
    logic [3:0]  tag;
    logic [7:0]  index;
  } entry_t;

  logic         entry_push;
  logic         entry_room;
  entry_t       entry_in;
  logic         entry_valid;
  entry_t       entry_head;
  logic         entry_next_valid;
  entry_t       entry_next;
  logic         entry_pop;
  logic         entry_empty;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_last;
  logic [31:0]  beat_crc;
  logic         beat_pop;

  logic [3:0]       request_valid;
  logic [3:0][47:0] request_lba;
  logic [3:0][3:0]  request_tag;
  logic [3:0][7:0]  request_index;
  logic [3:0]       request_last;
  logic [3:0]       request_second_valid;
  logic [3:0][3:0]  request_second_tag;
  logic [3:0][7:0]  request_second_index;
  logic [3:0]       request_second_last;
  logic [3:0]       request_pop;

  logic         merge_idle;
  logic         checker_idle;

  // Merge
  ppk_merge_aligner u_merge (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_end      (q_end),
    .q_seq      (q_seq),
    .q_offset   (q_offset),
    .q_length   (q_length),
    .entry_push (entry_push),
    .entry_room (entry_room),
    .mrd_valid  (mrd_valid),
    .mrd_slot   (mrd_slot),
    .mrd_word   (mrd_word),
    .mrd_data   (mrd_data),
    .merge_busy (merge_busy),
    .merge_seq  (merge_seq),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_bytes (beat_bytes),
    .beat_last  (beat_last),
    .beat_crc   (beat_crc),
    .beat_pop   (beat_pop),
    .idle       (merge_idle)
  );

  // Keep entries in order
  assign entry_in = '{q_end, q_lba, q_raw, q_port, q_tag, q_index};

  ppk_deliver_entry_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (8)
  ) u_entries (
    .clk        (clk),
    .rst        (rst),
    .push       (entry_push),
    .push_data  (entry_in),
    .room       (entry_room),
    .pop        (entry_pop),
    .head_valid (entry_valid),
    .head_data  (entry_head),
    .next_valid (entry_next_valid),
    .next_data  (entry_next),
    .empty      (entry_empty)
  );

  // Requests
  ppk_request_queue u_requests (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bf_ur_valid  (bf_ur_valid),
    .bf_ur_ready  (bf_ur_ready),
    .bf_ur_lba    (bf_ur_lba),
    .bf_ur_tag    (bf_ur_tag),
    .bf_ur_index  (bf_ur_index),
    .bf_ur_last   (bf_ur_last),
    .head_valid   (request_valid),
    .head_lba     (request_lba),
    .head_tag     (request_tag),
    .head_index   (request_index),
    .head_last    (request_last),
    .second_valid (request_second_valid),
    .second_tag   (request_second_tag),
    .second_index (request_second_index),
    .second_last  (request_second_last),
    .pop          (request_pop)
  );

  // Check and respond
  ppk_sector_checker u_checker (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .entry_valid          (entry_valid),
    .entry_end            (entry_head.is_end),
    .entry_lba            (entry_head.lba),
    .entry_raw            (entry_head.raw),
    .entry_port           (entry_head.port),
    .entry_tag            (entry_head.tag),
    .entry_index          (entry_head.index),
    .entry_next_valid     (entry_next_valid),
    .entry_next_port      (entry_next.port),
    .entry_next_tag       (entry_next.tag),
    .entry_next_index     (entry_next.index),
    .entry_pop            (entry_pop),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_bytes           (beat_bytes),
    .beat_last            (beat_last),
    .beat_crc             (beat_crc),
    .beat_pop             (beat_pop),
    .request_valid        (request_valid),
    .request_lba          (request_lba),
    .request_tag          (request_tag),
    .request_index        (request_index),
    .request_last         (request_last),
    .request_second_valid (request_second_valid),
    .request_second_tag   (request_second_tag),
    .request_second_index (request_second_index),
    .request_second_last  (request_second_last),
    .request_pop          (request_pop),
    .bf_up_valid          (bf_up_valid),
    .bf_up_ready          (bf_up_ready),
    .bf_up_data           (bf_up_data),
    .bf_up_first          (bf_up_first),
    .bf_up_last           (bf_up_last),
    .bf_up_bytes          (bf_up_bytes),
    .bf_up_lba            (bf_up_lba),
    .bf_up_port           (bf_up_port),
    .bf_up_tag            (bf_up_tag),
    .bf_up_raw            (bf_up_raw),
    .bf_up_status         (bf_up_status),
    .sector_delivered     (sector_delivered),
    .crc_error            (crc_error),
    .lba_error            (lba_error),
    .not_found            (not_found),
    .unrequested          (unrequested),
    .idle                 (checker_idle)
  );

  assign idle = merge_idle && entry_empty && checker_idle;

endmodule
