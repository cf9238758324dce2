// Link reset of one side of an APB bridge, started by a reset of either domain.
module posm_link_reset (
  input  logic clk,
  input  logic reset_in_n,     // AND of both synchronized domain resets
  output logic link_n,         // to the other side, cleared at once
  output logic local_n         // this side's handshake registers
);

  logic release_meta;
  logic release_hold;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_meta <= 1'b0;
      release_hold <= 1'b0;
      link_n       <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_hold <= release_meta;
      link_n       <= release_hold;
    end
  end

  // The local reset changes only at a clock edge, so every register that it resets sees the same
  // value at the edge when the reset starts. It rises at the same edge as link_n.
  always_ff @(posedge clk) begin
    local_n <= release_hold;
  end

endmodule
