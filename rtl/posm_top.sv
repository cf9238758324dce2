// Top level of the POS monitor block with eight tiles, the cross-connect, the APB decode and the timebase.
module posm_top (
  // INGRESS
  input  logic [95:0] rx0_data,
  input  logic        rx0_valid,
  input  logic [95:0] rx1_data,
  input  logic        rx1_valid,
  input  logic [95:0] rx2_data,
  input  logic        rx2_valid,
  input  logic [95:0] rx3_data,
  input  logic        rx3_valid,
  input  logic [95:0] rx4_data,
  input  logic        rx4_valid,
  input  logic [95:0] rx5_data,
  input  logic        rx5_valid,
  input  logic [95:0] rx6_data,
  input  logic        rx6_valid,
  input  logic [95:0] rx7_data,
  input  logic        rx7_valid,

  // EGRESS
  output logic [95:0] tx0_data,
  output logic        tx0_valid,
  output logic [95:0] tx1_data,
  output logic        tx1_valid,
  output logic [95:0] tx2_data,
  output logic        tx2_valid,
  output logic [95:0] tx3_data,
  output logic        tx3_valid,
  output logic [95:0] tx4_data,
  output logic        tx4_valid,
  output logic [95:0] tx5_data,
  output logic        tx5_valid,
  output logic [95:0] tx6_data,
  output logic        tx6_valid,
  output logic [95:0] tx7_data,
  output logic        tx7_valid,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  shift_clk,
  input  logic [67:0] scan_in,
  output logic [67:0] scan_out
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

  // CAPTURE START
  // Scan enable is synchronized once, then passes the same two register
  // stages to every tile and to the top's own controller, so that all nine
  // pulse controllers see it fall in the same cycle. These flops run on the
  // ungated core clock and are not scanned.
  logic       capture_sync;
  logic [8:0] capture_stage1;
  logic [8:0] capture_stage2;

  posm_sync #(.WIDTH(1)) u_capture_sync (
    .clk      (core_clk),
    .data_in  (scan_en),
    .data_out (capture_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      capture_stage1 <= '0;
      capture_stage2 <= '0;
    end else begin
      capture_stage1 <= {9{capture_sync}};
      capture_stage2 <= capture_stage1;
    end
  end

  // CLOCKS
  logic [3:0] clk_grp;
  logic [3:0] apb_grp;

  posm_clock_ctrl u_clock_ctrl (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_reset_n  (core_reset_n),
    .shift_clk     (shift_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[8]),
    .clk_grp       (clk_grp),
    .apb_grp       (apb_grp)
  );

  // SCAN PORTS OF THE TOP'S OWN CHAINS
  logic [3:0] scan_unused;

  assign scan_unused     = scan_in[67:64];
  assign scan_out[67:64] = '0;

  // APB DECODE
  logic [8:0]       target_psel;
  logic [8:0][31:0] target_prdata;
  logic [8:0]       target_pready;
  logic [8:0]       target_pslverr;

  posm_apb_decode u_apb_decode (
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_target     (apb_paddr[15:12]),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .target_psel    (target_psel),
    .target_prdata  (target_prdata),
    .target_pready  (target_pready),
    .target_pslverr (target_pslverr)
  );

  // TOP REGISTERS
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
    .apb_psel     (target_psel[8]),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr[11:0]),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (target_prdata[8]),
    .apb_pready   (target_pready[8]),
    .apb_pslverr  (target_pslverr[8]),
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

  logic [47:0]     time_count;
  logic            time_load;
  logic [47:0]     time_load_value;
  logic [31:0]     snap_interval;
  logic            interval_write;
  logic            snap_now;
  logic [7:0][2:0] xc_select;

  posm_top_regs u_top_regs (
    .clk             (clk_grp[1]),
    .reset_n         (core_reset_n),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp            (resp),
    .resp_rdata      (resp_rdata),
    .resp_error      (resp_error),
    .time_count      (time_count),
    .time_load       (time_load),
    .time_load_value (time_load_value),
    .snap_interval   (snap_interval),
    .interval_write  (interval_write),
    .snap_now        (snap_now),
    .xc_select       (xc_select)
  );

  // TIMEBASE
  logic [47:0] time_ahead;
  logic        snap_next;

  posm_timebase u_timebase (
    .clk            (clk_grp[0]),
    .reset_n        (core_reset_n),
    .load           (time_load),
    .load_value     (time_load_value),
    .snap_interval  (snap_interval),
    .interval_write (interval_write),
    .snap_now       (snap_now),
    .count          (time_count),
    .count_ahead    (time_ahead),
    .snap_next      (snap_next)
  );

  // TIMEBASE REGISTER BESIDE EACH TILE
  // Each stage takes the timebase's next value, so that a tile sees the
  // timebase of the same cycle. That value is the registered count one
  // ahead, or the value being loaded.
  logic [7:0][47:0] tile_time;
  logic [7:0]       tile_snap;

  for (genvar tile = 0; tile < 8; tile++) begin : g_time_stage
    logic [47:0] time_q;
    logic        snap_q;

    always_ff @(posedge clk_grp[tile % 4]) begin
      if (!core_reset_n) begin
        time_q <= '0;
        snap_q <= 1'b0;
      end else begin
        time_q <= time_load ? time_load_value : time_ahead;
        snap_q <= snap_next;
      end
    end

    assign tile_time[tile] = time_q;
    assign tile_snap[tile] = snap_q;
  end

  // TILES
  logic [7:0][95:0] tile_data;
  logic [7:0]       tile_valid;

  posm_tile u_tile0 (
    .rx_data       (rx0_data),
    .rx_valid      (rx0_valid),
    .tx_data       (tile_data[0]),
    .tx_valid      (tile_valid[0]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[0]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[0]),
    .apb_pready    (target_pready[0]),
    .apb_pslverr   (target_pslverr[0]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[0]),
    .time_snap     (tile_snap[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[0]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  posm_tile u_tile1 (
    .rx_data       (rx1_data),
    .rx_valid      (rx1_valid),
    .tx_data       (tile_data[1]),
    .tx_valid      (tile_valid[1]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[1]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[1]),
    .apb_pready    (target_pready[1]),
    .apb_pslverr   (target_pslverr[1]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[1]),
    .time_snap     (tile_snap[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[1]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  posm_tile u_tile2 (
    .rx_data       (rx2_data),
    .rx_valid      (rx2_valid),
    .tx_data       (tile_data[2]),
    .tx_valid      (tile_valid[2]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[2]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[2]),
    .apb_pready    (target_pready[2]),
    .apb_pslverr   (target_pslverr[2]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[2]),
    .time_snap     (tile_snap[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[2]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  posm_tile u_tile3 (
    .rx_data       (rx3_data),
    .rx_valid      (rx3_valid),
    .tx_data       (tile_data[3]),
    .tx_valid      (tile_valid[3]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[3]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[3]),
    .apb_pready    (target_pready[3]),
    .apb_pslverr   (target_pslverr[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[3]),
    .time_snap     (tile_snap[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[3]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  posm_tile u_tile4 (
    .rx_data       (rx4_data),
    .rx_valid      (rx4_valid),
    .tx_data       (tile_data[4]),
    .tx_valid      (tile_valid[4]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[4]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[4]),
    .apb_pready    (target_pready[4]),
    .apb_pslverr   (target_pslverr[4]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[4]),
    .time_snap     (tile_snap[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[4]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  posm_tile u_tile5 (
    .rx_data       (rx5_data),
    .rx_valid      (rx5_valid),
    .tx_data       (tile_data[5]),
    .tx_valid      (tile_valid[5]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[5]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[5]),
    .apb_pready    (target_pready[5]),
    .apb_pslverr   (target_pslverr[5]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[5]),
    .time_snap     (tile_snap[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[5]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  posm_tile u_tile6 (
    .rx_data       (rx6_data),
    .rx_valid      (rx6_valid),
    .tx_data       (tile_data[6]),
    .tx_valid      (tile_valid[6]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[6]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[6]),
    .apb_pready    (target_pready[6]),
    .apb_pslverr   (target_pslverr[6]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[6]),
    .time_snap     (tile_snap[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[6]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  posm_tile u_tile7 (
    .rx_data       (rx7_data),
    .rx_valid      (rx7_valid),
    .tx_data       (tile_data[7]),
    .tx_valid      (tile_valid[7]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (target_psel[7]),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:0]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (target_prdata[7]),
    .apb_pready    (target_pready[7]),
    .apb_pslverr   (target_pslverr[7]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .time_count    (tile_time[7]),
    .time_snap     (tile_snap[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_start (capture_stage2[7]),
    .shift_clk     (shift_clk),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  // CROSS-CONNECT
  logic [7:0][95:0] port_data;
  logic [7:0]       port_valid;

  posm_xconnect u_xconnect (
    .stage_clk  ({clk_grp, clk_grp}),
    .port_clk   ({clk_grp, clk_grp}),
    .reset_n    (core_reset_n),
    .select     (xc_select),
    .tile_data  (tile_data),
    .tile_valid (tile_valid),
    .port_data  (port_data),
    .port_valid (port_valid)
  );

  assign tx0_data  = port_data[0];
  assign tx0_valid = port_valid[0];
  assign tx1_data  = port_data[1];
  assign tx1_valid = port_valid[1];
  assign tx2_data  = port_data[2];
  assign tx2_valid = port_valid[2];
  assign tx3_data  = port_data[3];
  assign tx3_valid = port_valid[3];
  assign tx4_data  = port_data[4];
  assign tx4_valid = port_valid[4];
  assign tx5_data  = port_data[5];
  assign tx5_valid = port_valid[5];
  assign tx6_data  = port_data[6];
  assign tx6_valid = port_valid[6];
  assign tx7_data  = port_data[7];
  assign tx7_valid = port_valid[7];

endmodule
