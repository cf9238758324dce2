// Packer that folds the restuffed lanes back into 12-byte output words.
module posm_packer
  import posm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // RESTUFFER
  input  logic                       in_valid,        // stage 17
  input  pack_lane_t [LANES-1:0]     in_lane,

  // INJECTION EVENTS
  output logic [LANES-1:0]           event_valid,     // stage 19
  output logic [LANES-1:0][3:0]      event_slot,
  output logic [LANES-1:0][5:0]      event_position,  // backlog ahead plus byte position in the word

  // EGRESS
  output logic                       tx_valid,        // stage 20
  output logic [WORD_BITS-1:0]       tx_data
);

  localparam int HELD_BYTES = PACK_BOUND;
  localparam int SPAN       = LANES + HELD_BYTES;

  // STAGE 17 WORD TOTALS
  // The two backlog candidates of backlog_next come from word totals taken a stage early, so that
  // only two short adds and a compare sit in the backlog loop: raise_step with every droppable
  // lane dropped, lower_step with every flag sending all its extra flags.
  logic signed [6:0] raise_step;
  logic signed [7:0] lower_step;
  logic [4:0]        kept_total;
  logic [6:0]        widened_total;

  always_comb begin
    kept_total    = '0;
    widened_total = '0;
    for (int i = 0; i < LANES; i++) begin
      kept_total    = kept_total + 5'(in_lane[i].count) - 5'(in_lane[i].droppable);
      widened_total = widened_total + 7'(in_lane[i].count) + (in_lane[i].expandable ? 7'(PACK_EXPAND) : 7'd0);
    end
    raise_step = $signed({2'b00, kept_total}) - 7'(LANES);
    lower_step = $signed({1'b0, widened_total}) - 8'(LANES);
  end

  pack_lane_t [LANES-1:0] lanes18;
  logic                   valid18;
  logic signed [6:0]      raise_step18;
  logic signed [7:0]      lower_step18;

  always_ff @(posedge clk) begin
    lanes18      <= in_lane;
    raise_step18 <= raise_step;
    lower_step18 <= lower_step;
  end

  // STAGE 18 PREFIX SUMS
  // For lane i: kept = bytes ahead of it when every droppable lane ahead is dropped, widened =
  // bytes ahead when every flag ahead sends all its extra flags, limit = 16 - bytes from lane i on,
  // and gap = limit - widened, the extra flags that the lane would take at a backlog of 0. They
  // are summed here from the stage 18 register rather than registered, because they run beside
  // the backlog's own path into the positions.
  logic [LANES-1:0][4:0]        kept;
  logic [LANES-1:0][6:0]        widened;
  logic signed [LANES-1:0][6:0] limit;
  logic signed [LANES-1:0][7:0] gap;
  logic [4:0]                   kept_sum;
  logic [6:0]                   widened_sum;
  logic [4:0]                   rest_sum;

  // An element of a signed packed array is unsigned, so each one is read through $signed.
  always_comb begin
    kept_sum    = '0;
    widened_sum = '0;
    rest_sum    = '0;
    for (int i = 0; i < LANES; i++) begin
      kept[i]     = kept_sum;
      widened[i]  = widened_sum;
      kept_sum    = kept_sum + 5'(lanes18[i].count) - 5'(lanes18[i].droppable);
      widened_sum = widened_sum + 7'(lanes18[i].count) + (lanes18[i].expandable ? 7'(PACK_EXPAND) : 7'd0);
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      rest_sum = rest_sum + 5'(lanes18[i].count);
      limit[i] = 7'sd16 - $signed({2'b00, rest_sum});
      gap[i]   = 8'($signed(limit[i])) - $signed({1'b0, widened[i]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid18 <= 1'b0;
    end else begin
      valid18 <= in_valid;
    end
  end

  // BACKLOG LOOP
  // The loop computes backlog_next from the two precomputed steps, so only two short adds and a
  // compare sit in the loop. The assertion below holds it equal to the shared function.
  logic [5:0]        backlog;
  logic signed [7:0] raised;
  logic signed [7:0] lowered;
  logic signed [7:0] backlog_following;

  always_comb begin
    raised  = $signed({2'b00, backlog}) + 8'(raise_step18);
    lowered = $signed({2'b00, backlog}) + lower_step18;
    if (raised > 8'(PACK_RESERVE)) begin
      backlog_following = raised;
    end else if (lowered < 8'(PACK_RESERVE)) begin
      backlog_following = lowered;
    end else begin
      backlog_following = 8'(PACK_RESERVE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 6'(PACK_RESERVE);
    end else if (valid18) begin
      backlog <= backlog_following[5:0];
    end
  end

  // DROP, EXPAND AND POSITIONS
  // A lane is dropped or expanded exactly when its position leaves the no-change value limit. A
  // FLAG lane sends as many extra flags as its position falls short of the limit, up to PACK_EXPAND.
  // The shortfall is limit - (backlog + widened), taken from the precomputed gap; it can be positive
  // only where no lane is dropped.
  logic [LANES-1:0]      dropped;
  logic [LANES-1:0][2:0] extra;
  logic [LANES-1:0][5:0] position;
  logic signed [8:0]     low_position;
  logic signed [8:0]     high_position;
  logic signed [8:0]     hold_position;
  logic signed [8:0]     shortfall;

  always_comb begin
    low_position  = '0;
    high_position = '0;
    hold_position = '0;
    shortfall     = '0;
    for (int i = 0; i < LANES; i++) begin
      low_position  = $signed({3'b000, backlog}) + $signed({4'b0000, kept[i]});
      high_position = $signed({3'b000, backlog}) + $signed({2'b00, widened[i]});
      hold_position = 9'($signed(limit[i]));
      dropped[i]    = lanes18[i].droppable && (low_position > hold_position);
      if (low_position > hold_position) begin
        hold_position = low_position;
      end
      shortfall = 9'($signed(gap[i])) - $signed({3'b000, backlog});
      if (!lanes18[i].expandable || shortfall <= 0) begin
        extra[i] = 3'd0;
      end else if (shortfall >= 9'(PACK_EXPAND)) begin
        extra[i] = 3'(PACK_EXPAND);
      end else begin
        extra[i] = shortfall[2:0];
      end
      if (high_position < hold_position) begin
        hold_position = high_position;
      end
      position[i] = hold_position[5:0];
    end
  end

  // STAGE 19 REGISTER
  logic [LANES-1:0][7:0] data19;
  logic [LANES-1:0][2:0] count19;
  logic [LANES-1:0]      escaped19;   // two-byte lane that sends 7D first
  logic [LANES-1:0]      inj19;
  logic [LANES-1:0][3:0] slot19;
  logic [LANES-1:0][5:0] position19;
  logic [5:0]            backlog19;
  logic                  valid19;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      data19[i]  <= lanes18[i].data;
      inj19[i]   <= lanes18[i].inj;
      slot19[i]  <= lanes18[i].slot;
      escaped19[i] <= !lanes18[i].expandable && (lanes18[i].count == 2'd2);
      if (dropped[i]) begin
        count19[i] <= 3'd0;
      end else begin
        count19[i] <= 3'(lanes18[i].count) + extra[i];
      end
    end
    position19 <= position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid19   <= 1'b0;
      backlog19 <= 6'(PACK_RESERVE);
    end else begin
      valid19   <= valid18;
      backlog19 <= backlog;
    end
  end

  assign event_valid    = valid19 ? inj19 : '0;
  assign event_slot     = slot19;
  assign event_position = position19;

  // SCATTER
  // Two-byte lanes send 7D first, and an expanded FLAG lane sends 7E at each of its positions.
  logic [HELD_BYTES-1:0][7:0] held;
  logic [SPAN-1:0][7:0]       merged;
  logic [7:0]                 first_byte;

  always_comb begin
    first_byte = '0;
    merged = '0;
    for (int j = 0; j < HELD_BYTES; j++) begin
      if (6'(j) < backlog19) begin
        merged[j] = held[j];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      first_byte = escaped19[i] ? ESC_BYTE : data19[i];
      for (int j = 0; j < SPAN; j++) begin
        if ((count19[i] != 3'd0) && (position19[i] == 6'(j))) begin
          merged[j] = merged[j] | first_byte;
        end
        if ((6'(j) > position19[i]) && (6'(j) < position19[i] + 6'(count19[i]))) begin
          merged[j] = merged[j] | data19[i];
        end
      end
    end
  end

  // EGRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      held     <= {{(HELD_BYTES - PACK_RESERVE){8'h00}}, {PACK_RESERVE{FLAG_BYTE}}};
    end else begin
      tx_valid <= valid19;
      tx_data  <= valid19 ? merged[LANES-1:0] : '0;
      if (valid19) begin
        held <= merged[SPAN-1:LANES];
      end
    end
  end

  // CHECKS
  int byte_count;
  int flag_count;
  int drop_count;
  int excess;
  int change;

  always_comb begin
    byte_count = 0;
    flag_count = 0;
    drop_count = 0;
    for (int i = 0; i < LANES; i++) begin
      byte_count = byte_count + int'(lanes18[i].count);
      flag_count = flag_count + int'(lanes18[i].expandable);
      drop_count = drop_count + int'(lanes18[i].droppable);
    end
    excess = int'(backlog) + byte_count - LANES;
    change = excess - PACK_RESERVE;
    if (change > drop_count) begin
      change = drop_count;
    end
    if (change < -PACK_EXPAND * flag_count) begin
      change = -PACK_EXPAND * flag_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && valid18) begin
      assert (excess - change >= 0)
        else $error("packer ran short: backlog %0d, bytes %0d, change %0d", backlog, byte_count, change);
      assert (excess - change <= PACK_BOUND)
        else $error("packer backlog %0d above the bound", excess - change);
      assert (int'(backlog_following) == excess - change)
        else $error("backlog loop %0d differs from the rule %0d", backlog_following, excess - change);
      assert (backlog_following[5:0] == backlog_next(backlog, 6'(byte_count), 4'(flag_count), 4'(drop_count)))
        else $error("backlog loop differs from backlog_next");
    end
  end

endmodule
