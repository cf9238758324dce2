// Core-clock register file of the top level.
module posm_top_regs (
  input  logic            clk,
  input  logic            reset_n,

  // BRIDGE
  input  logic            req,
  input  logic            req_write,
  input  logic [11:0]     req_addr,
  input  logic [31:0]     req_wdata,
  output logic            resp,
  output logic [31:0]     resp_rdata,
  output logic            resp_error,

  // TIMEBASE
  input  logic [47:0]     time_count,
  output logic            time_load,
  output logic [47:0]     time_load_value,
  output logic [31:0]     snap_interval,
  output logic            interval_write,
  output logic            snap_now,

  // CROSS-CONNECT
  output logic [7:0][2:0] xc_select
);

  localparam logic [31:0] TOP_ID = 32'h504F5354;

  // ADDRESS DECODE
  logic write_now;
  logic read_now;
  logic xc_hit;
  logic mapped;

  assign write_now = req && req_write;
  assign read_now  = req && !req_write;
  assign xc_hit    = req_addr[11:5] == 7'h01 && req_addr[1:0] == 2'b00;
  assign mapped    = xc_hit || req_addr == 12'h000 || req_addr == 12'h004 || req_addr == 12'h008
                     || req_addr == 12'h00C || req_addr == 12'h010 || req_addr == 12'h040;

  // WRITABLE REGISTERS
  logic [31:0] time_low_staged;
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_low_staged <= '0;
      time_load       <= 1'b0;
      time_load_value <= '0;
      snap_interval   <= '0;
      interval_write  <= 1'b0;
      snap_now        <= 1'b0;
      scratch         <= '0;
    end else begin
      time_load      <= 1'b0;
      interval_write <= 1'b0;
      snap_now       <= 1'b0;
      if (write_now && req_addr == 12'h004) begin
        time_low_staged <= req_wdata;
      end
      if (write_now && req_addr == 12'h008) begin
        time_load       <= 1'b1;
        time_load_value <= {req_wdata[15:0], time_low_staged};
      end
      if (write_now && req_addr == 12'h00C) begin
        snap_interval  <= req_wdata;
        interval_write <= 1'b1;
      end
      if (write_now && req_addr == 12'h010) begin
        snap_now <= req_wdata[0];
      end
      if (write_now && req_addr == 12'h040) begin
        scratch <= req_wdata;
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_xc_select
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        xc_select[port] <= 3'(port);
      end else if (write_now && xc_hit && req_addr[4:2] == 3'(port)) begin
        xc_select[port] <= req_wdata[2:0];
      end
    end
  end

  // TIME READ CAPTURE
  logic [47:0] time_captured;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_captured <= '0;
    end else if (read_now && req_addr == 12'h004) begin
      time_captured <= time_count;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    if (xc_hit) begin
      read_value = {29'd0, xc_select[req_addr[4:2]]};
    end else begin
      case (req_addr)
        12'h000: read_value = TOP_ID;
        12'h004: read_value = time_captured[31:0];
        12'h008: read_value = {16'd0, time_captured[47:32]};
        12'h00C: read_value = snap_interval;
        12'h040: read_value = scratch;
        default: read_value = '0;
      endcase
    end
  end

  // RESPONSE PIPELINE
  // The read value is taken one cycle after the request, when a TIME_LO
  // read has already captured the count.
  logic step1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step1      <= 1'b0;
      resp       <= 1'b0;
      resp_rdata <= '0;
      resp_error <= 1'b0;
    end else begin
      step1 <= req;
      resp  <= step1;
      if (step1) begin
        resp_error <= !mapped;
        resp_rdata <= (req_write || !mapped) ? '0 : read_value;
      end
    end
  end

endmodule
