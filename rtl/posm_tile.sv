// One POS monitor and error-injector tile for one tester port.
module posm_tile
  import posm_pkg::*;
  import posm_front_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  // INGRESS
  input  logic [95:0] rx_data,
  input  logic        rx_valid,

  // EGRESS
  output logic [95:0] tx_data,
  output logic        tx_valid,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // TIMEBASE
  input  logic [47:0] time_count,
  input  logic        time_snap,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        capture_start,
  input  logic [3:0]  shift_clk,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  posm_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  posm_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .reset_in_n  (apb_rst_n),
    .reset_out_n (apb_reset_n)
  );

  // LINK RESETS OF THE APB BRIDGE
  // A reset of either domain resets both sides of the bridge's handshake.
  logic apb_link_n;
  logic apb_local_n;
  logic core_link_n;
  logic core_local_n;

  posm_link_reset u_apb_link_reset (
    .clk        (apb_clk),
    .reset_in_n (apb_reset_n & core_reset_n),
    .link_n     (apb_link_n),
    .local_n    (apb_local_n)
  );

  posm_link_reset u_core_link_reset (
    .clk        (core_clk),
    .reset_in_n (core_reset_n & apb_reset_n),
    .link_n     (core_link_n),
    .local_n    (core_local_n)
  );

  // CLOCKS
  // Units are spread over the four group roots so that the groups hold
  // nearly equal flop counts and every group reaches both ends of the tile.
  logic [3:0] clk_grp;
  logic [3:0] apb_grp;

  posm_clock_ctrl u_clock_ctrl (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_reset_n  (core_reset_n),
    .shift_clk     (shift_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_start),
    .clk_grp       (clk_grp),
    .apb_grp       (apb_grp)
  );

  // SCAN PORTS
  // Chains are stitched in the layout flow, so the RTL ties the outputs low.
  logic [7:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // TIMEBASE INPUT REGISTER
  logic [47:0] time_count_q;
  logic        time_snap_q;

  always_ff @(posedge clk_grp[2]) begin
    time_count_q <= time_count;
  end

  always_ff @(posedge clk_grp[2]) begin
    if (!core_reset_n) begin
      time_snap_q <= 1'b0;
    end else begin
      time_snap_q <= time_snap;
    end
  end

  // DESTUFFER
  lane_word_t            destuff_word;
  frame_info_t           destuff_info;
  logic [INDEX_BITS-1:0] base_early;

  posm_destuff u_destuff (
    .clk        (clk_grp[2]),
    .rst_n      (core_reset_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .word_out   (destuff_word),
    .info_out   (destuff_info),
    .base_early (base_early)
  );

  // INJECTOR
  slot_cfg_t [NUM_SLOTS-1:0]  slot_cfg;
  slot_stat_t [NUM_SLOTS-1:0] stat_open;
  slot_stat_t [NUM_SLOTS-1:0] stat_new;
  lane_word_t                 inject_word;
  frame_info_t                inject_info;

  posm_injector #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_injector (
    .clk        (clk_grp[1]),
    .rst_n      (core_reset_n),
    .slot_cfg   (slot_cfg),
    .base_early (base_early),
    .word_in    (destuff_word),
    .info_in    (destuff_info),
    .word_out   (inject_word),
    .info_out   (inject_info),
    .stat_open  (stat_open),
    .stat_new   (stat_new)
  );

  // COMPACTION
  logic                  compact_valid;
  frame_info_t           compact_info;
  logic [TAG_BITS-1:0]   open_tag;
  logic                  open_recover;
  logic [WORD_BITS-1:0]  open_data;
  logic [WORD_BITS-1:0]  open_mask;
  logic [3:0]            open_count;
  logic [WORD_BITS-1:0]  new_data;
  logic [WORD_BITS-1:0]  new_mask;
  logic [3:0]            new_count;

  posm_compact u_compact (
    .clk          (clk_grp[1]),
    .rst_n        (core_reset_n),
    .word_in      (inject_word),
    .info_in      (inject_info),
    .valid        (compact_valid),
    .info         (compact_info),
    .open_tag     (open_tag),
    .open_recover (open_recover),
    .open_data    (open_data),
    .open_mask    (open_mask),
    .open_count   (open_count),
    .new_data     (new_data),
    .new_mask     (new_mask),
    .new_count    (new_count)
  );

  // ALIGNER
  logic                  full_valid;
  logic                  full_first;
  logic [WORD_BITS-1:0]  full_data;
  logic [WORD_BITS-1:0]  full_mask;
  logic                  last_valid;
  logic [3:0]            last_count;
  logic [WORD_BITS-1:0]  last_data;
  logic [WORD_BITS-1:0]  last_mask;
  logic                  last_abort;
  logic [INDEX_BITS-1:0] last_length;
  logic                  last_long;
  logic [TAG_BITS-1:0]   last_tag;
  logic                  last_recover;
  logic                  word_valid;
  frame_info_t           word_info;

  posm_align u_align (
    .clk          (clk_grp[0]),
    .rst_n        (core_reset_n),
    .valid_in     (compact_valid),
    .info_in      (compact_info),
    .open_tag     (open_tag),
    .open_recover (open_recover),
    .open_data    (open_data),
    .open_mask    (open_mask),
    .open_count   (open_count),
    .new_data     (new_data),
    .new_mask     (new_mask),
    .new_count    (new_count),
    .full_valid   (full_valid),
    .full_first   (full_first),
    .full_data    (full_data),
    .full_mask    (full_mask),
    .last_valid   (last_valid),
    .last_count   (last_count),
    .last_data    (last_data),
    .last_mask    (last_mask),
    .last_abort   (last_abort),
    .last_length  (last_length),
    .last_long    (last_long),
    .last_tag     (last_tag),
    .last_recover (last_recover),
    .word_valid   (word_valid),
    .word_info    (word_info)
  );

  // CHECKER
  logic [47:0] snap_frames;
  logic [47:0] snap_bytes;
  logic [47:0] snap_fcs_errors;
  logic [47:0] snap_aborts;
  logic [47:0] snap_runts;
  logic [47:0] snap_time;

  posm_checker u_checker (
    .clk             (clk_grp[3]),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .full_valid      (full_valid),
    .full_first      (full_first),
    .full_data       (full_data),
    .last_valid      (last_valid),
    .last_count      (last_count),
    .last_data       (last_data),
    .last_abort      (last_abort),
    .last_length     (last_length),
    .word_valid      (word_valid),
    .word_info       (word_info),
    .time_count      (time_count_q),
    .time_snap       (time_snap_q),
    .snap_frames     (snap_frames),
    .snap_bytes      (snap_bytes),
    .snap_fcs_errors (snap_fcs_errors),
    .snap_aborts     (snap_aborts),
    .snap_runts      (snap_runts),
    .snap_time       (snap_time)
  );

  // FCS REGENERATOR
  logic [1:0]   regen_index;
  regen_entry_t regen_entry;

  posm_fcs_regen u_fcs_regen (
    .clk          (clk_grp[1]),
    .rst_n        (core_reset_n),
    .full_valid   (full_valid),
    .full_first   (full_first),
    .full_data    (full_data),
    .full_mask    (full_mask),
    .last_valid   (last_valid),
    .last_count   (last_count),
    .last_data    (last_data),
    .last_mask    (last_mask),
    .last_abort   (last_abort),
    .last_length  (last_length),
    .last_long    (last_long),
    .last_tag     (last_tag),
    .last_recover (last_recover),
    .regen_index  (regen_index),
    .regen_entry  (regen_entry)
  );

  // LANE STREAM DELAY
  // The injector gives the lane stream at stage 5 and the restuffer takes it
  // at stage 15: one encode stage and nine delay stages.
  back_word_t lane_stage0;
  back_word_t lane_stage1;
  back_word_t lane_stage2;
  back_word_t lane_stage3;
  back_word_t lane_stage4;
  back_word_t lane_stage5;
  back_word_t lane_stage6;
  back_word_t lane_stage7;
  back_word_t lane_stage8;
  back_word_t lane_stage9;

  posm_lane_encode u_lane_encode (
    .clk      (clk_grp[0]),
    .rst_n    (core_reset_n),
    .lane_in  (inject_word),
    .lane_out (lane_stage0)
  );

  posm_lane_delay u_delay0 (
    .clk      (clk_grp[3]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage0),
    .lane_out (lane_stage1)
  );

  posm_lane_delay u_delay1 (
    .clk      (clk_grp[0]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage1),
    .lane_out (lane_stage2)
  );

  posm_lane_delay u_delay2 (
    .clk      (clk_grp[1]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage2),
    .lane_out (lane_stage3)
  );

  posm_lane_delay u_delay3 (
    .clk      (clk_grp[2]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage3),
    .lane_out (lane_stage4)
  );

  posm_lane_delay u_delay4 (
    .clk      (clk_grp[2]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage4),
    .lane_out (lane_stage5)
  );

  posm_lane_delay u_delay5 (
    .clk      (clk_grp[2]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage5),
    .lane_out (lane_stage6)
  );

  posm_lane_delay u_delay6 (
    .clk      (clk_grp[0]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage6),
    .lane_out (lane_stage7)
  );

  posm_lane_delay u_delay7 (
    .clk      (clk_grp[1]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage7),
    .lane_out (lane_stage8)
  );

  posm_lane_delay u_delay8 (
    .clk      (clk_grp[3]),
    .rst_n    (core_reset_n),
    .lane_in  (lane_stage8),
    .lane_out (lane_stage9)
  );

  // RESTUFFER
  logic                   restuff_valid;
  pack_lane_t [LANES-1:0] restuff_lane;
  logic                   regen_late;

  posm_restuff u_restuff (
    .clk         (clk_grp[0]),
    .rst_n       (core_reset_n),
    .lane_in     (lane_stage9),
    .regen_index (regen_index),
    .regen_entry (regen_entry),
    .out_valid   (restuff_valid),
    .out_lane    (restuff_lane),
    .regen_late  (regen_late)
  );

  // PACKER
  logic [LANES-1:0]      event_valid;
  logic [LANES-1:0][3:0] event_slot;
  logic [LANES-1:0][5:0] event_position;

  posm_packer u_packer (
    .clk            (clk_grp[0]),
    .rst_n          (core_reset_n),
    .in_valid       (restuff_valid),
    .in_lane        (restuff_lane),
    .event_valid    (event_valid),
    .event_slot     (event_slot),
    .event_position (event_position),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data)
  );

  // EVENT QUEUE
  logic       event_pop;
  logic       head_valid;
  event_t     head_event;
  logic [4:0] event_level;
  logic [3:0] lost_count;

  posm_event_queue #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_event_queue (
    .clk           (clk_grp[3]),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .lane_event    (event_valid),
    .lane_slot     (event_slot),
    .lane_position (event_position),
    .time_count    (time_count_q),
    .pop           (event_pop),
    .head_valid    (head_valid),
    .head_event    (head_event),
    .level         (event_level),
    .lost_count    (lost_count)
  );

  // APB BRIDGE
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp;
  logic [31:0] resp_rdata;
  logic        resp_error;

  posm_apb_bridge #(
    .ADDR_BITS (12)
  ) u_apb_bridge (
    .apb_grp      (apb_grp),
    .apb_reset_n  (apb_reset_n),
    .apb_link_n   (apb_link_n),
    .apb_local_n  (apb_local_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (clk_grp[2]),
    .core_reset_n (core_reset_n),
    .core_link_n  (core_link_n),
    .core_local_n (core_local_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .resp         (resp),
    .resp_rdata   (resp_rdata),
    .resp_error   (resp_error)
  );

  // REGISTER FILE
  logic        procmon_en;
  logic        procmon_start;
  logic [23:0] procmon_window;
  logic        procmon_busy;
  logic [23:0] procmon_count;

  posm_tile_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_tile_regs (
    .clk             (clk_grp[2]),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp            (resp),
    .resp_rdata      (resp_rdata),
    .resp_error      (resp_error),
    .slot_cfg        (slot_cfg),
    .stat_open       (stat_open),
    .stat_new        (stat_new),
    .regen_late      (regen_late),
    .lost_count      (lost_count),
    .event_pop       (event_pop),
    .head_valid      (head_valid),
    .head_event      (head_event),
    .event_level     (event_level),
    .snap_frames     (snap_frames),
    .snap_bytes      (snap_bytes),
    .snap_fcs_errors (snap_fcs_errors),
    .snap_aborts     (snap_aborts),
    .snap_runts      (snap_runts),
    .snap_time       (snap_time),
    .procmon_en      (procmon_en),
    .procmon_start   (procmon_start),
    .procmon_window  (procmon_window),
    .procmon_busy    (procmon_busy),
    .procmon_count   (procmon_count)
  );

  // PROCESS MONITOR
  logic osc_div;

  posm_procmon u_procmon (
    .enable  (procmon_en),
    .osc_div (osc_div)
  );

  posm_procmon_count u_procmon_count (
    .clk     (clk_grp[1]),
    .reset_n (core_reset_n),
    .osc_div (osc_div),
    .start   (procmon_start),
    .window  (procmon_window),
    .busy    (procmon_busy),
    .count   (procmon_count)
  );

endmodule
