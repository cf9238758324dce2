module posm_tile (core_clk,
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
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [3:0] shift_clk;

 wire shift_select;
 wire shift_select_n;
 wire clk_grp0;
 wire clk_grp1;
 wire clk_grp2;
 wire clk_grp3;
 wire clknet_0;
 wire clknet_1;
 wire clknet_2;
 wire clknet_3;
 wire clknet_core;
 wire gate_enable;
 wire reset_meta;
 wire reset_sync;
 wire pulse_en;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire _011_;
 wire _012_;
 wire _013_;
 wire _014_;
 wire _015_;
 wire _016_;
 wire _017_;
 wire _018_;
 wire _019_;
 wire net1;
 wire net2;
 wire net3;
 wire scan_out_buffer_chain0_y;
 wire scan_out_buffer_chain1_y;

 AND2x2_ASAP7_75t_R \u_clock_ctrl.u_select  (.A(test_mode),
    .B(scan_en),
    .Y(shift_select));
 INVx1_ASAP7_75t_R \u_clock_ctrl.u_select_inv  (.A(shift_select),
    .Y(shift_select_n));
 AO22x2_ASAP7_75t_R \u_clock_ctrl.g_root[0].u_core_mux.u_mux  (.A1(shift_clk[0]),
    .A2(shift_select),
    .B1(core_clk),
    .B2(shift_select_n),
    .Y(clk_grp0));
 AO22x2_ASAP7_75t_R \u_clock_ctrl.g_root[1].u_core_mux.u_mux  (.A1(shift_clk[1]),
    .A2(shift_select),
    .B1(core_clk),
    .B2(shift_select_n),
    .Y(clk_grp1));
 AO22x2_ASAP7_75t_R \u_clock_ctrl.g_root[2].u_core_mux.u_mux  (.A1(shift_clk[2]),
    .A2(shift_select),
    .B1(core_clk),
    .B2(shift_select_n),
    .Y(clk_grp2));
 AO22x2_ASAP7_75t_R \u_clock_ctrl.g_root[3].u_core_mux.u_mux  (.A1(shift_clk[3]),
    .A2(shift_select),
    .B1(core_clk),
    .B2(shift_select_n),
    .Y(clk_grp3));
 BUFx4_ASAP7_75t_R clkbuf_0_clk_grp0 (.A(clk_grp0),
    .Y(clknet_0));
 TIEHIx1_ASAP7_75t_R \u_core.u_gate_tie  (.H(gate_enable));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_icg  (.CLK(clk_grp1),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(clknet_1));
 BUFx4_ASAP7_75t_R clkbuf_0_clk_grp2 (.A(clk_grp2),
    .Y(clknet_2));
 BUFx4_ASAP7_75t_R clkbuf_0_clk_grp3 (.A(clk_grp3),
    .Y(clknet_3));
 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_core));

 DFFASRHQNx1_ASAP7_75t_R \u_core_reset.release_meta$_DFF_PN0_  (.CLK(clknet_core),
    .D(gate_enable),
    .QN(reset_meta),
    .RESETN(core_rst_n),
    .SETN(gate_enable));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset.release_sync$_DFF_PN0_  (.CLK(clknet_core),
    .D(reset_meta),
    .QN(reset_sync),
    .RESETN(core_rst_n),
    .SETN(gate_enable));
 DFFHQNx1_ASAP7_75t_R \u_clock_ctrl.pulse_en$_SDFF_PP0_  (.CLK(clknet_core),
    .D(reset_sync),
    .QN(pulse_en));

 SDFHx1_ASAP7_75t_R \u_core.state_q[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(_001_),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_core.state_q[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(_002_),
    .D(_001_),
    .SE(scan_en),
    .SI(_001_));
 DLLx1_ASAP7_75t_L scan_lockup_chain0_group0 (.CLK(clknet_0),
    .D(_002_),
    .Q(_003_));
 SDFHx1_ASAP7_75t_R \u_core.count_q[0]$_DFF_P_  (.CLK(clknet_1),
    .QN(_004_),
    .D(_002_),
    .SE(scan_en),
    .SI(_003_));
 DLLx1_ASAP7_75t_L scan_lockup_chain0_group1 (.CLK(clknet_1),
    .D(_004_),
    .Q(_005_));
 SDFHx2_ASAP7_75t_L \u_core.flag_q$_DFF_P_  (.CLK(clknet_2),
    .QN(_006_),
    .D(_004_),
    .SE(scan_en),
    .SI(_005_));
 DLLx1_ASAP7_75t_L scan_lockup_chain0_group2 (.CLK(clknet_2),
    .D(_006_),
    .Q(_007_));
 SDFHx1_ASAP7_75t_R \u_core.last_q$_DFF_P_  (.CLK(clknet_3),
    .QN(_008_),
    .D(_006_),
    .SE(scan_en),
    .SI(_007_));
 BUFx2_ASAP7_75t_R scan_out_buffer_chain0 (.A(_008_),
    .Y(scan_out_buffer_chain0_y));

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_bridge.u_sync.stage_meta$_DFF_P_  (.CLK(clknet_0),
    .QN(_011_),
    .D(d_in),
    .SE(scan_en),
    .SI(net1));
 INVx1_ASAP7_75t_R hold2 (.A(_011_),
    .Y(net2));
 INVx1_ASAP7_75t_R hold3 (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_R \u_core.mode_q$_DFF_P_  (.CLK(clknet_0),
    .QN(_012_),
    .D(_011_),
    .SE(scan_en),
    .SI(net3));
 DLLx1_ASAP7_75t_L scan_lockup_chain1_group0 (.CLK(clknet_0),
    .D(_012_),
    .Q(_013_));
 SDFHx1_ASAP7_75t_R \u_core.count_q[1]$_DFF_P_  (.CLK(clknet_1),
    .QN(_014_),
    .D(_012_),
    .SE(scan_en),
    .SI(_013_));
 DLLx1_ASAP7_75t_L scan_lockup_chain1_group1 (.CLK(clknet_1),
    .D(_014_),
    .Q(_015_));
 SDFHx1_ASAP7_75t_R \u_core.data_q[0]$_DFF_P_  (.CLK(clknet_2),
    .QN(_016_),
    .D(_014_),
    .SE(scan_en),
    .SI(_015_));
 SDFHx1_ASAP7_75t_R \u_core.data_q[1]$_DFF_P_  (.CLK(clknet_2),
    .QN(_017_),
    .D(_016_),
    .SE(scan_en),
    .SI(_016_));
 DLLx1_ASAP7_75t_L scan_lockup_chain1_group2 (.CLK(clknet_2),
    .D(_017_),
    .Q(_018_));
 SDFHx1_ASAP7_75t_R \u_core.data_q[2]$_DFF_P_  (.CLK(clknet_3),
    .QN(_019_),
    .D(_017_),
    .SE(scan_en),
    .SI(_018_));
 BUFx2_ASAP7_75t_R scan_out_buffer_chain1 (.A(_019_),
    .Y(scan_out_buffer_chain1_y));
 assign scan_out[0] = scan_out_buffer_chain0_y;
 assign scan_out[1] = scan_out_buffer_chain1_y;
endmodule
