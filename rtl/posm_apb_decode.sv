// APB address decode from the top port to the tiles and the top registers.
module posm_apb_decode (
  input  logic             apb_reset_n,    // synchronized APB reset

  // TOP PORT
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic [3:0]       apb_target,     // apb_paddr[15:12]
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // TARGETS, TILES 0 TO 7 AND THE TOP REGISTERS AS 8
  output logic [8:0]       target_psel,
  input  logic [8:0][31:0] target_prdata,
  input  logic [8:0]       target_pready,
  input  logic [8:0]       target_pslverr
);

  logic mapped;

  assign mapped = apb_target <= 4'd8;

  always_comb begin
    target_psel = '0;
    if (mapped) begin
      target_psel[apb_target] = apb_psel;
    end
  end

  // An unmapped target completes in its first access cycle with an error, and not at all while
  // the APB side is in reset, as the mapped targets.
  always_comb begin
    if (mapped) begin
      apb_prdata  = target_prdata[apb_target];
      apb_pready  = target_pready[apb_target];
      apb_pslverr = target_pslverr[apb_target];
    end else begin
      apb_prdata  = '0;
      apb_pready  = apb_reset_n && apb_psel && apb_penable;
      apb_pslverr = apb_reset_n;
    end
  end

endmodule
