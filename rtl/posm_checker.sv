// Frame checker: FCS verdicts, the five 48-bit frame counters and their snapshot shadows.
module posm_checker
  import posm_pkg::*;
  import posm_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // STAGE 7 FROM THE ALIGNER
  input  logic                  full_valid,
  input  logic                  full_first,
  input  logic [WORD_BITS-1:0]  full_data,
  input  logic                  last_valid,
  input  logic [3:0]            last_count,
  input  logic [WORD_BITS-1:0]  last_data,
  input  logic                  last_abort,
  input  logic [INDEX_BITS-1:0] last_length,
  input  logic                  word_valid,
  input  frame_info_t           word_info,

  // TIMEBASE, SAME CYCLE
  input  logic [47:0]           time_count,
  input  logic                  time_snap,

  // SHADOWS
  output logic [47:0]           snap_frames,
  output logic [47:0]           snap_bytes,
  output logic [47:0]           snap_fcs_errors,
  output logic [47:0]           snap_aborts,
  output logic [47:0]           snap_runts,
  output logic [47:0]           snap_time
);

  localparam int FRAMES     = 0;
  localparam int BYTES      = 1;
  localparam int FCS_ERRORS = 2;
  localparam int ABORTS     = 3;
  localparam int RUNTS      = 4;
  localparam int COUNTERS   = 5;
  localparam int LOW_BITS   = 12;
  localparam int HIGH_BITS  = 36;

  // CRC OVER THE RECEIVED BYTES
  logic        crc_valid;
  logic [31:0] crc_value;

  posm_crc_loop u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .full_valid (full_valid),
    .full_first (full_first),
    .full_bits  (full_data),
    .last_valid (last_valid),
    .last_count (last_count),
    .last_bits  (last_data),
    .crc_valid  (crc_valid),
    .crc_value  (crc_value)
  );

  // WORD INCREMENTS, STAGE 8
  logic       closed;
  logic       long_frame;
  logic [3:0] s8_bytes;
  logic [3:0] s8_aborts;
  logic [3:0] s8_runts;
  logic       s8_checked;

  always_comb begin
    closed = last_valid & !last_abort;
    long_frame = last_length >= INDEX_BITS'(MIN_FRAME);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_bytes <= '0;
      s8_aborts <= '0;
      s8_runts <= '0;
      s8_checked <= 1'b0;
    end else begin
      s8_bytes <= word_valid ? word_info.frame_bytes : 4'd0;
      s8_aborts <= word_valid ? {1'b0, word_info.inner_aborts} + {3'b0, last_valid & last_abort} : 4'd0;
      s8_runts <= word_valid ? {1'b0, word_info.inner_runts} + {3'b0, closed & !long_frame} : 4'd0;
      s8_checked <= word_valid & closed & long_frame;
    end
  end

  // DELAY TO THE VERDICT, STAGES 9 TO 11
  logic [2:0][3:0] delay_bytes;
  logic [2:0][3:0] delay_aborts;
  logic [2:0][3:0] delay_runts;
  logic [2:0]      delay_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_bytes <= '0;
      delay_aborts <= '0;
      delay_runts <= '0;
      delay_checked <= '0;
    end else begin
      delay_bytes <= {delay_bytes[1:0], s8_bytes};
      delay_aborts <= {delay_aborts[1:0], s8_aborts};
      delay_runts <= {delay_runts[1:0], s8_runts};
      delay_checked <= {delay_checked[1:0], s8_checked};
    end
  end

  // INCREMENTS AT STAGE 11
  logic [COUNTERS-1:0][3:0] increment;

  always_comb begin
    increment[FRAMES] = {3'b0, delay_checked[2]};
    increment[BYTES] = delay_bytes[2];
    increment[FCS_ERRORS] = {3'b0, delay_checked[2] & crc_valid & (crc_value != CRC_GOOD)};
    increment[ABORTS] = delay_aborts[2];
    increment[RUNTS] = delay_runts[2];
  end

  // COUNTERS, STAGE 12
  // The high part takes the carry one cycle late. The value is high + carry_pending, low.
  logic [COUNTERS-1:0][LOW_BITS-1:0]  count_low;
  logic [COUNTERS-1:0]                carry_pending;
  logic [COUNTERS-1:0][HIGH_BITS-1:0] count_high;
  logic [COUNTERS-1:0][LOW_BITS:0]    low_sum;
  logic [COUNTERS-1:0][HIGH_BITS-1:0] high_sum;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      low_sum[k] = {1'b0, count_low[k]} + {{(LOW_BITS - 3){1'b0}}, increment[k]};
      high_sum[k] = count_high[k] + {{(HIGH_BITS - 1){1'b0}}, carry_pending[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      carry_pending <= '0;
      count_high <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        count_low[k] <= low_sum[k][LOW_BITS-1:0];
        carry_pending[k] <= low_sum[k][LOW_BITS];
        count_high[k] <= high_sum[k];
      end
    end
  end

  // SNAPSHOT SHADOWS
  // The shadows load only on time_snap, so they sit behind their own clock gate. The gate also
  // opens during reset so that the shadows clear.
  logic snap_clk;
  logic snap_load;

  assign snap_load = time_snap | !rst_n;

  posm_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!rst_n) begin
      snap_frames <= '0;
      snap_bytes <= '0;
      snap_fcs_errors <= '0;
      snap_aborts <= '0;
      snap_runts <= '0;
      snap_time <= '0;
    end else begin
      snap_frames <= {high_sum[FRAMES], count_low[FRAMES]};
      snap_bytes <= {high_sum[BYTES], count_low[BYTES]};
      snap_fcs_errors <= {high_sum[FCS_ERRORS], count_low[FCS_ERRORS]};
      snap_aborts <= {high_sum[ABORTS], count_low[ABORTS]};
      snap_runts <= {high_sum[RUNTS], count_low[RUNTS]};
      snap_time <= time_count;
    end
  end

endmodule
