// Original and mutated bridge paths side by side on the same inputs, with every output compared.
module posm_mutant_miter
  import posm_pkg::*;
(
  input  logic                apb_clk,
  input  logic                apb_rst_n,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  slot_stat_t [3:0]    stat_open,
  input  slot_stat_t [3:0]    stat_new,
  input  logic                regen_late,
  input  logic [3:0]          lost_count,
  input  logic                head_valid,
  input  event_t              head_event,
  input  logic [4:0]          event_level,
  input  logic [47:0]         snap_frames,
  input  logic [47:0]         snap_bytes,
  input  logic [47:0]         snap_fcs_errors,
  input  logic [47:0]         snap_aborts,
  input  logic [47:0]         snap_runts,
  input  logic [47:0]         snap_time,
  input  logic                procmon_busy,
  input  logic [23:0]         procmon_count
);

  // OUTPUTS OF BOTH COPIES
  logic [31:0]      prdata [2];
  logic             pready [2];
  logic             pslverr [2];
  slot_cfg_t [3:0]  slot_cfg [2];
  logic             event_pop [2];
  logic             procmon_en [2];
  logic             procmon_start [2];
  logic [23:0]      procmon_window [2];
  logic             req [2];
  logic             req_last [2];
  logic             req_write [2];
  logic [11:0]      req_addr [2];
  logic [31:0]      req_wdata [2];

  // ORIGINAL AND MUTANT
  posm_regs_path u_gold (
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (prdata[0]), .apb_pready (pready[0]), .apb_pslverr (pslverr[0]),
    .core_clk, .core_rst_n, .scan_en (1'b0),
    .slot_cfg (slot_cfg[0]), .stat_open, .stat_new, .regen_late, .lost_count,
    .event_pop (event_pop[0]), .head_valid, .head_event, .event_level,
    .snap_frames, .snap_bytes, .snap_fcs_errors, .snap_aborts, .snap_runts, .snap_time,
    .procmon_en (procmon_en[0]), .procmon_start (procmon_start[0]), .procmon_window (procmon_window[0]),
    .procmon_busy, .procmon_count,
    .core_req (req[0]), .core_req_last (req_last[0]), .core_req_write (req_write[0]),
    .core_req_addr (req_addr[0]), .core_req_wdata (req_wdata[0])
  );

  posm_regs_path_mutant u_mutant (
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (prdata[1]), .apb_pready (pready[1]), .apb_pslverr (pslverr[1]),
    .core_clk, .core_rst_n, .scan_en (1'b0),
    .slot_cfg (slot_cfg[1]), .stat_open, .stat_new, .regen_late, .lost_count,
    .event_pop (event_pop[1]), .head_valid, .head_event, .event_level,
    .snap_frames, .snap_bytes, .snap_fcs_errors, .snap_aborts, .snap_runts, .snap_time,
    .procmon_en (procmon_en[1]), .procmon_start (procmon_start[1]), .procmon_window (procmon_window[1]),
    .procmon_busy, .procmon_count,
    .core_req (req[1]), .core_req_last (req_last[1]), .core_req_write (req_write[1]),
    .core_req_addr (req_addr[1]), .core_req_wdata (req_wdata[1])
  );

`ifdef CLOCK_RATIO
  // CLOCKS AS SPECIFIED
  clock_ratio u_ratio (
    .core_clk (core_clk),
    .apb_clk  (apb_clk)
  );
`endif

  // LEMMA
  // The mutant changes only when the held address is copied for the register file. The register
  // file reads it in the request cycle and the one after, and there both copies must agree.
  logic lemma;

  assign lemma = req[0] == req[1] && req_last[0] == req_last[1] && req_write[0] == req_write[1]
                 && req_wdata[0] == req_wdata[1] && (!(req[0] || req_last[0]) || req_addr[0] == req_addr[1]);

  // COMPARISON
  always_comb begin
`ifdef PROVE_LEMMA
    assert (lemma);
`else
    assert (prdata[0] == prdata[1]);
    assert (pready[0] == pready[1]);
    assert (pslverr[0] == pslverr[1]);
    assert (slot_cfg[0] == slot_cfg[1]);
    assert (event_pop[0] == event_pop[1]);
    assert (procmon_en[0] == procmon_en[1]);
    assert (procmon_start[0] == procmon_start[1]);
    assert (procmon_window[0] == procmon_window[1]);
`endif
  end

endmodule
