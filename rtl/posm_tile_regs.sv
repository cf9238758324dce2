// Core-clock register file of one tile.
module posm_tile_regs
  import posm_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // BRIDGE
  input  logic                       req,
  input  logic                       req_write,
  input  logic [11:0]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       resp,
  output logic [31:0]                resp_rdata,
  output logic                       resp_error,

  // INJECTOR
  output slot_cfg_t [NUM_SLOTS-1:0]  slot_cfg,
  input  slot_stat_t [NUM_SLOTS-1:0] stat_open,
  input  slot_stat_t [NUM_SLOTS-1:0] stat_new,

  // RESTUFFER AND EVENT QUEUE
  input  logic                       regen_late,
  input  logic [3:0]                 lost_count,
  output logic                       event_pop,
  input  logic                       head_valid,
  input  event_t                     head_event,
  input  logic [4:0]                 event_level,

  // CHECKER SHADOWS
  input  logic [47:0]                snap_frames,
  input  logic [47:0]                snap_bytes,
  input  logic [47:0]                snap_fcs_errors,
  input  logic [47:0]                snap_aborts,
  input  logic [47:0]                snap_runts,
  input  logic [47:0]                snap_time,

  // PROCESS MONITOR
  output logic                       procmon_en,
  output logic                       procmon_start,
  output logic [23:0]                procmon_window,
  input  logic                       procmon_busy,
  input  logic [23:0]                procmon_count
);

  localparam logic [31:0] TILE_ID = 32'h504F534D;

  // ADDRESS DECODE
  logic [4:0] slot_index;
  logic [2:0] slot_field;
  logic       slot_hit;
  logic       misc_hit;

  assign slot_index = 5'(req_addr[9:5] - 5'd8);
  assign slot_field = req_addr[4:2];
  assign slot_hit   = (req_addr[11:10] == 2'b00) && (req_addr[9:8] != 2'b00) && (req_addr[1:0] == 2'b00)
                      && (32'(slot_index) < NUM_SLOTS) && (slot_field != 3'd7);
  assign misc_hit   = (req_addr[1:0] == 2'b00)
                      && ((req_addr[11:7] == 5'd0 && req_addr[6:2] <= 5'h13)
                          || req_addr == 12'h080 || req_addr == 12'h084 || req_addr == 12'h088);

  logic write_now;
  logic read_now;

  assign write_now = req && req_write;
  assign read_now  = req && !req_write;

  // CONTROL REGISTERS
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      procmon_en     <= 1'b0;
      procmon_start  <= 1'b0;
      procmon_window <= '0;
      scratch        <= '0;
    end else begin
      procmon_start <= 1'b0;
      if (write_now && req_addr == 12'h004) begin
        procmon_en    <= req_wdata[0];
        procmon_start <= req_wdata[0] && req_wdata[1];
      end
      if (write_now && req_addr == 12'h00C) begin
        scratch <= req_wdata;
      end
      if (write_now && req_addr == 12'h018) begin
        procmon_window <= req_wdata[23:0];
      end
    end
  end

  // SLOT CONFIGURATION BANKS
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot_cfg
    logic      bank_write;
    logic      bank_clk;
    slot_cfg_t bank;

    assign bank_write = write_now && slot_hit && slot_index == 5'(slot);

    // The bank clock also runs in reset, so that the bank clears.
    posm_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_write || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!reset_n) begin
        bank <= '0;
      end else begin
        case (slot_field)
          3'd0: begin
            bank.enable  <= req_wdata[0];
            bank.itype   <= inj_type_t'(req_wdata[5:4]);
            bank.recover <= req_wdata[8];
          end
          3'd1: bank.interval <= req_wdata[15:0];
          3'd2: bank.offset <= req_wdata[15:0];
          3'd3: bank.mask <= req_wdata[7:0];
          default: ;
        endcase
      end
    end

    assign slot_cfg[slot] = bank;
  end

  // SATURATING COUNTERS
  function automatic logic [31:0] saturate_add(input logic [31:0] count, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic [31:0] regen_late_count;
  logic [31:0] events_lost_count;
  logic [31:0] slot_fires      [NUM_SLOTS];
  logic [31:0] slot_collisions [NUM_SLOTS];
  logic [31:0] slot_held       [NUM_SLOTS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      regen_late_count  <= '0;
      events_lost_count <= '0;
    end else begin
      regen_late_count  <= saturate_add(regen_late_count, {3'd0, regen_late});
      events_lost_count <= saturate_add(events_lost_count, lost_count);
    end
  end

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_fires[slot]      <= '0;
        slot_collisions[slot] <= '0;
        slot_held[slot]       <= '0;
      end else begin
        slot_fires[slot] <= saturate_add(slot_fires[slot],
                                         {2'd0, stat_open[slot].fire} + {2'd0, stat_new[slot].fire});
        slot_collisions[slot] <= saturate_add(slot_collisions[slot],
                                              {2'd0, stat_open[slot].collision} + {2'd0, stat_new[slot].collision});
        slot_held[slot] <= saturate_add(slot_held[slot],
                                        {2'd0, stat_open[slot].held} + {2'd0, stat_new[slot].held});
      end
    end
  end

  // EVENT READ HOLDING REGISTER
  logic   held_valid;
  event_t held_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_event <= '0;
      event_pop  <= 1'b0;
    end else begin
      event_pop <= 1'b0;
      if (read_now && req_addr == 12'h080) begin
        held_valid <= head_valid;
        held_event <= head_valid ? head_event : '0;
        event_pop  <= head_valid;
      end
    end
  end

  // READ MULTIPLEXERS
  logic [31:0] misc_value;
  logic [31:0] slot_value;

  always_comb begin
    case (req_addr[7:2])
      6'h00: misc_value = TILE_ID;
      6'h01: misc_value = {31'd0, procmon_en};
      6'h02: misc_value = {23'd0, procmon_busy, 3'd0, event_level};
      6'h03: misc_value = scratch;
      6'h04: misc_value = regen_late_count;
      6'h05: misc_value = events_lost_count;
      6'h06: misc_value = {8'd0, procmon_window};
      6'h07: misc_value = {8'd0, procmon_count};
      6'h08: misc_value = snap_frames[31:0];
      6'h09: misc_value = {16'd0, snap_frames[47:32]};
      6'h0A: misc_value = snap_bytes[31:0];
      6'h0B: misc_value = {16'd0, snap_bytes[47:32]};
      6'h0C: misc_value = snap_fcs_errors[31:0];
      6'h0D: misc_value = {16'd0, snap_fcs_errors[47:32]};
      6'h0E: misc_value = snap_aborts[31:0];
      6'h0F: misc_value = {16'd0, snap_aborts[47:32]};
      6'h10: misc_value = snap_runts[31:0];
      6'h11: misc_value = {16'd0, snap_runts[47:32]};
      6'h12: misc_value = snap_time[31:0];
      6'h13: misc_value = {16'd0, snap_time[47:32]};
      6'h20: misc_value = {held_valid, 3'd0, held_event.slot, 4'd0, held_event.ingress_lane,
                           4'd0, held_event.egress_lane, 6'd0, held_event.offset};
      6'h21: misc_value = held_event.time_stamp[31:0];
      6'h22: misc_value = {16'd0, held_event.time_stamp[47:32]};
      default: misc_value = '0;
    endcase
  end

  logic [31:0] slot_fields [NUM_SLOTS];

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot_read
    always_comb begin
      case (slot_field)
        3'd0: slot_fields[slot] = {23'd0, slot_cfg[slot].recover, 2'd0, slot_cfg[slot].itype, 3'd0,
                                   slot_cfg[slot].enable};
        3'd1: slot_fields[slot] = {16'd0, slot_cfg[slot].interval};
        3'd2: slot_fields[slot] = {16'd0, slot_cfg[slot].offset};
        3'd3: slot_fields[slot] = {24'd0, slot_cfg[slot].mask};
        3'd4: slot_fields[slot] = slot_fires[slot];
        3'd5: slot_fields[slot] = slot_collisions[slot];
        3'd6: slot_fields[slot] = slot_held[slot];
        default: slot_fields[slot] = '0;
      endcase
    end
  end

  always_comb begin
    slot_value = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (slot_index == 5'(slot)) begin
        slot_value = slot_fields[slot];
      end
    end
  end

  // RESPONSE PIPELINE
  // The bridge holds the address until the response, so the read
  // multiplexers are registered one cycle after the request and the
  // response follows one cycle later.
  logic        step1;
  logic        step2;
  logic        step2_slot;
  logic        step2_error;
  logic [31:0] step2_slot_value;
  logic [31:0] step2_misc_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      resp  <= 1'b0;
    end else begin
      step1 <= req;
      step2 <= step1;
      resp  <= step2;
    end
  end

  always_ff @(posedge clk) begin
    if (step1) begin
      step2_slot       <= slot_hit;
      step2_error      <= !slot_hit && !misc_hit;
      step2_slot_value <= slot_value;
      step2_misc_value <= misc_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_rdata <= '0;
      resp_error <= 1'b0;
    end else if (step2) begin
      resp_error <= step2_error;
      if (req_write || step2_error) begin
        resp_rdata <= '0;
      end else if (step2_slot) begin
        resp_rdata <= step2_slot_value;
      end else begin
        resp_rdata <= step2_misc_value;
      end
    end
  end

endmodule
