// Pack codeword buffer and drain

module ppk_pack_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [7:0]   word_addr,
  input  logic [127:0] word_data,
  input  logic         word_last,
  input  logic [15:0]  word_offset,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_first,
  output logic         tx_last,
  output logic [1:0]   tx_page,
  output logic         idle
);

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [1:0]   page;
  } entry_t;

  logic [1:0]   bank_full;
  logic         fill_bank;
  logic [15:0]  bank_offset [2];
  logic [7:0]   bank_end [2];
  logic         write;

  logic         drain_bank;
  logic         drain_active;
  logic [7:0]   drain_word;
  logic [1:0]   page;
  logic         credit;
  logic         issue;

  logic [1:0]   sram_ce;
  logic [1:0]   sram_we;
  logic [7:0]   sram_addr [2];
  logic [127:0] sram_rdata [2];

  logic         read_valid;
  logic         read_bank;
  logic         read_first;
  logic         read_last;
  logic         read_zero;
  logic [1:0]   read_page;
  entry_t       arrival;

  entry_t       queue [3];
  logic [2:0]   queue_valid;
  logic [1:0]   count;
  logic         pop;
  logic [1:0]   slot_in;

  // Take words into the filling bank
  assign word_ready = !bank_full[fill_bank];
  assign write      = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (write && word_last) begin
      bank_offset[fill_bank] <= word_offset;
      bank_end[fill_bank]    <= word_addr;
    end
  end

  // Issue a read only when the queue has room for it and for the read in
  // flight, which keeps tx_ready off the SRAM enable
  assign count  = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  assign credit = ({1'b0, count} + {2'b00, read_valid}) <= 3'd2;
  assign issue  = credit && (drain_active || bank_full[drain_bank]);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full    <= 2'b00;
      fill_bank    <= 1'b0;
      drain_bank   <= 1'b0;
      drain_active <= 1'b0;
      drain_word   <= 8'd0;
      page         <= 2'd0;
    end else begin
      if (write && word_last) begin
        bank_full[fill_bank] <= 1'b1;
        fill_bank            <= !fill_bank;
      end
      if (issue) begin
        drain_word <= drain_word + 8'd1;
        if (drain_word == 8'd255) begin
          drain_active          <= 1'b0;
          bank_full[drain_bank] <= 1'b0;
          drain_bank            <= !drain_bank;
          page                  <= page + 2'd1;
        end else begin
          drain_active <= 1'b1;
        end
      end
    end
  end

  // Hand each bank to the drain while it holds a complete codeword
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign sram_ce[bank]   = (write && (fill_bank == 1'(bank))) || (issue && (drain_bank == 1'(bank)));
    assign sram_we[bank]   = write && (fill_bank == 1'(bank));
    assign sram_addr[bank] = bank_full[bank] ? drain_word : word_addr;

    ppk_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[bank]),
      .we    (sram_we[bank]),
      .addr  (sram_addr[bank]),
      .wdata (word_data),
      .rdata (sram_rdata[bank])
    );
  end

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank  <= drain_bank;
      read_first <= drain_word == 8'd0;
      read_last  <= drain_word == 8'd255;
      read_zero  <= drain_word > bank_end[drain_bank];
      read_page  <= page;
    end
  end

  // Put the offset field into word 0 and clear words past a flush
  always_comb begin
    arrival.data  = read_zero ? 128'd0 : sram_rdata[read_bank];
    arrival.first = read_first;
    arrival.last  = read_last;
    arrival.page  = read_page;
    if (read_first) begin
      arrival.data[15:0] = bank_offset[read_bank];
    end
  end

  // Queue words for tx, head in entry 0
  assign pop     = queue_valid[0] && tx_ready;
  assign slot_in = count - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 3'b000;
    end else begin
      for (int index = 0; index < 3; index++) begin
        queue_valid[index] <= (({1'b0, slot_in} + {2'b00, read_valid}) > 3'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && (slot_in == 2'd0)) begin
      queue[0] <= arrival;
    end else if (pop) begin
      queue[0] <= queue[1];
    end
    if (read_valid && (slot_in == 2'd1)) begin
      queue[1] <= arrival;
    end else if (pop) begin
      queue[1] <= queue[2];
    end
    if (read_valid && (slot_in == 2'd2)) begin
      queue[2] <= arrival;
    end
  end

  entry_t       head;

  assign head     = queue[0];
  assign tx_valid = queue_valid[0];
  assign tx_data  = head.data;
  assign tx_first = head.first;
  assign tx_last  = head.last;
  assign tx_page  = head.page;

  assign idle = (bank_full == 2'b00) && !read_valid && (queue_valid == 3'b000);

endmodule
