// APB3 slave that forwards each access to a core-clock register file.
module posm_apb_bridge #(
  parameter int ADDR_BITS = 12
) (
  // APB SIDE
  input  logic [3:0]           apb_grp,        // APB group roots
  input  logic                 apb_reset_n,    // synchronized APB reset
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
  logic                 apb_ready;        // APB side has cleared its toggle
  logic                 apb_live;         // both sides cleared, requests allowed
  logic                 apb_arm;          // clear conditions held for one cycle
  logic                 apb_busy;
  logic                 hold_write;
  logic [ADDR_BITS-1:0] hold_addr;
  logic [31:0]          hold_wdata;
  logic                 acknowledge_seen;
  logic                 core_ready_seen;
  logic                 core_restart_seen;
  logic                 core_running_seen;

  // CORE SIDE STATE
  logic                 acknowledge_toggle;
  logic                 core_ready;       // core side has cleared its toggle
  logic                 core_restart;     // core reset not yet answered by the APB side
  logic                 core_arm;
  logic                 core_busy;
  logic                 request_seen;
  logic                 apb_ready_seen;
  logic [31:0]          result_rdata;
  logic                 result_error;

  // CROSSINGS INTO APB
  posm_sync #(.WIDTH(4)) u_sync_to_apb (
    .clk      (apb_grp[0]),
    .data_in  ({acknowledge_toggle, core_ready, core_restart, core_reset_n}),
    .data_out ({acknowledge_seen, core_ready_seen, core_restart_seen, core_running_seen})
  );

  // CROSSINGS INTO CORE
  posm_sync #(.WIDTH(2)) u_sync_to_core (
    .clk      (core_clk),
    .data_in  ({request_toggle, apb_ready}),
    .data_out ({request_seen, apb_ready_seen})
  );

  // APB ACCESS DECISIONS
  logic core_gone;
  logic clear_ready;
  logic access;
  logic issue;
  logic complete_ok;
  logic complete_error;
  logic refuse;

  assign core_gone      = !core_ready_seen || core_restart_seen;
  assign clear_ready    = !core_ready_seen && !core_restart_seen && !request_toggle && !acknowledge_seen;
  assign access         = apb_psel && apb_penable && !apb_pready && !apb_busy;
  assign refuse         = access && !core_running_seen;
  assign issue          = access && core_running_seen && apb_live && !core_gone;
  assign complete_ok    = apb_busy && apb_live && !core_gone && (acknowledge_seen == request_toggle);
  assign complete_error = apb_busy && core_gone;

  // APB HANDSHAKE
  // The ready flags follow a four-phase handshake: the APB side raises or
  // drops apb_ready only after the core side has followed its last change,
  // and the core side follows. A core reset drops core_ready at once and
  // sets core_restart, which holds the core side until it has seen
  // apb_ready low. Each toggle is cleared only while the other side is known
  // to ignore it, so that no toggle edge of a reset is taken as an access.
  always_ff @(posedge apb_grp[0]) begin
    if (!apb_reset_n) begin
      apb_live    <= 1'b0;
      apb_arm     <= 1'b0;
      apb_busy    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (!apb_ready || core_ready_seen || core_restart_seen) begin
        apb_ready <= 1'b0;
      end
      if (!apb_ready && !core_ready_seen && !core_restart_seen) begin
        request_toggle <= 1'b0;
      end
    end else begin
      apb_pready  <= complete_ok || complete_error || refuse;
      apb_pslverr <= (complete_ok && result_error) || complete_error || refuse;

      if (!apb_ready) begin
        if (!core_ready_seen && !core_restart_seen) begin
          request_toggle <= 1'b0;
        end
        apb_arm <= clear_ready;
        if (clear_ready && apb_arm) begin
          apb_ready <= 1'b1;
        end
      end else if (!apb_live) begin
        apb_arm <= 1'b0;
        if (core_restart_seen) begin
          apb_ready <= 1'b0;
        end else if (core_ready_seen) begin
          apb_live <= 1'b1;
        end
      end else if (core_gone) begin
        apb_ready <= 1'b0;
        apb_live  <= 1'b0;
      end

      if (issue) begin
        request_toggle <= !request_toggle;
        apb_busy       <= 1'b1;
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
  logic core_clear;

  assign request_edge = core_ready && !core_busy && apb_ready_seen && (request_seen != acknowledge_toggle);
  assign core_clear   = apb_ready_seen && !core_restart && !request_seen && !acknowledge_toggle;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_ready   <= 1'b0;
      core_restart <= 1'b1;
      core_arm     <= 1'b0;
      core_busy    <= 1'b0;
      req          <= 1'b0;
      if (!apb_ready_seen) begin
        acknowledge_toggle <= 1'b0;
      end
    end else begin
      req <= request_edge;
      if (core_busy) begin
        if (resp) begin
          core_busy          <= 1'b0;
          acknowledge_toggle <= !acknowledge_toggle;
        end
      end else if (core_ready) begin
        if (!apb_ready_seen) begin
          core_ready <= 1'b0;
        end else if (request_edge) begin
          core_busy <= 1'b1;
        end
      end else if (!apb_ready_seen) begin
        acknowledge_toggle <= 1'b0;
        core_restart       <= 1'b0;
        core_arm           <= 1'b0;
      end else begin
        core_arm <= core_clear;
        if (core_clear && core_arm) begin
          core_ready <= 1'b1;
        end
      end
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

  // The result has no reset, so that a core reset just after the acknowledge
  // cannot change the data that the APB side is about to take.
  always_ff @(posedge core_clk) begin
    if (core_busy && resp) begin
      result_rdata <= resp_rdata;
      result_error <= resp_error;
    end
  end

endmodule
