// Ingress register and POS destuffer, giving the lane stream and frame events at stage 3.
module posm_destuff
  import posm_pkg::*;
  import posm_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // INGRESS, CYCLE 0
  input  logic                  rx_valid,
  input  logic [WORD_BITS-1:0]  rx_data,

  // STAGE 3 OUTPUT
  output lane_word_t            word_out,     // injection fields and recover bits are 0
  output frame_info_t           info_out,

  // PAYLOAD INDEX BASE OF THE WORD NOW IN STAGE 2
  output logic [INDEX_BITS-1:0] base_early
);

  // STAGE 1 INGRESS REGISTER
  logic                 in_valid;
  logic [WORD_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rx_valid;
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  // STAGE 2 LOOP STATE
  logic escape_carry;   // lane 11 of the last valid word was an active escape
  logic hunting;        // no flag seen since reset
  logic started;        // the open frame holds at least one lane
  logic last_flag;      // lane 11 of the last valid word was a flag

  // BYTE COMPARES
  logic [LANES-1:0] is_flag;
  logic [LANES-1:0] is_escape;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      is_flag[i] = in_data[8*i +: 8] == FLAG_BYTE;
      is_escape[i] = in_data[8*i +: 8] == ESC_BYTE;
    end
  end

  // ACTIVE ESCAPES
  // An escape character is active when the run of escape characters ending at it has odd
  // length. A run from lane 0 also counts the carried escape, so both cases are formed here and
  // the carry only selects, which keeps the loop to one mux.
  logic [LANES-1:0] active_if_clear;
  logic [LANES-1:0] active_if_set;
  logic [LANES-1:0] active;
  logic [LANES-1:0] escaped;

  always_comb begin
    logic run;
    logic odd;
    for (int i = 0; i < LANES; i++) begin
      active_if_clear[i] = 1'b0;
      active_if_set[i] = 1'b0;
      run = 1'b1;
      for (int first = i; first >= 0; first--) begin
        run = run & is_escape[first];
        odd = ((i - first) % 2) == 0;
        if (first == 0) begin
          active_if_clear[i] = active_if_clear[i] | (run & odd);
          active_if_set[i] = active_if_set[i] | (run & !odd);
        end else begin
          active_if_clear[i] = active_if_clear[i] | (run & odd & !is_escape[first-1]);
          active_if_set[i] = active_if_set[i] | (run & odd & !is_escape[first-1]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      active[i] = escape_carry ? active_if_set[i] : active_if_clear[i];
    end
    escaped[0] = escape_carry;
    for (int i = 1; i < LANES; i++) begin
      escaped[i] = active[i-1];
    end
  end

  // LANE CLASSES
  lane_class_t [LANES-1:0] lane_class;
  logic        [LANES-1:0] abort_flag;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (is_flag[i])
        lane_class[i] = CLS_FLAG;
      else if (escaped[i])
        lane_class[i] = CLS_EDATA;
      else if (active[i])
        lane_class[i] = CLS_ESC;
      else
        lane_class[i] = CLS_DATA;
      abort_flag[i] = is_flag[i] & escaped[i];
    end
  end

  // FLAG POSITIONS
  logic [LANES-1:0] flag_before;
  logic [LANES-1:0] flag_after;
  logic             any_flag;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      flag_before[i] = seen;
      seen = seen | is_flag[i];
    end
    seen = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      flag_after[i] = seen;
      seen = seen | is_flag[i];
    end
    any_flag = |is_flag;
  end

  // SEGMENTS AND FRAME EVENTS
  lane_seg_t [LANES-1:0] lane_seg;
  logic      [LANES-1:0] droppable;
  logic      [LANES-1:0] inner_end;
  logic                  hunting_next;
  logic                  started_next;
  logic                  open_end;
  logic                  open_abort;
  logic                  new_start;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (is_flag[i])
        lane_seg[i] = SEG_NONE;
      else if (!flag_before[i] && hunting)
        lane_seg[i] = SEG_NONE;
      else if (!flag_before[i] && started)
        lane_seg[i] = SEG_OPEN;
      else if (flag_after[i])
        lane_seg[i] = SEG_INNER;
      else
        lane_seg[i] = SEG_NEW;
    end

    droppable[0] = is_flag[0] & last_flag;
    for (int i = 1; i < LANES; i++) begin
      droppable[i] = is_flag[i] & is_flag[i-1];
    end

    // Lanes before the first flag form an inner frame when no frame was open at word start.
    inner_end[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      inner_end[i] = is_flag[i] & !is_flag[i-1] & (flag_before[i-1] | (!hunting & !started));
    end

    hunting_next = hunting & !any_flag;
    started_next = !is_flag[LANES-1] & !hunting_next;
    open_end = started & any_flag;
    open_abort = |(is_flag & ~flag_before & abort_flag);
    new_start = !is_flag[LANES-1] & !hunting_next & (any_flag | !started);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      escape_carry <= 1'b0;
      hunting <= 1'b1;
      started <= 1'b0;
      last_flag <= 1'b0;
    end else if (in_valid) begin
      escape_carry <= active[LANES-1];
      hunting <= hunting_next;
      started <= started_next;
      last_flag <= is_flag[LANES-1];
    end
  end

  // STAGE 2 REGISTER
  logic                    s2_valid;
  logic [WORD_BITS-1:0]    s2_data;
  lane_class_t [LANES-1:0] s2_class;
  lane_seg_t   [LANES-1:0] s2_seg;
  logic        [LANES-1:0] s2_droppable;
  logic        [LANES-1:0] s2_inner_runt;
  logic        [LANES-1:0] s2_inner_abort;
  logic                    s2_open_end;
  logic                    s2_open_abort;
  logic                    s2_new_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    s2_data <= in_data;
    s2_class <= lane_class;
    s2_seg <= lane_seg;
    s2_droppable <= droppable;
    s2_inner_runt <= inner_end & ~abort_flag;
    s2_inner_abort <= inner_end & abort_flag;
    s2_open_end <= open_end & in_valid;
    s2_open_abort <= open_abort;
    s2_new_start <= new_start & in_valid;
  end

  // SEGMENT OFFSETS
  logic [LANES-1:0]      data_lane;
  logic [LANES-1:0][3:0] offset;

  always_comb begin
    logic [LANES-1:0] counted;
    logic             reach;
    for (int i = 0; i < LANES; i++) begin
      data_lane[i] = (s2_class[i] == CLS_DATA) | (s2_class[i] == CLS_EDATA);
    end
    for (int i = 0; i < LANES; i++) begin
      counted = '0;
      reach = 1'b1;
      for (int j = i - 1; j >= 0; j--) begin
        counted[j] = reach & data_lane[j];
        reach = reach & (s2_class[j] != CLS_FLAG);
      end
      offset[i] = count_lanes(counted);
    end
  end

  // SEGMENT SIZES
  logic [LANES-1:0] open_lane;
  logic [LANES-1:0] new_lane;
  logic [LANES-1:0] framed_lane;
  logic [3:0]       open_bytes;
  logic [3:0]       new_bytes;
  logic [3:0]       runt_count;
  logic [3:0]       abort_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      open_lane[i] = data_lane[i] & (s2_seg[i] == SEG_OPEN);
      new_lane[i] = data_lane[i] & (s2_seg[i] == SEG_NEW);
      framed_lane[i] = data_lane[i] & (s2_seg[i] != SEG_NONE);
    end
    open_bytes = count_lanes(open_lane);
    new_bytes = count_lanes(new_lane);
    runt_count = count_lanes(s2_inner_runt);
    abort_count = count_lanes(s2_inner_abort);
  end

  // OPEN FRAME LENGTH AND TAG
  logic [INDEX_BITS-1:0] open_count;
  logic                  open_over;    // the open frame's length has saturated
  logic [TAG_BITS-1:0]   tag_count;
  logic [INDEX_BITS:0]   length_sum;
  logic [INDEX_BITS-1:0] length_now;
  logic                  long_now;

  always_comb begin
    length_sum = {1'b0, open_count} + {{(INDEX_BITS - 3){1'b0}}, open_bytes};
    length_now = length_sum[INDEX_BITS] ? '1 : length_sum[INDEX_BITS-1:0];
    long_now = open_over | length_sum[INDEX_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
      open_over <= 1'b0;
      tag_count <= '0;
    end else if (s2_valid) begin
      if (s2_new_start) begin
        open_count <= {{(INDEX_BITS - 4){1'b0}}, new_bytes};
        open_over <= 1'b0;
      end else if (s2_open_end) begin
        open_count <= '0;
        open_over <= 1'b0;
      end else begin
        open_count <= length_now;
        open_over <= long_now;
      end
      if (s2_new_start)
        tag_count <= tag_count + 1'b1;
    end
  end

  assign base_early = open_count;

  // STAGE 3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_out.valid <= 1'b0;
    else
      word_out.valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    word_out.open_base <= open_count;
    word_out.open_tag <= tag_count;
    word_out.new_tag <= tag_count + 1'b1;
    word_out.open_recover <= 1'b0;
    word_out.new_recover <= 1'b0;
    for (int i = 0; i < LANES; i++) begin
      word_out.lane[i].wire_byte <= s2_data[8*i +: 8];
      word_out.lane[i].cls <= s2_class[i];
      word_out.lane[i].droppable <= s2_droppable[i];
      word_out.lane[i].seg <= s2_seg[i];
      word_out.lane[i].offs <= offset[i];
      word_out.lane[i].inj <= 1'b0;
      word_out.lane[i].slot <= '0;
      word_out.lane[i].itype <= INJ_FLIP;
      word_out.lane[i].new_value <= '0;
    end
    info_out.open_end <= s2_open_end;
    info_out.open_abort <= s2_open_abort;
    info_out.open_length <= length_now;
    info_out.open_long <= long_now;
    info_out.new_start <= s2_new_start;
    info_out.inner_runts <= runt_count[2:0];
    info_out.inner_aborts <= abort_count[2:0];
    info_out.frame_bytes <= count_lanes(framed_lane);
  end

endmodule
