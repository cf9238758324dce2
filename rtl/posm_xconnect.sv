// Egress cross-connect from the eight tiles to the eight output ports.
module posm_xconnect (
  input  logic [7:0]        stage_clk,   // clock of the register beside each tile
  input  logic [7:0]        port_clk,    // clock of each output register
  input  logic              reset_n,
  input  logic [7:0][2:0]   select,      // source tile of each output port

  input  logic [7:0][95:0]  tile_data,
  input  logic [7:0]        tile_valid,
  output logic [7:0][95:0]  port_data,
  output logic [7:0]        port_valid
);

  // REGISTER BESIDE EACH TILE
  logic [7:0][95:0] stage_data;
  logic [7:0]       stage_valid;

  for (genvar tile = 0; tile < 8; tile++) begin : g_stage
    logic [95:0] data_q;
    logic        valid_q;

    always_ff @(posedge stage_clk[tile]) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        data_q  <= '0;
      end else begin
        valid_q <= tile_valid[tile];
        data_q  <= tile_data[tile];
      end
    end

    assign stage_valid[tile] = valid_q;
    assign stage_data[tile]  = data_q;
  end

  // OUTPUT MULTIPLEXERS AND REGISTERS
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [95:0] data_q;
    logic        valid_q;

    always_ff @(posedge port_clk[port]) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
        data_q  <= '0;
      end else begin
        valid_q <= stage_valid[select[port]];
        data_q  <= stage_data[select[port]];
      end
    end

    assign port_valid[port] = valid_q;
    assign port_data[port]  = data_q;
  end

endmodule
