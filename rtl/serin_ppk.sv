// Serin-PPK compressed-sector page packer

module serin_ppk (
  input  logic           clk_core,

  input  logic           bf0_pk_valid,
  output logic           bf0_pk_ready,
  input  logic [127:0]   bf0_pk_data,
  input  logic           bf0_pk_first,
  input  logic [63:0]    bf0_pk_desc,
  output logic           bf0_up_valid,
  input  logic           bf0_up_ready,
  output logic [127:0]   bf0_up_data,
  output logic           bf0_up_first,
  output logic           bf0_up_last,
  output logic [4:0]     bf0_up_bytes,
  output logic [47:0]    bf0_up_lba,
  output logic [1:0]     bf0_up_port,
  output logic [3:0]     bf0_up_tag,
  output logic           bf0_up_raw,
  output logic [1:0]     bf0_up_status,
  input  logic [3:0]     bf0_ur_valid,
  output logic [3:0]     bf0_ur_ready,
  input  logic [3:0][47:0] bf0_ur_lba,
  input  logic [3:0][3:0] bf0_ur_tag,
  input  logic [3:0][7:0] bf0_ur_index,
  input  logic [3:0]     bf0_ur_last,

  input  logic           bf1_pk_valid,
  output logic           bf1_pk_ready,
  input  logic [127:0]   bf1_pk_data,
  input  logic           bf1_pk_first,
  input  logic [63:0]    bf1_pk_desc,
  output logic           bf1_up_valid,
  input  logic           bf1_up_ready,
  output logic [127:0]   bf1_up_data,
  output logic           bf1_up_first,
  output logic           bf1_up_last,
  output logic [4:0]     bf1_up_bytes,
  output logic [47:0]    bf1_up_lba,
  output logic [1:0]     bf1_up_port,
  output logic [3:0]     bf1_up_tag,
  output logic           bf1_up_raw,
  output logic [1:0]     bf1_up_status,
  input  logic [3:0]     bf1_ur_valid,
  output logic [3:0]     bf1_ur_ready,
  input  logic [3:0][47:0] bf1_ur_lba,
  input  logic [3:0][3:0] bf1_ur_tag,
  input  logic [3:0][7:0] bf1_ur_index,
  input  logic [3:0]     bf1_ur_last,

  input  logic           bf2_pk_valid,
  output logic           bf2_pk_ready,
  input  logic [127:0]   bf2_pk_data,
  input  logic           bf2_pk_first,
  input  logic [63:0]    bf2_pk_desc,
  output logic           bf2_up_valid,
  input  logic           bf2_up_ready,
  output logic [127:0]   bf2_up_data,
  output logic           bf2_up_first,
  output logic           bf2_up_last,
  output logic [4:0]     bf2_up_bytes,
  output logic [47:0]    bf2_up_lba,
  output logic [1:0]     bf2_up_port,
  output logic [3:0]     bf2_up_tag,
  output logic           bf2_up_raw,
  output logic [1:0]     bf2_up_status,
  input  logic [3:0]     bf2_ur_valid,
  output logic [3:0]     bf2_ur_ready,
  input  logic [3:0][47:0] bf2_ur_lba,
  input  logic [3:0][3:0] bf2_ur_tag,
  input  logic [3:0][7:0] bf2_ur_index,
  input  logic [3:0]     bf2_ur_last,

  input  logic           bf3_pk_valid,
  output logic           bf3_pk_ready,
  input  logic [127:0]   bf3_pk_data,
  input  logic           bf3_pk_first,
  input  logic [63:0]    bf3_pk_desc,
  output logic           bf3_up_valid,
  input  logic           bf3_up_ready,
  output logic [127:0]   bf3_up_data,
  output logic           bf3_up_first,
  output logic           bf3_up_last,
  output logic [4:0]     bf3_up_bytes,
  output logic [47:0]    bf3_up_lba,
  output logic [1:0]     bf3_up_port,
  output logic [3:0]     bf3_up_tag,
  output logic           bf3_up_raw,
  output logic [1:0]     bf3_up_status,
  input  logic [3:0]     bf3_ur_valid,
  output logic [3:0]     bf3_ur_ready,
  input  logic [3:0][47:0] bf3_ur_lba,
  input  logic [3:0][3:0] bf3_ur_tag,
  input  logic [3:0][7:0] bf3_ur_index,
  input  logic [3:0]     bf3_ur_last,

  output logic           fs0_tx_valid,
  input  logic           fs0_tx_ready,
  output logic [127:0]   fs0_tx_data,
  output logic           fs0_tx_first,
  output logic           fs0_tx_last,
  output logic [1:0]     fs0_tx_lane,
  output logic [1:0]     fs0_tx_page,
  input  logic           fs0_rx_valid,
  output logic           fs0_rx_ready,
  input  logic [127:0]   fs0_rx_data,
  input  logic           fs0_rx_first,
  input  logic           fs0_rx_last,
  input  logic [1:0]     fs0_rx_lane,
  input  logic [3:0]     fs0_rx_tag,
  input  logic [7:0]     fs0_rx_index,
  input  logic           fs0_rx_sor,
  input  logic           fs0_rx_eor,

  output logic           fs1_tx_valid,
  input  logic           fs1_tx_ready,
  output logic [127:0]   fs1_tx_data,
  output logic           fs1_tx_first,
  output logic           fs1_tx_last,
  output logic [1:0]     fs1_tx_lane,
  output logic [1:0]     fs1_tx_page,
  input  logic           fs1_rx_valid,
  output logic           fs1_rx_ready,
  input  logic [127:0]   fs1_rx_data,
  input  logic           fs1_rx_first,
  input  logic           fs1_rx_last,
  input  logic [1:0]     fs1_rx_lane,
  input  logic [3:0]     fs1_rx_tag,
  input  logic [7:0]     fs1_rx_index,
  input  logic           fs1_rx_sor,
  input  logic           fs1_rx_eor,

  output logic           fs2_tx_valid,
  input  logic           fs2_tx_ready,
  output logic [127:0]   fs2_tx_data,
  output logic           fs2_tx_first,
  output logic           fs2_tx_last,
  output logic [1:0]     fs2_tx_lane,
  output logic [1:0]     fs2_tx_page,
  input  logic           fs2_rx_valid,
  output logic           fs2_rx_ready,
  input  logic [127:0]   fs2_rx_data,
  input  logic           fs2_rx_first,
  input  logic           fs2_rx_last,
  input  logic [1:0]     fs2_rx_lane,
  input  logic [3:0]     fs2_rx_tag,
  input  logic [7:0]     fs2_rx_index,
  input  logic           fs2_rx_sor,
  input  logic           fs2_rx_eor,

  output logic           fs3_tx_valid,
  input  logic           fs3_tx_ready,
  output logic [127:0]   fs3_tx_data,
  output logic           fs3_tx_first,
  output logic           fs3_tx_last,
  output logic [1:0]     fs3_tx_lane,
  output logic [1:0]     fs3_tx_page,
  input  logic           fs3_rx_valid,
  output logic           fs3_rx_ready,
  input  logic [127:0]   fs3_rx_data,
  input  logic           fs3_rx_first,
  input  logic           fs3_rx_last,
  input  logic [1:0]     fs3_rx_lane,
  input  logic [3:0]     fs3_rx_tag,
  input  logic [7:0]     fs3_rx_index,
  input  logic           fs3_rx_sor,
  input  logic           fs3_rx_eor,

  input  logic           clk_ring,
  input  logic           rst_core_n,
  input  logic           rst_ring_n,
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,
  input  logic           scan_en,
  input  logic [53:0]    scan_in,
  output logic [53:0]    scan_out
);

  logic rst_core_sync_n;
  logic rst_ring_sync_n;
  logic rst_core;
  logic [3:0] rst_lane;
  logic rst_ring;
  logic rst;
  logic rst_node;

  logic [3:0]        lane_tx_valid;
  logic [3:0]        lane_tx_ready;
  logic [3:0][127:0] lane_tx_data;
  logic [3:0]        lane_tx_first;
  logic [3:0]        lane_tx_last;
  logic [3:0][1:0]   lane_tx_page;

  logic [3:0]        offer_valid;
  logic [3:0]        offer_ready;
  logic [3:0][127:0] offer_data;
  logic [3:0]        offer_first;
  logic [3:0]        offer_last;
  logic [3:0][1:0]   offer_page;

  logic [3:0]        fill_valid;
  logic [3:0]        fill_sel;
  logic [3:0][7:0]   write_addr;
  logic [3:0][127:0] write_data;
  logic [7:0]        bank_write;
  logic [3:0]        slot_done;
  logic [3:0][15:0]  slot_offset;
  logic [3:0]        slot_sor;
  logic [3:0]        slot_eor;
  logic [3:0][1:0]   slot_port;
  logic [3:0][3:0]   slot_tag;
  logic [3:0][7:0]   slot_index;
  logic [3:0]        slot_release;
  logic [3:0]        order_error;

  logic [7:0]        lane_bank_ce;
  logic [7:0][7:0]   lane_bank_addr;
  logic [7:0][127:0] bank_rdata;

  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0][127:0] rx_data;
  logic [3:0]        rx_last;
  logic [3:0][1:0]   rx_lane;
  logic [3:0][3:0]   rx_tag;
  logic [3:0][7:0]   rx_index;
  logic [3:0]        rx_sor;
  logic [3:0]        rx_eor;

  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  logic [3:0][127:0] tx_data;
  logic [3:0]        tx_first;
  logic [3:0]        tx_last;
  logic [3:0][1:0]   tx_lane;
  logic [3:0][1:0]   tx_page;

  logic [4:0]        ring_valid;
  logic [4:0][7:0]   ring_data;

  logic [7:0]        route;
  logic              reg_req;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic [1:0]        reg_status;
  logic              access_valid;
  logic              access_write;
  logic [7:0]        access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic              access_hit;

  logic [5:0]        unused_scan_in;

  // Synchronize and stage the resets
  // The top's own logic takes one more stage so that it leaves reset with the lanes.
  ppk_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (rst_core_sync_n)
  );

  ppk_sync u_ring_sync (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (rst_ring_sync_n)
  );

  ppk_reset_stage u_core_reset (
    .clk     (clk_core),
    .rst_in  (!rst_core_sync_n),
    .rst_out (rst_core)
  );

  ppk_reset_stage u_ring_reset (
    .clk     (clk_ring),
    .rst_in  (!rst_ring_sync_n),
    .rst_out (rst_ring)
  );

  // Give each lane a core reset stage of its own
  // One stage for all four lanes sits hundreds of microns from the outer lanes' pins.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    ppk_reset_stage u_stage (
      .clk     (clk_core),
      .rst_in  (!rst_core_sync_n),
      .rst_out (rst_lane[lane])
    );
  end

  ppk_reset_stage u_core_reset_top (
    .clk     (clk_core),
    .rst_in  (rst_core),
    .rst_out (rst)
  );

  ppk_reset_stage u_ring_reset_top (
    .clk     (clk_ring),
    .rst_in  (rst_ring),
    .rst_out (rst_node)
  );

  // Lanes
  ppk_lane u_lane0 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core       (rst_lane[0]),
    .rst_ring       (rst_ring),
    .lane_id        (2'd0),
    .bf_pk_valid    (bf0_pk_valid),
    .bf_pk_ready    (bf0_pk_ready),
    .bf_pk_data     (bf0_pk_data),
    .bf_pk_first    (bf0_pk_first),
    .bf_pk_desc     (bf0_pk_desc),
    .bf_up_valid    (bf0_up_valid),
    .bf_up_ready    (bf0_up_ready),
    .bf_up_data     (bf0_up_data),
    .bf_up_first    (bf0_up_first),
    .bf_up_last     (bf0_up_last),
    .bf_up_bytes    (bf0_up_bytes),
    .bf_up_lba      (bf0_up_lba),
    .bf_up_port     (bf0_up_port),
    .bf_up_tag      (bf0_up_tag),
    .bf_up_raw      (bf0_up_raw),
    .bf_up_status   (bf0_up_status),
    .bf_ur_valid    (bf0_ur_valid),
    .bf_ur_ready    (bf0_ur_ready),
    .bf_ur_lba      (bf0_ur_lba),
    .bf_ur_tag      (bf0_ur_tag),
    .bf_ur_index    (bf0_ur_index),
    .bf_ur_last     (bf0_ur_last),
    .tx_valid       (lane_tx_valid[0]),
    .tx_ready       (lane_tx_ready[0]),
    .tx_data        (lane_tx_data[0]),
    .tx_first       (lane_tx_first[0]),
    .tx_last        (lane_tx_last[0]),
    .tx_page        (lane_tx_page[0]),
    .fill_valid     (fill_valid[0]),
    .fill_sel       (fill_sel[0]),
    .fill_addr      (write_addr[0]),
    .fill_data      (write_data[0]),
    .slot_done      (slot_done[0]),
    .slot_offset    (slot_offset[0]),
    .slot_sor       (slot_sor[0]),
    .slot_eor       (slot_eor[0]),
    .slot_port      (slot_port[0]),
    .slot_tag       (slot_tag[0]),
    .slot_index     (slot_index[0]),
    .slot_release   (slot_release[0]),
    .bank0_ce       (lane_bank_ce[0]),
    .bank0_addr     (lane_bank_addr[0]),
    .bank0_rdata    (bank_rdata[0]),
    .bank1_ce       (lane_bank_ce[1]),
    .bank1_addr     (lane_bank_addr[1]),
    .bank1_rdata    (bank_rdata[1]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:0]),
    .scan_out       (scan_out[11:0])
  );

  ppk_lane u_lane1 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core       (rst_lane[1]),
    .rst_ring       (rst_ring),
    .lane_id        (2'd1),
    .bf_pk_valid    (bf1_pk_valid),
    .bf_pk_ready    (bf1_pk_ready),
    .bf_pk_data     (bf1_pk_data),
    .bf_pk_first    (bf1_pk_first),
    .bf_pk_desc     (bf1_pk_desc),
    .bf_up_valid    (bf1_up_valid),
    .bf_up_ready    (bf1_up_ready),
    .bf_up_data     (bf1_up_data),
    .bf_up_first    (bf1_up_first),
    .bf_up_last     (bf1_up_last),
    .bf_up_bytes    (bf1_up_bytes),
    .bf_up_lba      (bf1_up_lba),
    .bf_up_port     (bf1_up_port),
    .bf_up_tag      (bf1_up_tag),
    .bf_up_raw      (bf1_up_raw),
    .bf_up_status   (bf1_up_status),
    .bf_ur_valid    (bf1_ur_valid),
    .bf_ur_ready    (bf1_ur_ready),
    .bf_ur_lba      (bf1_ur_lba),
    .bf_ur_tag      (bf1_ur_tag),
    .bf_ur_index    (bf1_ur_index),
    .bf_ur_last     (bf1_ur_last),
    .tx_valid       (lane_tx_valid[1]),
    .tx_ready       (lane_tx_ready[1]),
    .tx_data        (lane_tx_data[1]),
    .tx_first       (lane_tx_first[1]),
    .tx_last        (lane_tx_last[1]),
    .tx_page        (lane_tx_page[1]),
    .fill_valid     (fill_valid[1]),
    .fill_sel       (fill_sel[1]),
    .fill_addr      (write_addr[1]),
    .fill_data      (write_data[1]),
    .slot_done      (slot_done[1]),
    .slot_offset    (slot_offset[1]),
    .slot_sor       (slot_sor[1]),
    .slot_eor       (slot_eor[1]),
    .slot_port      (slot_port[1]),
    .slot_tag       (slot_tag[1]),
    .slot_index     (slot_index[1]),
    .slot_release   (slot_release[1]),
    .bank0_ce       (lane_bank_ce[2]),
    .bank0_addr     (lane_bank_addr[2]),
    .bank0_rdata    (bank_rdata[2]),
    .bank1_ce       (lane_bank_ce[3]),
    .bank1_addr     (lane_bank_addr[3]),
    .bank1_rdata    (bank_rdata[3]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12])
  );

  ppk_lane u_lane2 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core       (rst_lane[2]),
    .rst_ring       (rst_ring),
    .lane_id        (2'd2),
    .bf_pk_valid    (bf2_pk_valid),
    .bf_pk_ready    (bf2_pk_ready),
    .bf_pk_data     (bf2_pk_data),
    .bf_pk_first    (bf2_pk_first),
    .bf_pk_desc     (bf2_pk_desc),
    .bf_up_valid    (bf2_up_valid),
    .bf_up_ready    (bf2_up_ready),
    .bf_up_data     (bf2_up_data),
    .bf_up_first    (bf2_up_first),
    .bf_up_last     (bf2_up_last),
    .bf_up_bytes    (bf2_up_bytes),
    .bf_up_lba      (bf2_up_lba),
    .bf_up_port     (bf2_up_port),
    .bf_up_tag      (bf2_up_tag),
    .bf_up_raw      (bf2_up_raw),
    .bf_up_status   (bf2_up_status),
    .bf_ur_valid    (bf2_ur_valid),
    .bf_ur_ready    (bf2_ur_ready),
    .bf_ur_lba      (bf2_ur_lba),
    .bf_ur_tag      (bf2_ur_tag),
    .bf_ur_index    (bf2_ur_index),
    .bf_ur_last     (bf2_ur_last),
    .tx_valid       (lane_tx_valid[2]),
    .tx_ready       (lane_tx_ready[2]),
    .tx_data        (lane_tx_data[2]),
    .tx_first       (lane_tx_first[2]),
    .tx_last        (lane_tx_last[2]),
    .tx_page        (lane_tx_page[2]),
    .fill_valid     (fill_valid[2]),
    .fill_sel       (fill_sel[2]),
    .fill_addr      (write_addr[2]),
    .fill_data      (write_data[2]),
    .slot_done      (slot_done[2]),
    .slot_offset    (slot_offset[2]),
    .slot_sor       (slot_sor[2]),
    .slot_eor       (slot_eor[2]),
    .slot_port      (slot_port[2]),
    .slot_tag       (slot_tag[2]),
    .slot_index     (slot_index[2]),
    .slot_release   (slot_release[2]),
    .bank0_ce       (lane_bank_ce[4]),
    .bank0_addr     (lane_bank_addr[4]),
    .bank0_rdata    (bank_rdata[4]),
    .bank1_ce       (lane_bank_ce[5]),
    .bank1_addr     (lane_bank_addr[5]),
    .bank1_rdata    (bank_rdata[5]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24])
  );

  ppk_lane u_lane3 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core       (rst_lane[3]),
    .rst_ring       (rst_ring),
    .lane_id        (2'd3),
    .bf_pk_valid    (bf3_pk_valid),
    .bf_pk_ready    (bf3_pk_ready),
    .bf_pk_data     (bf3_pk_data),
    .bf_pk_first    (bf3_pk_first),
    .bf_pk_desc     (bf3_pk_desc),
    .bf_up_valid    (bf3_up_valid),
    .bf_up_ready    (bf3_up_ready),
    .bf_up_data     (bf3_up_data),
    .bf_up_first    (bf3_up_first),
    .bf_up_last     (bf3_up_last),
    .bf_up_bytes    (bf3_up_bytes),
    .bf_up_lba      (bf3_up_lba),
    .bf_up_port     (bf3_up_port),
    .bf_up_tag      (bf3_up_tag),
    .bf_up_raw      (bf3_up_raw),
    .bf_up_status   (bf3_up_status),
    .bf_ur_valid    (bf3_ur_valid),
    .bf_ur_ready    (bf3_ur_ready),
    .bf_ur_lba      (bf3_ur_lba),
    .bf_ur_tag      (bf3_ur_tag),
    .bf_ur_index    (bf3_ur_index),
    .bf_ur_last     (bf3_ur_last),
    .tx_valid       (lane_tx_valid[3]),
    .tx_ready       (lane_tx_ready[3]),
    .tx_data        (lane_tx_data[3]),
    .tx_first       (lane_tx_first[3]),
    .tx_last        (lane_tx_last[3]),
    .tx_page        (lane_tx_page[3]),
    .fill_valid     (fill_valid[3]),
    .fill_sel       (fill_sel[3]),
    .fill_addr      (write_addr[3]),
    .fill_data      (write_data[3]),
    .slot_done      (slot_done[3]),
    .slot_offset    (slot_offset[3]),
    .slot_sor       (slot_sor[3]),
    .slot_eor       (slot_eor[3]),
    .slot_port      (slot_port[3]),
    .slot_tag       (slot_tag[3]),
    .slot_index     (slot_index[3]),
    .slot_release   (slot_release[3]),
    .bank0_ce       (lane_bank_ce[6]),
    .bank0_addr     (lane_bank_addr[6]),
    .bank0_rdata    (bank_rdata[6]),
    .bank1_ce       (lane_bank_ce[7]),
    .bank1_addr     (lane_bank_addr[7]),
    .bank1_rdata    (bank_rdata[7]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36])
  );

  // Bank memories
  // A bank is written by the fill path and read by its lane, never both in one cycle.
  ppk_sram_256x128 u_bank0 (
    .clk   (clk_core),
    .ce    (bank_write[0] || lane_bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_write[0] ? write_addr[0] : lane_bank_addr[0]),
    .wdata (write_data[0]),
    .rdata (bank_rdata[0])
  );

  ppk_sram_256x128 u_bank1 (
    .clk   (clk_core),
    .ce    (bank_write[1] || lane_bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_write[1] ? write_addr[0] : lane_bank_addr[1]),
    .wdata (write_data[0]),
    .rdata (bank_rdata[1])
  );

  ppk_sram_256x128 u_bank2 (
    .clk   (clk_core),
    .ce    (bank_write[2] || lane_bank_ce[2]),
    .we    (bank_write[2]),
    .addr  (bank_write[2] ? write_addr[1] : lane_bank_addr[2]),
    .wdata (write_data[1]),
    .rdata (bank_rdata[2])
  );

  ppk_sram_256x128 u_bank3 (
    .clk   (clk_core),
    .ce    (bank_write[3] || lane_bank_ce[3]),
    .we    (bank_write[3]),
    .addr  (bank_write[3] ? write_addr[1] : lane_bank_addr[3]),
    .wdata (write_data[1]),
    .rdata (bank_rdata[3])
  );

  ppk_sram_256x128 u_bank4 (
    .clk   (clk_core),
    .ce    (bank_write[4] || lane_bank_ce[4]),
    .we    (bank_write[4]),
    .addr  (bank_write[4] ? write_addr[2] : lane_bank_addr[4]),
    .wdata (write_data[2]),
    .rdata (bank_rdata[4])
  );

  ppk_sram_256x128 u_bank5 (
    .clk   (clk_core),
    .ce    (bank_write[5] || lane_bank_ce[5]),
    .we    (bank_write[5]),
    .addr  (bank_write[5] ? write_addr[2] : lane_bank_addr[5]),
    .wdata (write_data[2]),
    .rdata (bank_rdata[5])
  );

  ppk_sram_256x128 u_bank6 (
    .clk   (clk_core),
    .ce    (bank_write[6] || lane_bank_ce[6]),
    .we    (bank_write[6]),
    .addr  (bank_write[6] ? write_addr[3] : lane_bank_addr[6]),
    .wdata (write_data[3]),
    .rdata (bank_rdata[6])
  );

  ppk_sram_256x128 u_bank7 (
    .clk   (clk_core),
    .ce    (bank_write[7] || lane_bank_ce[7]),
    .we    (bank_write[7]),
    .addr  (bank_write[7] ? write_addr[3] : lane_bank_addr[7]),
    .wdata (write_data[3]),
    .rdata (bank_rdata[7])
  );

  // Flash-side ports
  ppk_fs_rx_port u_rx_port0 (
    .clk         (clk_core),
    .rst         (rst),
    .fs_rx_valid (fs0_rx_valid),
    .fs_rx_ready (fs0_rx_ready),
    .fs_rx_data  (fs0_rx_data),
    .fs_rx_first (fs0_rx_first),
    .fs_rx_last  (fs0_rx_last),
    .fs_rx_lane  (fs0_rx_lane),
    .fs_rx_tag   (fs0_rx_tag),
    .fs_rx_index (fs0_rx_index),
    .fs_rx_sor   (fs0_rx_sor),
    .fs_rx_eor   (fs0_rx_eor),
    .out_valid   (rx_valid[0]),
    .out_ready   (rx_ready[0]),
    .out_data    (rx_data[0]),
    .out_last    (rx_last[0]),
    .out_lane    (rx_lane[0]),
    .out_tag     (rx_tag[0]),
    .out_index   (rx_index[0]),
    .out_sor     (rx_sor[0]),
    .out_eor     (rx_eor[0])
  );

  ppk_fs_tx_port u_tx_port0 (
    .clk         (clk_core),
    .rst         (rst),
    .in_valid    (tx_valid[0]),
    .in_ready    (tx_ready[0]),
    .in_data     (tx_data[0]),
    .in_first    (tx_first[0]),
    .in_last     (tx_last[0]),
    .in_lane     (tx_lane[0]),
    .in_page     (tx_page[0]),
    .fs_tx_valid (fs0_tx_valid),
    .fs_tx_ready (fs0_tx_ready),
    .fs_tx_data  (fs0_tx_data),
    .fs_tx_first (fs0_tx_first),
    .fs_tx_last  (fs0_tx_last),
    .fs_tx_lane  (fs0_tx_lane),
    .fs_tx_page  (fs0_tx_page)
  );

  ppk_fs_rx_port u_rx_port1 (
    .clk         (clk_core),
    .rst         (rst),
    .fs_rx_valid (fs1_rx_valid),
    .fs_rx_ready (fs1_rx_ready),
    .fs_rx_data  (fs1_rx_data),
    .fs_rx_first (fs1_rx_first),
    .fs_rx_last  (fs1_rx_last),
    .fs_rx_lane  (fs1_rx_lane),
    .fs_rx_tag   (fs1_rx_tag),
    .fs_rx_index (fs1_rx_index),
    .fs_rx_sor   (fs1_rx_sor),
    .fs_rx_eor   (fs1_rx_eor),
    .out_valid   (rx_valid[1]),
    .out_ready   (rx_ready[1]),
    .out_data    (rx_data[1]),
    .out_last    (rx_last[1]),
    .out_lane    (rx_lane[1]),
    .out_tag     (rx_tag[1]),
    .out_index   (rx_index[1]),
    .out_sor     (rx_sor[1]),
    .out_eor     (rx_eor[1])
  );

  ppk_fs_tx_port u_tx_port1 (
    .clk         (clk_core),
    .rst         (rst),
    .in_valid    (tx_valid[1]),
    .in_ready    (tx_ready[1]),
    .in_data     (tx_data[1]),
    .in_first    (tx_first[1]),
    .in_last     (tx_last[1]),
    .in_lane     (tx_lane[1]),
    .in_page     (tx_page[1]),
    .fs_tx_valid (fs1_tx_valid),
    .fs_tx_ready (fs1_tx_ready),
    .fs_tx_data  (fs1_tx_data),
    .fs_tx_first (fs1_tx_first),
    .fs_tx_last  (fs1_tx_last),
    .fs_tx_lane  (fs1_tx_lane),
    .fs_tx_page  (fs1_tx_page)
  );

  ppk_fs_rx_port u_rx_port2 (
    .clk         (clk_core),
    .rst         (rst),
    .fs_rx_valid (fs2_rx_valid),
    .fs_rx_ready (fs2_rx_ready),
    .fs_rx_data  (fs2_rx_data),
    .fs_rx_first (fs2_rx_first),
    .fs_rx_last  (fs2_rx_last),
    .fs_rx_lane  (fs2_rx_lane),
    .fs_rx_tag   (fs2_rx_tag),
    .fs_rx_index (fs2_rx_index),
    .fs_rx_sor   (fs2_rx_sor),
    .fs_rx_eor   (fs2_rx_eor),
    .out_valid   (rx_valid[2]),
    .out_ready   (rx_ready[2]),
    .out_data    (rx_data[2]),
    .out_last    (rx_last[2]),
    .out_lane    (rx_lane[2]),
    .out_tag     (rx_tag[2]),
    .out_index   (rx_index[2]),
    .out_sor     (rx_sor[2]),
    .out_eor     (rx_eor[2])
  );

  ppk_fs_tx_port u_tx_port2 (
    .clk         (clk_core),
    .rst         (rst),
    .in_valid    (tx_valid[2]),
    .in_ready    (tx_ready[2]),
    .in_data     (tx_data[2]),
    .in_first    (tx_first[2]),
    .in_last     (tx_last[2]),
    .in_lane     (tx_lane[2]),
    .in_page     (tx_page[2]),
    .fs_tx_valid (fs2_tx_valid),
    .fs_tx_ready (fs2_tx_ready),
    .fs_tx_data  (fs2_tx_data),
    .fs_tx_first (fs2_tx_first),
    .fs_tx_last  (fs2_tx_last),
    .fs_tx_lane  (fs2_tx_lane),
    .fs_tx_page  (fs2_tx_page)
  );

  ppk_fs_rx_port u_rx_port3 (
    .clk         (clk_core),
    .rst         (rst),
    .fs_rx_valid (fs3_rx_valid),
    .fs_rx_ready (fs3_rx_ready),
    .fs_rx_data  (fs3_rx_data),
    .fs_rx_first (fs3_rx_first),
    .fs_rx_last  (fs3_rx_last),
    .fs_rx_lane  (fs3_rx_lane),
    .fs_rx_tag   (fs3_rx_tag),
    .fs_rx_index (fs3_rx_index),
    .fs_rx_sor   (fs3_rx_sor),
    .fs_rx_eor   (fs3_rx_eor),
    .out_valid   (rx_valid[3]),
    .out_ready   (rx_ready[3]),
    .out_data    (rx_data[3]),
    .out_last    (rx_last[3]),
    .out_lane    (rx_lane[3]),
    .out_tag     (rx_tag[3]),
    .out_index   (rx_index[3]),
    .out_sor     (rx_sor[3]),
    .out_eor     (rx_eor[3])
  );

  ppk_fs_tx_port u_tx_port3 (
    .clk         (clk_core),
    .rst         (rst),
    .in_valid    (tx_valid[3]),
    .in_ready    (tx_ready[3]),
    .in_data     (tx_data[3]),
    .in_first    (tx_first[3]),
    .in_last     (tx_last[3]),
    .in_lane     (tx_lane[3]),
    .in_page     (tx_page[3]),
    .fs_tx_valid (fs3_tx_valid),
    .fs_tx_ready (fs3_tx_ready),
    .fs_tx_data  (fs3_tx_data),
    .fs_tx_first (fs3_tx_first),
    .fs_tx_last  (fs3_tx_last),
    .fs_tx_lane  (fs3_tx_lane),
    .fs_tx_page  (fs3_tx_page)
  );

  // Register each lane's codeword stream
  // The slice keeps the outbound crossbar's grant logic out of the lane's tx_ready path.
  // Lanes 0 and 3 lie about 300 um from the column, too far for tx_ready to cross in one cycle
  // ahead of the lane's own logic, so their streams pass a relay slice near the lane first.
  for (genvar lane = 0; lane < 4; lane++) begin : g_codeword_skid
    logic         slice_valid;
    logic         slice_ready;
    logic [127:0] slice_data;
    logic         slice_first;
    logic         slice_last;
    logic [1:0]   slice_page;

    if (lane == 0 || lane == 3) begin : g_relay
      ppk_codeword_skid u_relay (
        .clk       (clk_core),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (lane_tx_valid[lane]),
        .in_ready  (lane_tx_ready[lane]),
        .in_data   (lane_tx_data[lane]),
        .in_first  (lane_tx_first[lane]),
        .in_last   (lane_tx_last[lane]),
        .in_page   (lane_tx_page[lane]),
        .out_valid (slice_valid),
        .out_ready (slice_ready),
        .out_data  (slice_data),
        .out_first (slice_first),
        .out_last  (slice_last),
        .out_page  (slice_page)
      );
    end else begin : g_direct
      assign slice_valid         = lane_tx_valid[lane];
      assign lane_tx_ready[lane] = slice_ready;
      assign slice_data          = lane_tx_data[lane];
      assign slice_first         = lane_tx_first[lane];
      assign slice_last          = lane_tx_last[lane];
      assign slice_page          = lane_tx_page[lane];
    end

    ppk_codeword_skid u_skid (
      .clk       (clk_core),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (slice_valid),
      .in_ready  (slice_ready),
      .in_data   (slice_data),
      .in_first  (slice_first),
      .in_last   (slice_last),
      .in_page   (slice_page),
      .out_valid (offer_valid[lane]),
      .out_ready (offer_ready[lane]),
      .out_data  (offer_data[lane]),
      .out_first (offer_first[lane]),
      .out_last  (offer_last[lane]),
      .out_page  (offer_page[lane])
    );
  end

  // Crossbars
  ppk_inbound_xbar u_inbound_xbar (
    .clk          (clk_core),
    .rst          (rst),
    .port_valid   (rx_valid),
    .port_ready   (rx_ready),
    .port_data    (rx_data),
    .port_last    (rx_last),
    .port_lane    (rx_lane),
    .port_tag     (rx_tag),
    .port_index   (rx_index),
    .port_sor     (rx_sor),
    .port_eor     (rx_eor),
    .fill_valid   (fill_valid),
    .fill_sel     (fill_sel),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .bank_write   (bank_write),
    .slot_done    (slot_done),
    .slot_offset  (slot_offset),
    .slot_sor     (slot_sor),
    .slot_eor     (slot_eor),
    .slot_port    (slot_port),
    .slot_tag     (slot_tag),
    .slot_index   (slot_index),
    .slot_release (slot_release),
    .order_error  (order_error)
  );

  ppk_outbound_xbar u_outbound_xbar (
    .clk        (clk_core),
    .rst        (rst),
    .route      (route),
    .lane_valid (offer_valid),
    .lane_ready (offer_ready),
    .lane_data  (offer_data),
    .lane_first (offer_first),
    .lane_last  (offer_last),
    .lane_page  (offer_page),
    .port_valid (tx_valid),
    .port_ready (tx_ready),
    .port_data  (tx_data),
    .port_first (tx_first),
    .port_last  (tx_last),
    .port_lane  (tx_lane),
    .port_page  (tx_page)
  );

  // Registers
  ppk_ring_node u_ring_node (
    .clk_ring            (clk_ring),
    .rst_ring            (rst_node),
    .node_id             (3'd0),
    .core_in_reset_async (rst),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_valid[0]),
    .ring_out_data       (ring_data[0]),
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

  ppk_top_regs u_regs (
    .clk          (clk_core),
    .rst          (rst),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_hit   (access_hit),
    .order_error  (order_error),
    .route        (route)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = ring_data[4];

  // Scan chains are stitched in the flow
  assign unused_scan_in  = scan_in[53:48];
  assign scan_out[53:48] = 6'd0;

endmodule

