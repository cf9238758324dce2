// Behavioural model of the process monitor for simulation.
`timescale 1ns / 1ps
module posm_procmon (
  input  wire enable,
  output reg  osc_div
);

  // The divided oscillator toggles every 3.7 ns while enabled.
  initial begin
    osc_div = 1'b0;
  end

  always begin
    #3.7;
    if (enable === 1'b1) begin
      osc_div = !osc_div;
    end else begin
      osc_div = 1'b0;
    end
  end

endmodule
