// Lane counts, frame events and CRC-32 helpers of the tile front datapath.
package posm_front_pkg;

  import posm_pkg::*;

  // FRAME EVENTS OF ONE WORD
  typedef struct packed {
    logic                  open_end;      // frame open at word start closes in this word
    logic                  open_abort;    // closed by an abort sequence
    logic [INDEX_BITS-1:0] open_length;   // its N, saturating
    logic                  open_long;     // its N is above the largest length
    logic                  new_start;     // a frame starts in this word and stays open
    logic [2:0]            inner_runts;   // frames inside the word closed by a flag
    logic [2:0]            inner_aborts;  // frames inside the word closed by an abort
    logic [3:0]            frame_bytes;   // destuffed bytes inside any frame
  } frame_info_t;

  // LANE COUNTS
  function automatic logic [3:0] count_lanes(input logic [LANES-1:0] bits);
    logic [5:0][1:0] pairs;
    logic [2:0][2:0] quads;
    for (int k = 0; k < 6; k++) begin
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 3; k++) begin
      quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
    end
    return {1'b0, quads[0]} + {1'b0, quads[1]} + {1'b0, quads[2]};
  endfunction

  // CRC-32 SINGLE BIT
  function automatic logic [31:0] crc_bit(input logic [31:0] state, input logic data_bit);
    logic feedback;
    feedback = state[0] ^ data_bit;
    return (state >> 1) ^ ({32{feedback}} & CRC_POLY);
  endfunction

  // ZERO-PRESET REGISTER AFTER A WORD
  function automatic logic [31:0] crc_word_term(input logic [WORD_BITS-1:0] data);
    logic [31:0] state;
    state = '0;
    for (int k = 0; k < WORD_BITS; k++) begin
      state = crc_bit(state, data[k]);
    end
    return state;
  endfunction

  // ZERO-PRESET REGISTER AFTER FOUR BYTES
  function automatic logic [31:0] crc_fcs_term(input logic [31:0] data);
    logic [31:0] state;
    state = '0;
    for (int k = 0; k < 32; k++) begin
      state = crc_bit(state, data[k]);
    end
    return state;
  endfunction

  // REGISTER ADVANCED OVER ZERO BYTES
  function automatic logic [31:0] crc_zero_bytes(input logic [31:0] state, input int bytes);
    logic [31:0] result;
    result = state;
    for (int k = 0; k < WORD_BITS; k++) begin
      if (k < 8 * bytes) begin
        result = crc_bit(result, 1'b0);
      end
    end
    return result;
  endfunction

  // REGISTER MOVED BACK OVER FOUR ZERO BYTES
  // The polynomial has bit 31 set, so bit 31 of a stepped register is the bit that fell out.
  function automatic logic [31:0] crc_unshift_fcs(input logic [31:0] state);
    logic [31:0] result;
    logic        feedback;
    result = state;
    for (int k = 0; k < 32; k++) begin
      feedback = result[31];
      result = ((result ^ ({32{feedback}} & CRC_POLY)) << 1) | {31'b0, feedback};
    end
    return result;
  endfunction

endpackage
