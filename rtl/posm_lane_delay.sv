// One stage of the back-end lane stream delay.
module posm_lane_delay
  import posm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  back_word_t lane_in,
  output back_word_t lane_out
);

  back_word_t word_q;
  logic       valid_q;

  // Only the valid bit is reset, the lane fields are qualified by it.
  always_ff @(posedge clk) begin
    word_q <= lane_in;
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
