// Unpack locate side

module ppk_unpack_locate #(
  parameter int SECTOR_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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
  input  logic         mrd_valid,
  input  logic [1:0]   mrd_slot,
  input  logic [7:0]   mrd_word,
  output logic [127:0] mrd_data,
  input  logic         merge_busy,
  input  logic [2:0]   merge_seq,
  output logic         q_valid,
  input  logic         q_ready,
  output logic         q_end,
  output logic [2:0]   q_seq,
  output logic [11:0]  q_offset,
  output logic [12:0]  q_length,
  output logic         q_raw,
  output logic [31:0]  q_lba,
  output logic [1:0]   q_port,
  output logic [3:0]   q_tag,
  output logic [7:0]   q_index,
  output logic         header_error,
  output logic [2:0]   slots_held,
  output logic [4:0]   queue_entries,
  output logic         idle
);

  localparam int ENTRY_BITS = 76;

  logic [2:0]            fill_seq;
  logic [3:0][15:0]      meta_offset;
  logic [3:0]            meta_sor;
  logic [3:0]            meta_eor;
  logic [3:0][1:0]       meta_port;
  logic [3:0][3:0]       meta_tag;
  logic [3:0][7:0]       meta_index;
  logic                  release_pulse;

  logic [3:0]            walk_target;
  logic [1:0]            walk_slot;
  logic [7:0]            walk_word;
  logic                  walk_chain;
  logic [3:0][7:0]       walk_chain_word;
  logic                  walk_grant;
  logic [127:0]          walk_data;
  logic [2:0]            walk_mark;
  logic                  walk_idle;

  logic                  push_valid;
  logic [ENTRY_BITS-1:0] push_entry;
  logic                  queue_valid;
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  queue_full;
  logic                  queue_pop;

  ppk_slot_ring u_slot_ring (
    .clk          (clk),
    .rst          (rst),
    .slot_done    (slot_done),
    .slot_offset  (slot_offset),
    .slot_sor     (slot_sor),
    .slot_eor     (slot_eor),
    .slot_port    (slot_port),
    .slot_tag     (slot_tag),
    .slot_index   (slot_index),
    .walk_mark    (walk_mark),
    .merge_busy   (merge_busy),
    .merge_seq    (merge_seq),
    .queue_valid  (queue_valid),
    .queue_seq    (q_seq),
    .slot_release (release_pulse),
    .slots_held   (slots_held),
    .fill_seq     (fill_seq),
    .meta_offset  (meta_offset),
    .meta_sor     (meta_sor),
    .meta_eor     (meta_eor),
    .meta_port    (meta_port),
    .meta_tag     (meta_tag),
    .meta_index   (meta_index)
  );

  ppk_slot_memory u_slot_memory (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_sel        (fill_sel),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .mrd_valid       (mrd_valid),
    .mrd_slot        (mrd_slot),
    .mrd_word        (mrd_word),
    .mrd_data        (mrd_data),
    .walk_target     (walk_target),
    .walk_slot       (walk_slot),
    .walk_word       (walk_word),
    .walk_chain      (walk_chain),
    .walk_chain_word (walk_chain_word),
    .walk_grant      (walk_grant),
    .walk_data       (walk_data),
    .bank0_ce        (bank0_ce),
    .bank0_addr      (bank0_addr),
    .bank0_rdata     (bank0_rdata),
    .bank1_ce        (bank1_ce),
    .bank1_addr      (bank1_addr),
    .bank1_rdata     (bank1_rdata)
  );

  ppk_header_walker u_header_walker (
    .clk             (clk),
    .rst             (rst),
    .fill_seq        (fill_seq),
    .meta_offset     (meta_offset),
    .meta_sor        (meta_sor),
    .meta_eor        (meta_eor),
    .meta_port       (meta_port),
    .meta_tag        (meta_tag),
    .meta_index      (meta_index),
    .walk_target     (walk_target),
    .walk_slot       (walk_slot),
    .walk_word       (walk_word),
    .walk_chain      (walk_chain),
    .walk_chain_word (walk_chain_word),
    .walk_grant      (walk_grant),
    .walk_data       (walk_data),
    .queue_full      (queue_full),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .walk_mark       (walk_mark),
    .header_error    (header_error),
    .walk_idle       (walk_idle)
  );

  ppk_sector_queue #(
    .DEPTH (SECTOR_QUEUE_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_sector_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (push_valid),
    .push_entry (push_entry),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_entry (queue_head),
    .full       (queue_full),
    .count      (queue_entries)
  );

  // Hold valid outputs low through reset
  assign q_valid      = queue_valid && !rst;
  assign queue_pop    = q_valid && q_ready;
  assign slot_release = release_pulse && !rst;

  assign {q_end, q_seq, q_offset, q_length, q_raw, q_lba, q_port, q_tag, q_index} = queue_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= (slots_held == 3'd0) && (queue_entries == 5'd0) && walk_idle;
    end
  end

endmodule
