// APB bridge, register file and reset synchronizers of one tile, wired as in functional mode.
module posm_regs_path
  import posm_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                       apb_clk,
  input  logic                       apb_rst_n,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  output slot_cfg_t [NUM_SLOTS-1:0]  slot_cfg,
  input  slot_stat_t [NUM_SLOTS-1:0] stat_open,
  input  slot_stat_t [NUM_SLOTS-1:0] stat_new,
  input  logic                       regen_late,
  input  logic [3:0]                 lost_count,
  output logic                       event_pop,
  input  logic                       head_valid,
  input  event_t                     head_event,
  input  logic [4:0]                 event_level,
  input  logic [47:0]                snap_frames,
  input  logic [47:0]                snap_bytes,
  input  logic [47:0]                snap_fcs_errors,
  input  logic [47:0]                snap_aborts,
  input  logic [47:0]                snap_runts,
  input  logic [47:0]                snap_time,
  output logic                       procmon_en,
  output logic                       procmon_start,
  output logic [23:0]                procmon_window,
  input  logic                       procmon_busy,
  input  logic [23:0]                procmon_count,

  // REQUEST TO THE REGISTER FILE, FOR FORMAL LEMMAS
  output logic                       core_req,
  output logic                       core_req_last,      // req one core cycle earlier
  output logic                       core_req_write,
  output logic [11:0]                core_req_addr,
  output logic [31:0]                core_req_wdata
);

  // RESETS
  logic        core_reset_n;
  logic        apb_reset_n;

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

  // APB BRIDGE
  // The four APB group roots of the tile are one clock in functional mode.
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
    .apb_grp      ({4{apb_clk}}),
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
    .core_clk     (core_clk),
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

  // REQUEST OBSERVATION
  // core_req_last follows req as the register file's first response stage does, so that the
  // lemmas cover both cycles in which the register file reads the address.
  assign core_req       = req;
  assign core_req_write = req_write;
  assign core_req_addr  = req_addr;
  assign core_req_wdata = req_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_req_last <= 1'b0;
    end else begin
      core_req_last <= req;
    end
  end

  // REGISTER FILE
  posm_tile_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_tile_regs (
    .clk             (core_clk),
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

endmodule
