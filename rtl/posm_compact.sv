// Compaction of the destuffed bytes and injection masks of the two frame segments of a word.
module posm_compact
  import posm_pkg::*;
  import posm_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // STAGE 5 LANE STREAM
  input  lane_word_t            word_in,
  input  frame_info_t           info_in,

  // STAGE 6 OUTPUT, BYTE 0 IN LANE 0
  output logic                  valid,
  output frame_info_t           info,
  output logic [TAG_BITS-1:0]   open_tag,
  output logic                  open_recover,   // the open frame is a recovery frame
  output logic [WORD_BITS-1:0]  open_data,      // bytes of the frame open at word start
  output logic [WORD_BITS-1:0]  open_mask,
  output logic [3:0]            open_count,
  output logic [WORD_BITS-1:0]  new_data,       // bytes of the frame that starts in the word
  output logic [WORD_BITS-1:0]  new_mask,
  output logic [3:0]            new_count
);

  // LANE VALUES AND MASKS
  logic [LANES-1:0]      open_lane;
  logic [LANES-1:0]      new_lane;
  logic [LANES-1:0][7:0] value;
  logic [LANES-1:0][7:0] mask;

  always_comb begin
    logic data_lane;
    for (int i = 0; i < LANES; i++) begin
      data_lane = (word_in.lane[i].cls == CLS_DATA) | (word_in.lane[i].cls == CLS_EDATA);
      open_lane[i] = data_lane & (word_in.lane[i].seg == SEG_OPEN);
      new_lane[i] = data_lane & (word_in.lane[i].seg == SEG_NEW);
      value[i] = word_in.lane[i].wire_byte ^ ((word_in.lane[i].cls == CLS_EDATA) ? 8'h20 : 8'h00);
      // The far end decodes the byte after a bad escape as the sent value XOR 0x20.
      if (word_in.lane[i].inj & (word_in.lane[i].itype == INJ_BADESC))
        mask[i] = word_in.lane[i].new_value ^ value[i] ^ 8'h20;
      else if (word_in.lane[i].inj & (word_in.lane[i].itype != INJ_ABORT))
        mask[i] = word_in.lane[i].new_value ^ value[i];
      else
        mask[i] = '0;
    end
  end

  // SCATTER BY SEGMENT OFFSET
  logic [LANES-1:0][7:0] open_value;
  logic [LANES-1:0][7:0] open_change;
  logic [LANES-1:0][7:0] new_value;
  logic [LANES-1:0][7:0] new_change;

  always_comb begin
    logic pick_open;
    logic pick_new;
    for (int j = 0; j < LANES; j++) begin
      open_value[j] = '0;
      open_change[j] = '0;
      new_value[j] = '0;
      new_change[j] = '0;
      for (int i = j; i < LANES; i++) begin
        pick_open = open_lane[i] & (word_in.lane[i].offs == 4'(j));
        pick_new = new_lane[i] & (word_in.lane[i].offs == 4'(j));
        open_value[j] = open_value[j] | ({8{pick_open}} & value[i]);
        open_change[j] = open_change[j] | ({8{pick_open}} & mask[i]);
        new_value[j] = new_value[j] | ({8{pick_new}} & value[i]);
        new_change[j] = new_change[j] | ({8{pick_new}} & mask[i]);
      end
    end
  end

  // STAGE 6 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= word_in.valid;
  end

  always_ff @(posedge clk) begin
    info <= info_in;
    open_tag <= word_in.open_tag;
    open_recover <= word_in.open_recover;
    open_data <= open_value;
    open_mask <= open_change;
    open_count <= count_lanes(open_lane);
    new_data <= new_value;
    new_mask <= new_change;
    new_count <= count_lanes(new_lane);
  end

endmodule
