// Four-state reset check: every control output of posm_top is known once both resets have acted.
`timescale 1ns/1ps
module posm_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  always #0.4545 core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  // STIMULUS
  logic [7:0][95:0] rx_data;
  logic [7:0] rx_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // OUTPUTS
  logic [7:0][95:0] tx_data;
  logic [7:0] tx_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [67:0] scan_out;

  posm_top dut (
    .rx0_data(rx_data[0]), .rx0_valid(rx_valid[0]),
    .rx1_data(rx_data[1]), .rx1_valid(rx_valid[1]),
    .rx2_data(rx_data[2]), .rx2_valid(rx_valid[2]),
    .rx3_data(rx_data[3]), .rx3_valid(rx_valid[3]),
    .rx4_data(rx_data[4]), .rx4_valid(rx_valid[4]),
    .rx5_data(rx_data[5]), .rx5_valid(rx_valid[5]),
    .rx6_data(rx_data[6]), .rx6_valid(rx_valid[6]),
    .rx7_data(rx_data[7]), .rx7_valid(rx_valid[7]),
    .tx0_data(tx_data[0]), .tx0_valid(tx_valid[0]),
    .tx1_data(tx_data[1]), .tx1_valid(tx_valid[1]),
    .tx2_data(tx_data[2]), .tx2_valid(tx_valid[2]),
    .tx3_data(tx_data[3]), .tx3_valid(tx_valid[3]),
    .tx4_data(tx_data[4]), .tx4_valid(tx_valid[4]),
    .tx5_data(tx_data[5]), .tx5_valid(tx_valid[5]),
    .tx6_data(tx_data[6]), .tx6_valid(tx_valid[6]),
    .tx7_data(tx_data[7]), .tx7_valid(tx_valid[7]),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .shift_clk(4'b0000),
    .scan_in(68'd0), .scan_out(scan_out)
  );

  // CHECK AFTER RESET
  int unknown;

  initial begin
    rx_data = '0;
    rx_valid = '0;
    repeat (20) @(posedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    repeat (4) @(posedge apb_clk);
    unknown = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(tx_valid)) unknown++;
      if ($isunknown(tx_data)) unknown++;
      if ($isunknown(apb_pready)) unknown++;
      if ($isunknown(apb_pslverr)) unknown++;
      if ($isunknown(apb_prdata)) unknown++;
      if ($isunknown(scan_out)) unknown++;
    end
    if (unknown != 0) begin
      $error("XCHECK FAIL: %0d samples with an unknown control output after reset", unknown);
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
