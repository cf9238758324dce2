// Shared 48-bit timebase and snapshot pulse generator.
module posm_timebase (
  input  logic        clk,
  input  logic        reset_n,

  // REGISTER FILE
  input  logic        load,
  input  logic [47:0] load_value,
  input  logic [31:0] snap_interval,   // 0 stops the periodic snapshot
  input  logic        interval_write,
  input  logic        snap_now,

  // COUNT AND THE VALUES FOR THE NEXT CYCLE
  output logic [47:0] count,
  output logic [47:0] count_ahead,     // count + 1, registered
  output logic        snap_next
);

  // COUNTER
  logic [47:0] count_next;

  always_comb begin
    if (load) begin
      count_next = load_value;
    end else begin
      count_next = count + 48'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // COUNT ONE AHEAD
  // The stages beside the tiles are far from here, so they take this register and the load
  // instead of count_next, and keep the adder out of the long wires.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_ahead <= 48'd1;
    end else if (load) begin
      count_ahead <= load_value + 48'd1;
    end else begin
      count_ahead <= count_ahead + 48'd1;
    end
  end

  // PERIODIC SNAPSHOT
  logic [31:0] snap_elapsed;
  logic        snap_due;

  assign snap_due  = (snap_interval != '0) && (snap_elapsed == snap_interval - 32'd1);
  assign snap_next = snap_due || snap_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snap_elapsed <= '0;
    end else if (interval_write || snap_due) begin
      snap_elapsed <= '0;
    end else if (snap_interval != '0) begin
      snap_elapsed <= snap_elapsed + 32'd1;
    end
  end

endmodule
