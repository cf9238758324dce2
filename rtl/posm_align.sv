// Frame aligner: folds each frame's bytes into 12-byte words for the CRC loops.
module posm_align
  import posm_pkg::*;
  import posm_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // STAGE 6 COMPACTED SEGMENTS
  input  logic                  valid_in,
  input  frame_info_t           info_in,
  input  logic [TAG_BITS-1:0]   open_tag,
  input  logic                  open_recover,
  input  logic [WORD_BITS-1:0]  open_data,
  input  logic [WORD_BITS-1:0]  open_mask,
  input  logic [3:0]            open_count,
  input  logic [WORD_BITS-1:0]  new_data,
  input  logic [WORD_BITS-1:0]  new_mask,
  input  logic [3:0]            new_count,

  // STAGE 7 FULL WORD OF THE OPEN FRAME
  output logic                  full_valid,
  output logic                  full_first,     // first word of its frame
  output logic [WORD_BITS-1:0]  full_data,
  output logic [WORD_BITS-1:0]  full_mask,

  // STAGE 7 LAST WORD OF A FRAME THAT ENDED, 0 TO 11 BYTES
  output logic                  last_valid,
  output logic [3:0]            last_count,
  output logic [WORD_BITS-1:0]  last_data,
  output logic [WORD_BITS-1:0]  last_mask,
  output logic                  last_abort,
  output logic [INDEX_BITS-1:0] last_length,
  output logic                  last_long,
  output logic [TAG_BITS-1:0]   last_tag,
  output logic                  last_recover,

  // STAGE 7 WORD COUNTS
  output logic                  word_valid,
  output frame_info_t           word_info
);

  localparam int RESIDUE_LANES = LANES - 1;

  // RESIDUE OF THE OPEN FRAME
  logic [RESIDUE_LANES-1:0][7:0] residue_data;
  logic [RESIDUE_LANES-1:0][7:0] residue_mask;
  logic [3:0]                    residue_count;
  logic                          issued;          // the open frame has issued a full word

  // JOIN RESIDUE AND NEW BYTES
  logic [LANES-1:0][7:0] open_byte;
  logic [LANES-1:0][7:0] open_byte_mask;
  logic [4:0]            total;
  logic                  full;
  logic [LANES-1:0][7:0] head_data;        // bytes 0 to 11 of the joined frame bytes
  logic [LANES-1:0][7:0] head_mask;
  logic [LANES-1:0][7:0] rest_data;        // bytes 12 to 23
  logic [LANES-1:0][7:0] rest_mask;

  assign open_byte = open_data;
  assign open_byte_mask = open_mask;

  always_comb begin
    total = {1'b0, residue_count} + {1'b0, open_count};
    full = total >= 5'd12;
    for (int j = 0; j < LANES; j++) begin
      head_data[j] = '0;
      head_mask[j] = '0;
      rest_data[j] = '0;
      rest_mask[j] = '0;
      for (int r = 0; r < LANES; r++) begin
        if (residue_count == 4'(r)) begin
          if (j < r) begin
            head_data[j] = residue_data[j];
            head_mask[j] = residue_mask[j];
          end else begin
            head_data[j] = open_byte[j-r];
            head_mask[j] = open_byte_mask[j-r];
          end
          if (j + LANES - r < LANES) begin
            rest_data[j] = open_byte[j+LANES-r];
            rest_mask[j] = open_byte_mask[j+LANES-r];
          end
        end
      end
    end
  end

  // A frame that starts at lane 0 of a word without flags fills the word by itself. There is no
  // open frame in such a word, so its bytes take the full word output at once.
  logic new_full;

  assign new_full = info_in.new_start & (new_count == 4'd12);

  // LOOP
  logic [4:0] left_count;

  assign left_count = full ? total - 5'd12 : total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_count <= '0;
      issued <= 1'b0;
    end else if (valid_in) begin
      if (info_in.new_start) begin
        residue_count <= new_full ? 4'd0 : new_count;
        issued <= new_full;
      end else if (info_in.open_end) begin
        residue_count <= '0;
        issued <= 1'b0;
      end else begin
        residue_count <= left_count[3:0];
        issued <= issued | full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      for (int j = 0; j < RESIDUE_LANES; j++) begin
        if (info_in.new_start) begin
          residue_data[j] <= new_data[8*j +: 8];
          residue_mask[j] <= new_mask[8*j +: 8];
        end else if (full) begin
          residue_data[j] <= rest_data[j];
          residue_mask[j] <= rest_mask[j];
        end else begin
          residue_data[j] <= head_data[j];
          residue_mask[j] <= head_mask[j];
        end
      end
    end
  end

  // STAGE 7 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
      last_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      full_valid <= valid_in & (full | new_full);
      last_valid <= valid_in & info_in.open_end;
      word_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    full_first <= new_full | !issued;
    full_data <= new_full ? new_data : head_data;
    full_mask <= new_full ? new_mask : head_mask;
    last_count <= left_count[3:0];
    last_data <= full ? rest_data : head_data;
    last_mask <= full ? rest_mask : head_mask;
    last_abort <= info_in.open_abort;
    last_length <= info_in.open_length;
    last_long <= info_in.open_long;
    last_tag <= open_tag;
    last_recover <= open_recover;
    word_info <= info_in;
  end

endmodule
