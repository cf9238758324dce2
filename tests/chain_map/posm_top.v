module posm_top (core_clk,
    core_rst_n,
    d_in,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    shift_clk);
 input core_clk;
 input core_rst_n;
 input d_in;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input [3:0] shift_clk;

 wire clknet_0;
 wire clknet_1;
 wire clknet_2;
 wire clknet_3;
 wire clknet_core;
 wire capture_q;
 wire _101_;
 wire _102_;
 wire _103_;
 wire _104_;
 wire _105_;
 wire _106_;
 wire _107_;
 wire net11;
 wire net12;
 wire net13;
 wire net14;
 wire scan_out_buffer_chain2_y;

 BUFx4_ASAP7_75t_R clkbuf_0_shift_clk_0_ (.A(shift_clk[0]),
    .Y(clknet_0));
 BUFx4_ASAP7_75t_R clkbuf_0_shift_clk_1_ (.A(shift_clk[1]),
    .Y(clknet_1));
 BUFx4_ASAP7_75t_R clkbuf_0_shift_clk_2_ (.A(shift_clk[2]),
    .Y(clknet_2));
 BUFx4_ASAP7_75t_R clkbuf_0_shift_clk_3_ (.A(shift_clk[3]),
    .Y(clknet_3));
 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_core));
 DFFHQNx1_ASAP7_75t_R \capture_stage1[0]$_SDFF_PP0_  (.CLK(clknet_core),
    .D(scan_en),
    .QN(capture_q));

 BUFx2_ASAP7_75t_R input11 (.A(scan_in[0]),
    .Y(net11));
 BUFx2_ASAP7_75t_R input12 (.A(scan_in[1]),
    .Y(net12));
 BUFx2_ASAP7_75t_R output13 (.A(net13),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output14 (.A(net14),
    .Y(scan_out[1]));
 posm_tile u_tile0 (.core_clk(clknet_core),
    .core_rst_n(core_rst_n),
    .d_in(d_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({net12,
    net11}),
    .scan_out({net14,
    net13}),
    .shift_clk({shift_clk[3],
    shift_clk[2],
    shift_clk[1],
    shift_clk[0]}));

 SDFHx1_ASAP7_75t_R \g_time_stage[0].time_q[0]$_SDFF_PP0_  (.CLK(clknet_0),
    .QN(_101_),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[2]));
 DLLx1_ASAP7_75t_L scan_lockup_chain2_group0 (.CLK(clknet_0),
    .D(_101_),
    .Q(_102_));
 SDFHx1_ASAP7_75t_R \g_time_stage[0].time_q[1]$_SDFF_PP0_  (.CLK(clknet_1),
    .QN(_103_),
    .D(_101_),
    .SE(scan_en),
    .SI(_102_));
 DLLx1_ASAP7_75t_L scan_lockup_chain2_group1 (.CLK(clknet_1),
    .D(_103_),
    .Q(_104_));
 SDFHx1_ASAP7_75t_R \g_time_stage[0].time_q[2]$_SDFF_PP0_  (.CLK(clknet_2),
    .QN(_105_),
    .D(_103_),
    .SE(scan_en),
    .SI(_104_));
 DLLx1_ASAP7_75t_L scan_lockup_chain2_group2 (.CLK(clknet_2),
    .D(_105_),
    .Q(_106_));
 SDFHx1_ASAP7_75t_R \g_time_stage[0].time_q[3]$_SDFF_PP0_  (.CLK(clknet_3),
    .QN(_107_),
    .D(_105_),
    .SE(scan_en),
    .SI(_106_));
 BUFx2_ASAP7_75t_R scan_out_buffer_chain2 (.A(_107_),
    .Y(scan_out_buffer_chain2_y));
 assign scan_out[2] = scan_out_buffer_chain2_y;
endmodule
