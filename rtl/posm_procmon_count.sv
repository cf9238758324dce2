// Counts process monitor output edges over a window of core cycles.
module posm_procmon_count (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        osc_div,       // asynchronous
  input  logic        start,         // one-cycle pulse
  input  logic [23:0] window,
  output logic        busy,
  output logic [23:0] count
);

  // OSCILLATOR SYNCHRONIZER
  logic osc_sync;
  logic osc_last;
  logic osc_rise;

  posm_sync #(.WIDTH(1)) u_osc_sync (
    .clk      (clk),
    .data_in  (osc_div),
    .data_out (osc_sync)
  );

  always_ff @(posedge clk) begin
    osc_last <= osc_sync;
  end

  assign osc_rise = osc_sync && !osc_last;

  // WINDOW AND EDGE COUNTERS
  logic [23:0] remaining;
  logic [23:0] edges;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      remaining <= '0;
      edges     <= '0;
      count     <= '0;
    end else if (start) begin
      busy      <= window != '0;
      remaining <= window;
      edges     <= '0;
      if (window == '0) begin
        count <= '0;
      end
    end else if (busy) begin
      remaining <= remaining - 24'd1;
      if (remaining == 24'd1) begin
        busy  <= 1'b0;
        count <= edges + {23'd0, osc_rise};
      end else begin
        edges <= edges + {23'd0, osc_rise};
      end
    end
  end

endmodule
