// Port list of the ring-oscillator process monitor, a hard macro.
module posm_procmon (
  input  logic enable,
  output logic osc_div
);

endmodule
