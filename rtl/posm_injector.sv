// Error injector: slot arming and matching, priority, hold-back and the injected lane stream.
module posm_injector
  import posm_pkg::*;
  import posm_front_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // SLOT REGISTERS
  input  slot_cfg_t [NUM_SLOTS-1:0]     slot_cfg,

  // FROM THE DESTUFFER
  input  logic [INDEX_BITS-1:0]         base_early,   // stage 2
  input  lane_word_t                    word_in,      // stage 3
  input  frame_info_t                   info_in,      // stage 3

  // STAGE 5 OUTPUT
  output lane_word_t                    word_out,
  output frame_info_t                   info_out,

  // SLOT EVENTS, STAGE 5
  // A slot can meet two frames in one word, so the frame open at word start and the frame
  // that starts in the word report separately. A slot counter adds both.
  output slot_stat_t [NUM_SLOTS-1:0]    stat_open,
  output slot_stat_t [NUM_SLOTS-1:0]    stat_new
);

  localparam int SLOT_BITS = 4;

  // OFFSET AGAINST THE OPEN FRAME, STAGE 3
  logic [NUM_SLOTS-1:0]      near_open;    // offset lies within 16 bytes of the word base
  logic [NUM_SLOTS-1:0][3:0] open_target;
  logic [NUM_SLOTS-1:0]      last_index;   // offset is the saturated index

  logic [NUM_SLOTS-1:0][INDEX_BITS-1:0] distance;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      distance[s] = slot_cfg[s].offset - base_early;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      near_open[s] <= distance[s][INDEX_BITS-1:4] == '0;
      open_target[s] <= distance[s][3:0];
      last_index[s] <= &slot_cfg[s].offset;
    end
  end

  // LANE VALUES
  logic [LANES-1:0]      data_lane;
  logic [LANES-1:0]      open_lane;
  logic [LANES-1:0]      new_lane;
  logic [LANES-1:0][7:0] value;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      data_lane[i] = (word_in.lane[i].cls == CLS_DATA) | (word_in.lane[i].cls == CLS_EDATA);
      open_lane[i] = data_lane[i] & (word_in.lane[i].seg == SEG_OPEN);
      new_lane[i] = data_lane[i] & (word_in.lane[i].seg == SEG_NEW);
      value[i] = word_in.lane[i].wire_byte ^ ((word_in.lane[i].cls == CLS_EDATA) ? 8'h20 : 8'h00);
    end
  end

  // OFFSET MATCHES
  // With the offset at 0xFFFF every saturated byte matches, and the first one is taken.
  logic [NUM_SLOTS-1:0][LANES-1:0] match_open;
  logic [NUM_SLOTS-1:0][LANES-1:0] first_open;
  logic [NUM_SLOTS-1:0][LANES-1:0] match_new;
  logic [NUM_SLOTS-1:0]            any_open;
  logic [NUM_SLOTS-1:0]            any_new;

  always_comb begin
    logic seen;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int i = 0; i < LANES; i++) begin
        if (last_index[s])
          match_open[s][i] = open_lane[i] & near_open[s] & (word_in.lane[i].offs >= open_target[s]);
        else
          match_open[s][i] = open_lane[i] & near_open[s] & (word_in.lane[i].offs == open_target[s]);
        match_new[s][i] = new_lane[i] & (slot_cfg[s].offset[INDEX_BITS-1:4] == '0)
                          & (word_in.lane[i].offs == slot_cfg[s].offset[3:0]);
      end
      seen = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        first_open[s][i] = match_open[s][i] & !seen;
        seen = seen | match_open[s][i];
      end
      any_open[s] = |match_open[s];
      any_new[s] = |match_new[s];
    end
  end

  // ARMING
  logic [NUM_SLOTS-1:0]                 armed;         // armed for the frame open at word start
  logic [NUM_SLOTS-1:0][15:0]           frame_count;
  logic [NUM_SLOTS-1:0]                 armed_open;
  logic [NUM_SLOTS-1:0]                 arm_new;
  logic [NUM_SLOTS-1:0]                 interval_done;
  logic [NUM_SLOTS-1:0][15:0]           count_next;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      count_next[s] = frame_count[s] + 1'b1;
      if (slot_cfg[s].interval == '0)
        interval_done[s] = 1'b1;
      else
        interval_done[s] = count_next[s] == slot_cfg[s].interval;
      armed_open[s] = armed[s] & slot_cfg[s].enable;
      arm_new[s] = slot_cfg[s].enable & info_in.new_start & interval_done[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
      frame_count <= '0;
    end else if (word_in.valid) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (!slot_cfg[s].enable) begin
          armed[s] <= 1'b0;
          frame_count[s] <= '0;
        end else if (info_in.new_start) begin
          armed[s] <= arm_new[s] & !any_new[s];
          frame_count[s] <= interval_done[s] ? '0 : count_next[s];
        end else if (info_in.open_end) begin
          armed[s] <= 1'b0;
        end else begin
          armed[s] <= armed[s] & !any_open[s];
        end
      end
    end
  end

  // PRIORITY AND COLLISIONS
  logic [NUM_SLOTS-1:0][LANES-1:0] hit;
  logic [NUM_SLOTS-1:0][LANES-1:0] lower_hit;
  logic [NUM_SLOTS-1:0][LANES-1:0] win;
  logic [NUM_SLOTS-1:0]            collide_open;
  logic [NUM_SLOTS-1:0]            collide_new;

  always_comb begin
    logic [LANES-1:0] above;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int i = 0; i < LANES; i++) begin
        hit[s][i] = word_in.valid & ((armed_open[s] & first_open[s][i]) | (arm_new[s] & match_new[s][i]));
      end
    end
    above = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      lower_hit[s] = above;
      above = above | hit[s];
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      win[s] = hit[s] & ~lower_hit[s];
      collide_open[s] = |(hit[s] & lower_hit[s] & open_lane);
      collide_new[s] = |(hit[s] & lower_hit[s] & new_lane);
    end
  end

  // WINNING SLOT PER LANE
  logic      [LANES-1:0]                candidate;
  logic      [LANES-1:0][SLOT_BITS-1:0] winner;
  inj_type_t [LANES-1:0]                winner_type;
  logic      [LANES-1:0][7:0]           winner_mask;
  logic      [LANES-1:0]                winner_recover;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      candidate[i] = 1'b0;
      winner[i] = '0;
      winner_type[i] = INJ_FLIP;
      winner_mask[i] = '0;
      winner_recover[i] = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        candidate[i] = candidate[i] | win[s][i];
        winner[i] = winner[i] | ({SLOT_BITS{win[s][i]}} & SLOT_BITS'(s));
        winner_type[i] = inj_type_t'(winner_type[i] | ({2{win[s][i]}} & slot_cfg[s].itype));
        winner_mask[i] = winner_mask[i] | ({8{win[s][i]}} & slot_cfg[s].mask);
        winner_recover[i] = winner_recover[i] | (win[s][i] & slot_cfg[s].recover);
      end
    end
  end

  // CANDIDATE EXPANSION
  logic [LANES-1:0]      flip;
  logic [LANES-1:0][7:0] new_value;
  logic [LANES-1:0]      held_alone;   // flip of an escaped byte to 0x5E, bad escape to 0x7E
  logic [LANES-1:0]      live;
  logic [LANES-1:0]      grows;
  logic [LANES-1:0]      recover_lane;
  logic [LANES-1:0]      abort_lane;
  logic [LANES-1:0]      flag_lane;
  logic [LANES-1:0]      drop_lane;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      flip[i] = (winner_type[i] == INJ_FLIP) | (winner_type[i] == INJ_FLIP3);
      if (winner_type[i] == INJ_ABORT)
        new_value[i] = value[i];
      else
        new_value[i] = value[i] ^ winner_mask[i];
      held_alone[i] = candidate[i] & flip[i] & (word_in.lane[i].cls == CLS_EDATA) & (new_value[i] == 8'h5E)
                      | candidate[i] & (winner_type[i] == INJ_BADESC) & (new_value[i] == FLAG_BYTE);
      live[i] = candidate[i] & !held_alone[i];
      if (flip[i])
        grows[i] = live[i] & (word_in.lane[i].cls == CLS_DATA) & (new_value[i] != value[i])
                   & ((new_value[i] == FLAG_BYTE) | (new_value[i] == ESC_BYTE));
      else
        grows[i] = live[i] & (word_in.lane[i].cls == CLS_DATA);
      recover_lane[i] = live[i] & winner_recover[i] & (winner_type[i] != INJ_ABORT);
      abort_lane[i] = live[i] & (winner_type[i] == INJ_ABORT);
      flag_lane[i] = word_in.lane[i].cls == CLS_FLAG;
      drop_lane[i] = word_in.lane[i].droppable;
    end
  end

  // STAGE 4 REGISTER
  lane_word_t                 s4_word;
  frame_info_t                s4_info;
  logic [3:0]                 s4_growth;
  logic [3:0]                 s4_flags;
  logic [3:0]                 s4_droppable;
  logic                       s4_recover_open;
  logic                       s4_recover_new;
  logic                       s4_abort_open;
  logic                       s4_abort_new;
  logic [NUM_SLOTS-1:0]       s4_live_open;
  logic [NUM_SLOTS-1:0]       s4_live_new;
  logic [NUM_SLOTS-1:0]       s4_held_open;
  logic [NUM_SLOTS-1:0]       s4_held_new;
  logic [NUM_SLOTS-1:0]       s4_collide_open;
  logic [NUM_SLOTS-1:0]       s4_collide_new;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_word.valid <= 1'b0;
    else
      s4_word.valid <= word_in.valid;
  end

  always_ff @(posedge clk) begin
    s4_word.open_base <= word_in.open_base;
    s4_word.open_tag <= word_in.open_tag;
    s4_word.new_tag <= word_in.new_tag;
    s4_word.open_recover <= 1'b0;
    s4_word.new_recover <= 1'b0;
    for (int i = 0; i < LANES; i++) begin
      s4_word.lane[i].wire_byte <= word_in.lane[i].wire_byte;
      s4_word.lane[i].cls <= word_in.lane[i].cls;
      s4_word.lane[i].droppable <= word_in.lane[i].droppable;
      s4_word.lane[i].seg <= word_in.lane[i].seg;
      s4_word.lane[i].offs <= word_in.lane[i].offs;
      s4_word.lane[i].inj <= live[i];
      s4_word.lane[i].slot <= winner[i];
      s4_word.lane[i].itype <= winner_type[i];
      s4_word.lane[i].new_value <= new_value[i];
    end
    s4_info <= info_in;
    s4_growth <= count_lanes(grows);
    s4_flags <= count_lanes(flag_lane);
    s4_droppable <= count_lanes(drop_lane);
    s4_recover_open <= |(recover_lane & open_lane);
    s4_recover_new <= |(recover_lane & new_lane);
    s4_abort_open <= |(abort_lane & open_lane);
    s4_abort_new <= |(abort_lane & new_lane);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      s4_live_open[s] <= |(win[s] & live & open_lane);
      s4_live_new[s] <= |(win[s] & live & new_lane);
      s4_held_open[s] <= |(win[s] & held_alone & open_lane);
      s4_held_new[s] <= |(win[s] & held_alone & new_lane);
    end
    s4_collide_open <= collide_open & {NUM_SLOTS{word_in.valid}};
    s4_collide_new <= collide_new & {NUM_SLOTS{word_in.valid}};
  end

  // WORD HOLD-BACK
  // The bound is backlog_base plus 4 while the open frame holds its reserve. The reserve enters
  // backlog_base only at the frame's closing flag, because the escapes of the regenerated FCS can
  // leave after idle flags ahead of the frame have been dropped.
  logic [5:0] backlog_base;
  logic       reserved;        // open frame holds its recovery reserve
  logic       recover_so_far;  // recovery injection accepted in the open frame
  logic       abort_so_far;    // abort injection accepted in the open frame
  logic       need_reserve_open;
  logic       need_reserve_new;
  logic [5:0] growth;
  logic [5:0] backlog_bound;
  logic       accept;
  logic [5:0] accepted_growth;
  logic       release_reserve;
  logic       recover_open;
  logic       recover_new;
  logic       abort_open;
  logic       abort_new;

  always_comb begin
    need_reserve_open = s4_recover_open & !reserved;
    need_reserve_new = s4_recover_new;
    growth = {2'b00, s4_growth} + (need_reserve_open ? 6'd4 : 6'd0) + (need_reserve_new ? 6'd4 : 6'd0);
    backlog_bound = backlog_base + (reserved ? 6'd4 : 6'd0);
    accept = (backlog_bound + growth) <= 6'(PACK_BOUND);
    accepted_growth = accept ? {2'b00, s4_growth} : 6'd0;
    recover_open = accept & s4_recover_open;
    recover_new = accept & s4_recover_new;
    abort_open = accept & s4_abort_open;
    abort_new = accept & s4_abort_new;
    release_reserve = s4_info.open_end & (reserved | recover_open);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_base <= 6'(PACK_RESERVE);
      reserved <= 1'b0;
      recover_so_far <= 1'b0;
      abort_so_far <= 1'b0;
    end else if (s4_word.valid) begin
      backlog_base <= backlog_next(backlog_base, 6'(LANES) + accepted_growth + (release_reserve ? 6'd4 : 6'd0),
                                   s4_flags, s4_droppable);
      if (s4_info.new_start) begin
        reserved <= recover_new;
        recover_so_far <= recover_new;
        abort_so_far <= abort_new;
      end else if (s4_info.open_end) begin
        reserved <= 1'b0;
        recover_so_far <= 1'b0;
        abort_so_far <= 1'b0;
      end else begin
        reserved <= reserved | recover_open;
        recover_so_far <= recover_so_far | recover_open;
        abort_so_far <= abort_so_far | abort_open;
      end
    end
  end

  // STAGE 5 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_out.valid <= 1'b0;
    else
      word_out.valid <= s4_word.valid;
  end

  logic [LANES-1:0][7:0] plain;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      plain[i] = s4_word.lane[i].wire_byte ^ ((s4_word.lane[i].cls == CLS_EDATA) ? 8'h20 : 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    word_out.open_base <= s4_word.open_base;
    word_out.open_tag <= s4_word.open_tag;
    word_out.new_tag <= s4_word.new_tag;
    word_out.open_recover <= (recover_so_far | recover_open) & !(abort_so_far | abort_open);
    word_out.new_recover <= recover_new & !abort_new;
    for (int i = 0; i < LANES; i++) begin
      word_out.lane[i].wire_byte <= s4_word.lane[i].wire_byte;
      word_out.lane[i].cls <= s4_word.lane[i].cls;
      word_out.lane[i].droppable <= s4_word.lane[i].droppable;
      word_out.lane[i].seg <= s4_word.lane[i].seg;
      word_out.lane[i].offs <= s4_word.lane[i].offs;
      word_out.lane[i].inj <= s4_word.lane[i].inj & accept;
      word_out.lane[i].slot <= s4_word.lane[i].slot;
      word_out.lane[i].itype <= s4_word.lane[i].itype;
      word_out.lane[i].new_value <= (s4_word.lane[i].inj & accept) ? s4_word.lane[i].new_value : plain[i];
    end
    info_out <= s4_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_open <= '0;
      stat_new <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        stat_open[s].fire <= s4_word.valid & s4_live_open[s] & accept;
        stat_open[s].collision <= s4_collide_open[s];
        stat_open[s].held <= s4_word.valid & (s4_held_open[s] | (s4_live_open[s] & !accept));
        stat_new[s].fire <= s4_word.valid & s4_live_new[s] & accept;
        stat_new[s].collision <= s4_collide_new[s];
        stat_new[s].held <= s4_word.valid & (s4_held_new[s] | (s4_live_new[s] & !accept));
      end
    end
  end

endmodule
