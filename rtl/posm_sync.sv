// Two-flop synchronizer for level signals from another clock domain.
module posm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_meta;
  logic [WIDTH-1:0] stage_sync;

  always_ff @(posedge clk) begin
    stage_meta <= data_in;
    stage_sync <= stage_meta;
  end

  assign data_out = stage_sync;

endmodule
