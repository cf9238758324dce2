// Re-encodes the injector's lane stream into the bytes that the back end sends.
module posm_lane_encode
  import posm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  lane_word_t lane_in,    // stage 4
  output back_word_t lane_out    // stage 5
);

  // FRAME STATE
  logic abort_fill;              // open frame was hit by an abort injection

  // ENCODING
  back_word_t encoded;
  logic       fill;
  logic       flag_seen;
  logic       close_fill;
  lane_t      lane;
  back_lane_t coded;

  always_comb begin
    encoded               = '0;
    encoded.valid         = lane_in.valid;
    encoded.open_base     = lane_in.open_base;
    encoded.open_tag      = lane_in.open_tag;
    encoded.new_tag       = lane_in.new_tag;
    encoded.open_recover  = lane_in.open_recover;
    encoded.new_recover   = lane_in.new_recover;
    fill                  = abort_fill;
    flag_seen             = 1'b0;
    close_fill            = 1'b0;
    lane                  = '0;
    coded                 = '0;

    for (int i = 0; i < LANES; i++) begin
      lane            = lane_in.lane[i];
      coded           = '0;
      coded.send_byte = lane.wire_byte;
      coded.cls       = lane.cls;
      coded.droppable = lane.droppable && (lane.cls == CLS_FLAG);
      coded.seg       = lane.seg;
      coded.offs      = lane.offs;
      coded.inj       = lane.inj;
      coded.slot      = lane.slot;

      if (lane.cls == CLS_FLAG) begin
        if (!flag_seen) begin
          close_fill = fill;
        end
        flag_seen = 1'b1;
        fill      = 1'b0;
      end else if (fill) begin
        // Fill lanes leave the frame so that no FCS replacement can touch them.
        coded.send_byte = FLAG_BYTE;
        coded.seg       = SEG_NONE;
      end else if (lane.inj && (lane.cls != CLS_ESC)) begin
        case (lane.itype)
          INJ_ABORT: begin
            coded.send_byte = FLAG_BYTE;
            coded.escaped   = (lane.cls == CLS_DATA);
            fill            = 1'b1;
          end
          INJ_BADESC: begin
            coded.send_byte = lane.new_value;
            coded.escaped   = (lane.cls == CLS_DATA);
          end
          default: begin
            if (lane.cls == CLS_EDATA) begin
              coded.send_byte = lane.new_value ^ 8'h20;
            end else if ((lane.new_value == FLAG_BYTE) || (lane.new_value == ESC_BYTE)) begin
              coded.send_byte = lane.new_value ^ 8'h20;
              coded.escaped   = 1'b1;
            end else begin
              coded.send_byte = lane.new_value;
            end
          end
        endcase
      end

      encoded.lane[i] = coded;
    end

    encoded.close_recover = lane_in.open_recover && flag_seen && !close_fill;
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_fill <= 1'b0;
    end else if (lane_in.valid) begin
      abort_fill <= fill;
    end
  end

  // STAGE 5 REGISTER
  back_word_t word_q;
  logic       valid_q;

  always_ff @(posedge clk) begin
    word_q <= encoded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lane_in.valid;
    end
  end

  always_comb begin
    lane_out       = word_q;
    lane_out.valid = valid_q;
  end

endmodule
