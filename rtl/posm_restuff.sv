// Restuffer with FCS replacement from the regeneration table.
module posm_restuff
  import posm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LANE STREAM
  input  back_word_t             lane_in,       // stage 15

  // REGENERATION TABLE, READ IN THE STAGE 16 CYCLE
  output logic [1:0]             regen_index,
  input  regen_entry_t           regen_entry,

  // PACKER
  output logic                   out_valid,     // stage 17
  output pack_lane_t [LANES-1:0] out_lane,

  // STATUS
  output logic                   regen_late     // recovery frame sent with its old FCS
);

  localparam int WIDE = INDEX_BITS + 1;

  // STAGE 16 PRECOMPUTATION
  // The frame that may take its FCS decision in this word is the open frame, unless the new
  // frame already reaches payload index 8. Both cannot happen in one word.
  logic             select_new;
  logic [WIDE-1:0]  select_base;
  logic [3:0]       last_offs;
  logic [LANES-1:0] select_lanes;
  logic [LANES-1:0] open_lanes;
  logic             any_flag;
  logic             first_escaped;

  always_comb begin
    select_new    = (lane_in.lane[LANES-1].seg == SEG_NEW) && (lane_in.lane[LANES-1].offs >= 4'd8);
    select_base   = select_new ? '0 : WIDE'(lane_in.open_base);
    last_offs     = '0;
    any_flag      = 1'b0;
    first_escaped = (lane_in.lane[0].seg == SEG_OPEN) && (lane_in.lane[0].cls == CLS_EDATA);
    for (int i = 0; i < LANES; i++) begin
      open_lanes[i]   = (lane_in.lane[i].seg == SEG_OPEN) && (lane_in.lane[i].cls != CLS_FLAG);
      select_lanes[i] = (lane_in.lane[i].seg == (select_new ? SEG_NEW : SEG_OPEN))
                        && (lane_in.lane[i].cls != CLS_FLAG);
      if (select_lanes[i]) begin
        last_offs = lane_in.lane[i].offs;
      end
      if (lane_in.lane[i].cls == CLS_FLAG) begin
        any_flag = 1'b1;
      end
    end
  end

  // Stage 16 keeps only the lane fields that the output needs.
  typedef struct packed {
    logic [7:0]  send_byte;
    logic        escaped;
    lane_class_t cls;
    logic        droppable;
    logic [3:0]  offs;
    logic        inj;
    logic [3:0]  slot;
  } stage_lane_t;

  stage_lane_t [LANES-1:0] lanes16;
  logic             close_recover16;
  logic             valid16;
  logic             select_new16;
  logic             select_recover16;  // selected frame is a recovery frame in this word
  logic [3:0]       select_tag16;
  logic [LANES-1:0] select_lanes16;
  logic [LANES-1:0] open_lanes16;
  logic             any_select16;
  logic             any_flag16;
  logic [WIDE-1:0]  first_fcs16;    // base + 4, the entry length at which lane offset 0 is FCS byte 0
  logic [WIDE-1:0]  beyond16;       // base + 20, no lane of the word reaches the FCS
  logic [WIDE-1:0]  last_fcs16;     // index of the last selected lane + 4
  logic [WIDE-1:0]  earlier_fcs16;  // index of the last lane in earlier words + 4

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lanes16[i].send_byte <= lane_in.lane[i].send_byte;
      lanes16[i].escaped   <= lane_in.lane[i].escaped;
      lanes16[i].cls       <= lane_in.lane[i].cls;
      lanes16[i].droppable <= lane_in.lane[i].droppable;
      lanes16[i].offs      <= lane_in.lane[i].offs;
      lanes16[i].inj       <= lane_in.lane[i].inj;
      lanes16[i].slot      <= lane_in.lane[i].slot;
    end
    close_recover16 <= lane_in.close_recover;
    select_new16   <= select_new;
    select_recover16 <= select_new ? lane_in.new_recover : lane_in.open_recover;
    select_tag16   <= select_new ? lane_in.new_tag : lane_in.open_tag;
    select_lanes16 <= select_lanes;
    open_lanes16   <= open_lanes;
    any_select16   <= |select_lanes;
    any_flag16     <= any_flag;
    first_fcs16    <= select_base + WIDE'(4);
    beyond16       <= select_base + WIDE'(20);
    last_fcs16     <= select_base + WIDE'(last_offs) + WIDE'(4);
    earlier_fcs16  <= select_new ? '0 : (select_base + WIDE'(3) + WIDE'(first_escaped));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid16 <= 1'b0;
    end else begin
      valid16 <= lane_in.valid;
    end
  end

  assign regen_index = select_tag16[1:0];

  // FCS REPLACEMENT STATE
  logic        replacing;      // open frame has its FCS replaced
  logic [31:0] kept_fcs;
  logic [1:0]  next_fcs_byte;  // FCS byte number of the next word's offset 0

  // FCS DECISION
  logic [WIDE-1:0] entry_length;
  logic            entry_hit;
  logic            passed;
  logic            reaches;
  logic            all_lanes;
  logic            no_lanes;
  logic [4:0]      distance;
  logic            start;

  always_comb begin
    entry_length = WIDE'(regen_entry.length);
    entry_hit    = regen_entry.valid && regen_entry.recover && (regen_entry.tag == select_tag16);
    passed       = entry_length <= earlier_fcs16;
    reaches      = any_select16 && (entry_length <= last_fcs16);
    all_lanes    = entry_length <= first_fcs16;
    no_lanes     = entry_length >= beyond16;
    distance     = entry_length[4:0] - first_fcs16[4:0];
    // A frame that turns into a recovery frame only after its first FCS byte has passed keeps
    // its FCS, because its reserve was not yet in the injector's bound.
    start        = valid16 && entry_hit && select_recover16 && reaches && !passed && !(replacing && !select_new16);
  end

  // LANE OUTPUT
  pack_lane_t [LANES-1:0] restuffed;
  logic [LANES-1:0][1:0]  entry_byte;
  logic [LANES-1:0][1:0]  state_byte;
  logic [LANES-1:0]       from_state;
  logic [LANES-1:0]       from_entry;
  logic [7:0]             fcs_value;
  stage_lane_t            lane;

  always_comb begin
    fcs_value = '0;
    lane      = '0;
    for (int i = 0; i < LANES; i++) begin
      lane          = lanes16[i];
      entry_byte[i] = lane.offs[1:0] - distance[1:0];
      state_byte[i] = next_fcs_byte + lane.offs[1:0];
      from_state[i] = replacing && open_lanes16[i];
      from_entry[i] = start && select_lanes16[i]
                      && (all_lanes || (!no_lanes && (5'(lane.offs) >= distance)));
      fcs_value     = from_state[i] ? kept_fcs[8*state_byte[i] +: 8] : regen_entry.fcs[8*entry_byte[i] +: 8];

      restuffed[i].data      = lane.send_byte;
      restuffed[i].count     = lane.escaped ? 2'd2 : 2'd1;
      restuffed[i].droppable = lane.droppable;
      restuffed[i].expandable = (lane.cls == CLS_FLAG);
      restuffed[i].inj       = lane.inj;
      restuffed[i].slot      = lane.slot;

      if (from_state[i] || from_entry[i]) begin
        case (lane.cls)
          CLS_DATA: begin
            if ((fcs_value == FLAG_BYTE) || (fcs_value == ESC_BYTE)) begin
              restuffed[i].data  = fcs_value ^ 8'h20;
              restuffed[i].count = 2'd2;
            end else begin
              restuffed[i].data  = fcs_value;
              restuffed[i].count = 2'd1;
            end
          end
          // An escaped FCS byte whose new value is 5E is sent raw and its escape is dropped,
          // because 7D 7E would be an abort.
          CLS_EDATA: begin
            restuffed[i].data  = (fcs_value == 8'h5E) ? fcs_value : (fcs_value ^ 8'h20);
            restuffed[i].count = 2'd1;
          end
          CLS_ESC: begin
            restuffed[i].data  = ESC_BYTE;
            restuffed[i].count = (fcs_value == 8'h5E) ? 2'd0 : 2'd1;
          end
          default: begin
            restuffed[i].count = 2'd1;
          end
        endcase
      end
    end
  end

  // STATE UPDATE
  logic [1:0] last_byte;
  logic [1:0] following_byte;
  logic       open_replaced;

  always_comb begin
    last_byte      = from_state[LANES-1] ? state_byte[LANES-1] : entry_byte[LANES-1];
    following_byte = last_byte + ((lanes16[LANES-1].cls == CLS_ESC) ? 2'd0 : 2'd1);
    open_replaced  = replacing || (start && !select_new16);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replacing <= 1'b0;
    end else if (valid16) begin
      replacing <= any_flag16 ? (start && select_new16) : (replacing || start);
    end
  end

  always_ff @(posedge clk) begin
    if (valid16 && start) begin
      kept_fcs <= regen_entry.fcs;
    end
    if (valid16) begin
      next_fcs_byte <= following_byte;
    end
  end

  // STAGE 17 REGISTER
  always_ff @(posedge clk) begin
    out_lane <= restuffed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      regen_late <= 1'b0;
    end else begin
      out_valid  <= valid16;
      regen_late <= valid16 && close_recover16 && !open_replaced;
    end
  end

endmodule
