// Reset synchronizer with asynchronous assertion and synchronous release.
module posm_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic release_meta;
  logic release_sync;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  assign reset_out_n = release_sync;

endmodule
