// Formal assumption on the functional clocks: 10 to 12 core clock edges in each APB clock period.
// Written for the formal Verilog reader, which steps $global_clock once for every change of an
// input; the SystemVerilog reader has no global clock.
module clock_ratio (
  input core_clk,
  input apb_clk
);

  reg       core_last = 1'b0;
  reg       apb_last = 1'b0;
  reg [4:0] core_edges = 5'd0;

  wire core_rise = core_clk && !core_last;
  wire apb_rise = apb_clk && !apb_last;

  // CORE EDGES SINCE THE LAST APB EDGE
  always @($global_clock) begin
    core_last <= core_clk;
    apb_last <= apb_clk;
    if (apb_rise)
      core_edges <= core_rise;
    else if (core_rise && core_edges != 5'd31)
      core_edges <= core_edges + 5'd1;
  end

  // 909 PS AGAINST 10 NS
  always @* begin
    if (apb_rise)
      assume (core_edges >= 5'd10);
    if (core_rise && !apb_rise)
      assume (core_edges <= 5'd12);
  end

endmodule
