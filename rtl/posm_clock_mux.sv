// Two-input clock multiplexer built from kit cells.
module posm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,   // 1 selects clk1
  output logic clk_out
);

  logic select_n;

  // The mux is an inverter and an AND-OR cell, because the kit has no
  // two-input mux in this cell set. Its select may only change while both
  // clocks are low, since the AND-OR form is not glitch free.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (clk1),
    .B1 (select_n),
    .B2 (clk0),
    .Y  (clk_out)
  );

endmodule
