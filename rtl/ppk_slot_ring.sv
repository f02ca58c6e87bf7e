// Slot ring

module ppk_slot_ring (
  input  logic             clk,
  input  logic             rst,
  input  logic             slot_done,
  input  logic [15:0]      slot_offset,
  input  logic             slot_sor,
  input  logic             slot_eor,
  input  logic [1:0]       slot_port,
  input  logic [3:0]       slot_tag,
  input  logic [7:0]       slot_index,
  input  logic [2:0]       walk_mark,
  input  logic             merge_busy,
  input  logic [2:0]       merge_seq,
  input  logic             queue_valid,
  input  logic [2:0]       queue_seq,
  output logic             slot_release,
  output logic [2:0]       slots_held,
  output logic [2:0]       fill_seq,
  output logic [3:0][15:0] meta_offset,
  output logic [3:0]       meta_sor,
  output logic [3:0]       meta_eor,
  output logic [3:0][1:0]  meta_port,
  output logic [3:0][3:0]  meta_tag,
  output logic [3:0][7:0]  meta_index
);

  logic [2:0] release_seq;
  logic [2:0] merge_mark;
  logic [2:0] walk_distance;
  logic [2:0] merge_distance;
  logic       release_now;

  assign slots_held = fill_seq - release_seq;

  // Take the head entry as the merge mark whatever its kind, because an END
  // entry at the head may have sector entries behind it.
  always_comb begin
    if (merge_busy) begin
      merge_mark = merge_seq;
    end else if (queue_valid) begin
      merge_mark = queue_seq;
    end else begin
      merge_mark = walk_mark;
    end
  end

  // Release the oldest slot once both marks lie past it
  assign walk_distance  = walk_mark - release_seq;
  assign merge_distance = merge_mark - release_seq;
  assign release_now    = (slots_held != 3'd0)
                          && (walk_distance != 3'd0) && (walk_distance <= 3'd4)
                          && (merge_distance != 3'd0) && (merge_distance <= 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_seq     <= 3'd0;
      release_seq  <= 3'd0;
      slot_release <= 1'b0;
    end else begin
      if (slot_done) begin
        fill_seq <= fill_seq + 3'd1;
      end
      if (release_now) begin
        release_seq <= release_seq + 3'd1;
      end
      slot_release <= release_now;
    end
  end

  // Store the report of each filled slot
  always_ff @(posedge clk) begin
    if (rst) begin
      meta_sor <= 4'd0;
      meta_eor <= 4'd0;
    end else if (slot_done) begin
      meta_sor[fill_seq[1:0]] <= slot_sor;
      meta_eor[fill_seq[1:0]] <= slot_eor;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) begin
      meta_offset[fill_seq[1:0]] <= slot_offset;
      meta_port[fill_seq[1:0]]   <= slot_port;
      meta_tag[fill_seq[1:0]]    <= slot_tag;
      meta_index[fill_seq[1:0]]  <= slot_index;
    end
  end

endmodule
