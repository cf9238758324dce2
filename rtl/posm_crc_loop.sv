// CRC-32 of aligned frame words: data term, one-word loop and end-of-frame tail.
module posm_crc_loop
  import posm_pkg::*;
  import posm_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // STAGE 7 ALIGNED WORDS
  input  logic                  full_valid,
  input  logic                  full_first,
  input  logic [WORD_BITS-1:0]  full_bits,
  input  logic                  last_valid,
  input  logic [3:0]            last_count,   // 0 to 11 bytes in lanes 0 up
  input  logic [WORD_BITS-1:0]  last_bits,

  // STAGE 11 REGISTER OVER THE WHOLE FRAME
  output logic                  crc_valid,
  output logic [31:0]           crc_value
);

  localparam logic [31:0] PRESET_TERM = crc_zero_bytes(CRC_PRESET, LANES);

  // LAST BYTES MOVED TO THE TOP LANES
  // Leading zero bytes leave a zero-preset register at zero, so the tail term of n bytes is the
  // word term of the n bytes placed in lanes 12-n to 11.
  logic [LANES-1:0][7:0] last_lanes;
  logic [LANES-1:0][7:0] tail_lanes;

  assign last_lanes = last_bits;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      tail_lanes[j] = '0;
      for (int n = 1; n < LANES; n++) begin
        if (last_count == 4'(n) && j >= LANES - n) begin
          tail_lanes[j] = last_lanes[j-LANES+n];
        end
      end
    end
  end

  // STAGE 8 DATA TERMS
  logic        s8_full_valid;
  logic        s8_full_first;
  logic [31:0] s8_full_term;
  logic        s8_last_valid;
  logic [3:0]  s8_last_count;
  logic [31:0] s8_tail_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_full_valid <= 1'b0;
      s8_last_valid <= 1'b0;
    end else begin
      s8_full_valid <= full_valid;
      s8_last_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_full_first <= full_first;
    s8_full_term <= crc_word_term(full_bits) ^ (full_first ? PRESET_TERM : 32'h0);
    s8_last_count <= last_count;
    s8_tail_term <= crc_word_term(tail_lanes);
  end

  // STAGE 9 LOOP
  logic [31:0] state;
  logic        s9_last_valid;
  logic [3:0]  s9_last_count;
  logic [31:0] s9_tail_term;

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= CRC_PRESET;
    else if (s8_full_valid)
      state <= (s8_full_first ? 32'h0 : crc_zero_bytes(state, LANES)) ^ s8_full_term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s9_last_valid <= 1'b0;
    else
      s9_last_valid <= s8_last_valid;
  end

  always_ff @(posedge clk) begin
    s9_last_count <= s8_last_count;
    s9_tail_term <= s8_tail_term;
  end

  // STAGE 10 TAIL, EIGHT AND FOUR BYTES
  logic        s10_last_valid;
  logic [1:0]  s10_last_count;
  logic [31:0] s10_tail_term;
  logic [31:0] s10_state;
  logic [31:0] shift_eight;
  logic [31:0] shift_four;

  always_comb begin
    shift_eight = s9_last_count[3] ? crc_zero_bytes(state, 8) : state;
    shift_four = s9_last_count[2] ? crc_zero_bytes(shift_eight, 4) : shift_eight;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s10_last_valid <= 1'b0;
    else
      s10_last_valid <= s9_last_valid;
  end

  always_ff @(posedge clk) begin
    s10_last_count <= s9_last_count[1:0];
    s10_tail_term <= s9_tail_term;
    s10_state <= shift_four;
  end

  // STAGE 11 TAIL, TWO AND ONE BYTES
  logic [31:0] shift_two;
  logic [31:0] shift_one;

  always_comb begin
    shift_two = s10_last_count[1] ? crc_zero_bytes(s10_state, 2) : s10_state;
    shift_one = s10_last_count[0] ? crc_zero_bytes(shift_two, 1) : shift_two;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      crc_valid <= 1'b0;
    else
      crc_valid <= s10_last_valid;
  end

  always_ff @(posedge clk) begin
    crc_value <= shift_one ^ s10_tail_term;
  end

endmodule
