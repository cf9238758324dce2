// Group clock roots and the capture pulse controller of one partition.
module posm_clock_ctrl (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       core_reset_n,    // synchronized core reset
  input  logic [3:0] shift_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       capture_start,
  output logic [3:0] clk_grp,
  output logic [3:0] apb_grp
);

  // CAPTURE PULSE CONTROLLER
  // These flops run on the ungated core clock and are not scanned, because
  // they must count while the gate below is closed.
  logic       start_held;
  logic [4:0] fall_delay;
  logic       pulse_en;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_held <= 1'b0;
      fall_delay <= '0;
      pulse_en   <= 1'b0;
    end else begin
      start_held <= capture_start;
      fall_delay <= {fall_delay[3:0], start_held && !capture_start};
      pulse_en   <= fall_delay[3] || fall_delay[4];
    end
  end

  // PULSE CLOCK
  logic pulse_clk;

  posm_clock_gate u_pulse_gate (
    .clk         (core_clk),
    .enable      (!test_mode || pulse_en),
    .test_enable (1'b0),
    .gated_clk   (pulse_clk)
  );

  // GROUP ROOTS
  logic shift_select;

  assign shift_select = test_mode && scan_en;

  for (genvar group = 0; group < 4; group++) begin : g_root
    posm_clock_mux u_core_mux (
      .clk0    (pulse_clk),
      .clk1    (shift_clk[group]),
      .select  (shift_select),
      .clk_out (clk_grp[group])
    );

    posm_clock_mux u_apb_mux (
      .clk0    (apb_clk),
      .clk1    (shift_clk[group]),
      .select  (shift_select),
      .clk_out (apb_grp[group])
    );
  end

endmodule
