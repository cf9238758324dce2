// Injection event queue with per-slot pending registers and a 16-entry FIFO.
module posm_event_queue
  import posm_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PACKER, STAGE 19
  input  logic [LANES-1:0]      lane_event,
  input  logic [LANES-1:0][3:0] lane_slot,
  input  logic [LANES-1:0][5:0] lane_position,
  input  logic [47:0]           time_count,     // timebase in this cycle

  // REGISTER FILE
  input  logic                  pop,
  output logic                  head_valid,
  output event_t                head_event,     // zero while empty
  output logic [4:0]            level,
  output logic [3:0]            lost_count      // events lost in the previous cycle
);

  localparam int DEPTH       = 16;
  // Events leave the packer in stage 19, and the tile registers time_count once at its input, so
  // the ingress cycle lies 18 counts back from the time seen here.
  localparam int EVENT_STAGE = 18;

  // Pending registers hold an event without its slot number, which is their index.
  typedef struct packed {
    logic [3:0]  ingress_lane;
    logic [3:0]  egress_lane;
    logic [1:0]  offset;
    logic [47:0] time_stamp;
  } pending_t;

  // EVENT FIELDS PER LANE
  logic [47:0]                 ingress_time;
  logic [LANES-1:0][3:0]       egress_lane;
  logic [LANES-1:0][1:0]       egress_offset;

  always_comb begin
    ingress_time = time_count - 48'(EVENT_STAGE);
    for (int i = 0; i < LANES; i++) begin
      if (lane_position[i] >= 6'd24) begin
        egress_lane[i]   = 4'(lane_position[i] - 6'd24);
        egress_offset[i] = 2'd2;
      end else if (lane_position[i] >= 6'd12) begin
        egress_lane[i]   = 4'(lane_position[i] - 6'd12);
        egress_offset[i] = 2'd1;
      end else begin
        egress_lane[i]   = 4'(lane_position[i]);
        egress_offset[i] = 2'd0;
      end
    end
  end

  // PENDING REGISTERS
  logic [NUM_SLOTS-1:0]  pending_full;
  pending_t              pending [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]  moving;
  logic [NUM_SLOTS-1:0]  arriving;
  pending_t              arrival [NUM_SLOTS];
  logic [3:0]            lost;
  logic                  push;
  logic [3:0]            push_slot;
  pending_t              push_pending;
  logic                  found;

  // The lowest full pending register moves first. A register that moves in this cycle can take
  // a new event in the same cycle. The lowest lane of a slot wins, other lanes are lost.
  always_comb begin
    moving       = '0;
    push         = 1'b0;
    push_slot    = '0;
    push_pending = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (pending_full[s] && !push && (level != 5'(DEPTH))) begin
        moving[s]    = 1'b1;
        push         = 1'b1;
        push_slot    = 4'(s);
        push_pending = pending[s];
      end
    end

    lost = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      arriving[s] = 1'b0;
      arrival[s]  = '0;
      found       = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_event[i] && (lane_slot[i] == 4'(s))) begin
          if (!found && (!pending_full[s] || moving[s])) begin
            arriving[s]             = 1'b1;
            arrival[s].ingress_lane = 4'(i);
            arrival[s].egress_lane  = egress_lane[i];
            arrival[s].offset       = egress_offset[i];
            arrival[s].time_stamp   = ingress_time;
          end else begin
            lost = lost + 4'd1;
          end
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_full <= '0;
      lost_count   <= '0;
    end else begin
      pending_full <= (pending_full & ~moving) | arriving;
      lost_count   <= lost;
    end
  end

  // Pending data loads through its own clock gate, with no reset.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_pending
    logic pending_clk;

    posm_clock_gate u_gate (
      .clk         (clk),
      .enable      (arriving[s]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    pending_t stored;

    always_ff @(posedge pending_clk) begin
      stored <= arrival[s];
    end

    assign pending[s] = stored;
  end

  // FIFO
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       popping;
  event_t     entry [DEPTH];
  event_t     push_event;

  always_comb begin
    push_event              = '0;
    push_event.slot         = push_slot;
    push_event.ingress_lane = push_pending.ingress_lane;
    push_event.egress_lane  = push_pending.egress_lane;
    push_event.offset       = push_pending.offset;
    push_event.time_stamp   = push_pending.time_stamp;
    popping                 = pop && (level != 5'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (popping) begin
        read_pointer <= read_pointer + 4'd1;
      end
      level <= level + 5'(push) - 5'(popping);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    posm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    event_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_event;
    end

    assign entry[e] = stored;
  end

  // HEAD
  assign head_valid = (level != 5'd0);
  assign head_event = head_valid ? entry[read_pointer] : '0;

endmodule
