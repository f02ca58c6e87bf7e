// Slot memories and read ports

module ppk_slot_memory (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            fill_valid,
  input  logic            fill_sel,
  input  logic [7:0]      fill_addr,
  input  logic [127:0]    fill_data,
  input  logic            mrd_valid,
  input  logic [1:0]      mrd_slot,
  input  logic [7:0]      mrd_word,
  output logic [127:0]    mrd_data,
  input  logic [3:0]      walk_target,
  input  logic [1:0]      walk_slot,
  input  logic [7:0]      walk_word,
  input  logic            walk_chain,
  input  logic [3:0][7:0] walk_chain_word,
  output logic            walk_grant,
  output logic [127:0]    walk_data,
  output logic            bank0_ce,
  output logic [7:0]      bank0_addr,
  input  logic [127:0]    bank0_rdata,
  output logic            bank1_ce,
  output logic [7:0]      bank1_addr,
  input  logic [127:0]    bank1_rdata
);

  logic              write_valid;
  logic              write_side;
  logic [7:0]        write_addr;
  logic [127:0]      write_data;
  logic              write_clk;

  logic [3:0]        fill_uses;
  logic [3:0]        merge_uses;
  logic [3:0]        busy;
  logic [3:0]        ce;
  logic [3:0][7:0]   addr;
  logic [1:0]        merge_source;
  logic [1:0]        walk_source;

  // Keep the addresses from registered sources and the selects apart from
  // the walker's sums, so that synthesis does not chain them behind the sums
  (* keep *) logic [3:0][7:0] held_addr;
  (* keep *) logic [3:0]      chain_select;

  logic [127:0]      data_a;
  logic [127:0]      data_b;
  logic [1:0]        bank_read;
  logic              bank0_clk;
  logic              bank1_clk;
  logic [127:0]      bank0_word;
  logic [127:0]      bank1_word;
  logic              merge_local;
  logic              local_clk;
  logic [127:0]      local_word;
  logic [1:0]        merge_late_source;
  logic [3:0][127:0] walk_slot_data;

  // Register the fill port
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_valid;
    end
  end

  ppk_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_side <= fill_sel;
    write_addr <= fill_addr;
    write_data <= fill_data;
  end

  // Arbitrate each memory: fill, then merge, then walker. A slot is filled
  // only while it is free, so the fill never meets a read and its priority
  // only guards the write. The walker's target line comes late in the cycle,
  // so it enters the enables with a single OR.
  assign fill_uses  = {1'b0, write_valid && write_side, 1'b0, write_valid && !write_side};
  assign merge_uses = mrd_valid ? (4'b0001 << mrd_slot) : 4'b0000;
  assign busy       = fill_uses | merge_uses;
  assign walk_grant = |(walk_target & ~busy);
  assign ce         = busy | walk_target;

  // Address each memory. The walker's add result comes late in the cycle,
  // so it enters last.
  assign held_addr[0] = fill_uses[0] ? write_addr : (merge_uses[0] ? mrd_word : walk_word);
  assign held_addr[1] = merge_uses[1] ? mrd_word : walk_word;
  assign held_addr[2] = fill_uses[2] ? write_addr : (merge_uses[2] ? mrd_word : walk_word);
  assign held_addr[3] = merge_uses[3] ? mrd_word : walk_word;

  assign chain_select = {4{walk_chain}} & ~busy;

  for (genvar memory = 0; memory < 4; memory++) begin : g_addr
    assign addr[memory] = chain_select[memory] ? walk_chain_word[memory] : held_addr[memory];
  end

  ppk_sram_256x128 u_sram_a (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (fill_uses[0]),
    .addr  (addr[0]),
    .wdata (write_data),
    .rdata (data_a)
  );

  ppk_sram_256x128 u_sram_b (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (fill_uses[2]),
    .addr  (addr[2]),
    .wdata (write_data),
    .rdata (data_b)
  );

  // Drive the top banks
  assign bank0_ce   = ce[1];
  assign bank0_addr = addr[1];
  assign bank1_ce   = ce[3];
  assign bank1_addr = addr[3];

  // Select read data by the slot of each reader's request
  always_ff @(posedge clk) begin
    if (mrd_valid) begin
      merge_source <= mrd_slot;
    end
    if (walk_grant) begin
      walk_source <= walk_slot;
    end
    merge_late_source <= merge_source;
  end

  // Register the bank read data at the lane input. The route from the
  // fabric column leaves no time for logic behind the pins, so the bank
  // slots return their data a cycle later than the local SRAMs.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read   <= 2'b00;
      merge_local <= 1'b0;
    end else begin
      bank_read   <= {ce[3], ce[1]};
      merge_local <= mrd_valid && !mrd_slot[0];
    end
  end

  ppk_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (bank_read[0]),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  ppk_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (bank_read[1]),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0_word <= bank0_rdata;
  end

  always_ff @(posedge bank1_clk) begin
    bank1_word <= bank1_rdata;
  end

  // Delay the merge's local reads to the latency of the bank slots
  ppk_clock_gate u_local_gate (
    .clk         (clk),
    .enable      (merge_local),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_word <= merge_source[1] ? data_b : data_a;
  end

  assign mrd_data = !merge_late_source[0] ? local_word
                  : (merge_late_source[1] ? bank1_word : bank0_word);

  // Pass the local SRAMs to the walker without a register
  assign walk_slot_data = {bank1_word, data_b, bank0_word, data_a};
  assign walk_data      = walk_slot_data[walk_source];

endmodule
