// APB3 slave that forwards each access to a core-clock register file.
module posm_apb_bridge #(
  parameter int ADDR_BITS = 12
) (
  // APB SIDE
  input  logic [3:0]           apb_grp,        // APB group roots
  input  logic                 apb_reset_n,    // synchronized APB reset
  input  logic                 apb_link_n,     // APB side's link reset, to the core side
  input  logic                 apb_local_n,    // APB side's link reset, local
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [ADDR_BITS-1:0] apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_reset_n,   // synchronized core reset
  input  logic                 core_link_n,    // core side's link reset, to the APB side
  input  logic                 core_local_n,   // core side's link reset, local
  output logic                 req,
  output logic                 req_write,
  output logic [ADDR_BITS-1:0] req_addr,
  output logic [31:0]          req_wdata,
  input  logic                 resp,
  input  logic [31:0]          resp_rdata,
  input  logic                 resp_error
);

  // APB SIDE STATE
  logic                 request_toggle;
  logic                 apb_live;
  logic                 apb_busy;
  logic                 hold_write;
  logic [ADDR_BITS-1:0] hold_addr;
  logic [31:0]          hold_wdata;
  logic                 acknowledge_seen;
  logic                 core_link_seen;
  logic                 core_running_seen;

  // CORE SIDE STATE
  logic                 acknowledge_toggle;
  logic                 core_live;
  logic                 core_busy;
  logic                 core_outstanding;  // register file has a request without its response
  logic                 request_seen;
  logic                 apb_link_seen;
  logic [31:0]          result_rdata;
  logic                 result_error;

  // CROSSINGS INTO APB
  posm_sync #(.WIDTH(3)) u_sync_to_apb (
    .clk      (apb_grp[0]),
    .data_in  ({acknowledge_toggle, core_link_n, core_reset_n}),
    .data_out ({acknowledge_seen, core_link_seen, core_running_seen})
  );

  // CROSSINGS INTO CORE
  posm_sync #(.WIDTH(2)) u_sync_to_core (
    .clk      (core_clk),
    .data_in  ({request_toggle, apb_link_n}),
    .data_out ({request_seen, apb_link_seen})
  );

  // APB ACCESS DECISIONS
  // An access is issued only when the last request has its acknowledge, because an APB reset can
  // clear the bus state while the core side still takes that request from the held registers.
  logic access;
  logic issue;
  logic refuse;
  logic complete_ok;
  logic complete_error;

  assign access         = apb_psel && apb_penable && !apb_pready && !apb_busy;
  assign refuse         = access && !core_running_seen;
  assign issue          = access && core_running_seen && apb_local_n && apb_live
                          && (acknowledge_seen == request_toggle);
  assign complete_ok    = apb_busy && apb_live && (acknowledge_seen == request_toggle);
  assign complete_error = apb_busy && !apb_live;

  // APB LINK
  // The live flag rises one cycle after the core side's link reset is seen released, so that the
  // acknowledge toggle seen with it is the one from after that reset.
  always_ff @(posedge apb_grp[0]) begin
    if (!apb_local_n) begin
      apb_live       <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (core_link_seen) begin
        apb_live <= 1'b1;
      end
      if (issue) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // APB BUS
  // The bus state follows the APB reset alone, so that an access in flight when the link goes
  // down still ends, with PSLVERR.
  always_ff @(posedge apb_grp[0]) begin
    if (!apb_reset_n) begin
      apb_busy    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= complete_ok || complete_error || refuse;
      apb_pslverr <= (complete_ok && result_error) || complete_error || refuse;
      if (issue) begin
        apb_busy <= 1'b1;
      end else if (complete_ok || complete_error) begin
        apb_busy <= 1'b0;
      end
    end
  end

  // HELD ADDRESS AND DATA
  always_ff @(posedge apb_grp[1]) begin
    if (issue) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr;
    end
  end

  always_ff @(posedge apb_grp[2]) begin
    if (issue) begin
      hold_wdata <= apb_pwdata;
    end
  end

  // READ DATA
  always_ff @(posedge apb_grp[3]) begin
    if (!apb_reset_n) begin
      apb_prdata <= '0;
    end else if (complete_ok) begin
      apb_prdata <= result_rdata;
    end else begin
      apb_prdata <= '0;
    end
  end

  // CORE HANDSHAKE
  logic request_edge;

  assign request_edge = core_local_n && core_live && !core_busy && !core_outstanding
                        && (request_seen != acknowledge_toggle);

  always_ff @(posedge core_clk) begin
    if (!core_local_n) begin
      core_live          <= 1'b0;
      core_busy          <= 1'b0;
      acknowledge_toggle <= 1'b0;
      req                <= 1'b0;
    end else begin
      req <= request_edge;
      if (apb_link_seen) begin
        core_live <= 1'b1;
      end
      if (core_busy) begin
        if (resp) begin
          core_busy          <= 1'b0;
          acknowledge_toggle <= !acknowledge_toggle;
        end
      end else if (request_edge) begin
        core_busy <= 1'b1;
      end
    end
  end

  // A response of an access cut by an APB reset can come after the link reset, so no request
  // is given to the register file until it has answered the one before.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_outstanding <= 1'b0;
    end else if (request_edge) begin
      core_outstanding <= 1'b1;
    end else if (resp) begin
      core_outstanding <= 1'b0;
    end
  end

  // CORE REQUEST AND RESULT
  always_ff @(posedge core_clk) begin
    if (request_edge) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  // The result has no reset, so that a reset of either side just after the acknowledge cannot
  // change the data that the APB side is about to take.
  always_ff @(posedge core_clk) begin
    if (core_busy && resp) begin
      result_rdata <= resp_rdata;
      result_error <= resp_error;
    end
  end

endmodule
