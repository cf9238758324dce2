// Two register files on the same requests, whose addresses may differ outside the cycles that read them.
module posm_regs_miter
  import posm_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               req_next,
  input  logic               req_write_next,
  input  logic [11:0]        req_addr_a_next,
  input  logic [11:0]        req_addr_b_next,
  input  logic [31:0]        req_wdata_next,
  input  slot_stat_t [3:0]   stat_open,
  input  slot_stat_t [3:0]   stat_new,
  input  logic               regen_late,
  input  logic [3:0]         lost_count,
  input  logic               head_valid,
  input  event_t             head_event,
  input  logic [4:0]         event_level,
  input  logic [47:0]        snap_frames,
  input  logic [47:0]        snap_bytes,
  input  logic [47:0]        snap_fcs_errors,
  input  logic [47:0]        snap_aborts,
  input  logic [47:0]        snap_runts,
  input  logic [47:0]        snap_time,
  input  logic               procmon_busy,
  input  logic [23:0]        procmon_count
);

  // OUTPUTS OF BOTH COPIES
  logic             resp [2];
  logic [31:0]      resp_rdata [2];
  logic             resp_error [2];
  slot_cfg_t [3:0]  slot_cfg [2];
  logic             event_pop [2];
  logic             procmon_en [2];
  logic             procmon_start [2];
  logic [23:0]      procmon_window [2];
  logic [11:0]      req_addr [2];

  // REQUEST REGISTERS
  // The request comes from registers on the same clock, as from the bridge.
  logic        req = 1'b0;
  logic        req_write = 1'b0;
  logic [31:0] req_wdata = '0;

  always_ff @(posedge clk) begin
    req         <= req_next;
    req_write   <= req_write_next;
    req_wdata   <= req_wdata_next;
    req_addr[0] <= req_addr_a_next;
    req_addr[1] <= req_addr_b_next;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    posm_tile_regs #(
      .NUM_SLOTS (4)
    ) u_tile_regs (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (1'b0),
      .req             (req),
      .req_write       (req_write),
      .req_addr        (req_addr[copy]),
      .req_wdata       (req_wdata),
      .resp            (resp[copy]),
      .resp_rdata      (resp_rdata[copy]),
      .resp_error      (resp_error[copy]),
      .slot_cfg        (slot_cfg[copy]),
      .stat_open       (stat_open),
      .stat_new        (stat_new),
      .regen_late      (regen_late),
      .lost_count      (lost_count),
      .event_pop       (event_pop[copy]),
      .head_valid      (head_valid),
      .head_event      (head_event),
      .event_level     (event_level),
      .snap_frames     (snap_frames),
      .snap_bytes      (snap_bytes),
      .snap_fcs_errors (snap_fcs_errors),
      .snap_aborts     (snap_aborts),
      .snap_runts      (snap_runts),
      .snap_time       (snap_time),
      .procmon_en      (procmon_en[copy]),
      .procmon_start   (procmon_start[copy]),
      .procmon_window  (procmon_window[copy]),
      .procmon_busy    (procmon_busy),
      .procmon_count   (procmon_count)
    );
  end

  // REQUEST CYCLES
  // req_last follows req as the first response stage of the register file does.
  logic req_last = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_last <= 1'b0;
    end else begin
      req_last <= req;
    end
  end

  // COMPARISON
  always_comb begin
    if (req || req_last) begin
      assume (req_addr[0] == req_addr[1]);
    end
    assert (resp[0] == resp[1]);
    assert (resp_rdata[0] == resp_rdata[1]);
    assert (resp_error[0] == resp_error[1]);
    assert (slot_cfg[0] == slot_cfg[1]);
    assert (event_pop[0] == event_pop[1]);
    assert (procmon_en[0] == procmon_en[1]);
    assert (procmon_start[0] == procmon_start[1]);
    assert (procmon_window[0] == procmon_window[1]);
  end

endmodule
