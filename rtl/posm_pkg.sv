// Shared parameters and stream types of the POS monitor tile.
package posm_pkg;

  // FRAMING
  localparam logic [7:0] FLAG_BYTE = 8'h7E;
  localparam logic [7:0] ESC_BYTE  = 8'h7D;
  localparam int LANES       = 12;
  localparam int WORD_BITS   = 96;
  localparam int INDEX_BITS  = 16;
  localparam int TAG_BITS    = 4;
  localparam int MIN_FRAME   = 12;   // shorter frames are runts

  // LATENCY AND BACKLOG
  localparam int TILE_LATENCY = 20;
  localparam int PACK_RESERVE = 4;
  localparam int PACK_BOUND   = 12;
  localparam int PACK_EXPAND  = PACK_RESERVE;   // extra flags that one FLAG lane may send

  // CRC-32 (RFC 1662, reflected)
  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_PRESET  = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_GOOD    = 32'hDEBB20E3;

  // LANE CLASSES
  typedef enum logic [1:0] {
    CLS_FLAG  = 2'd0,
    CLS_ESC   = 2'd1,
    CLS_DATA  = 2'd2,
    CLS_EDATA = 2'd3
  } lane_class_t;

  // SEGMENTS OF A WORD
  typedef enum logic [1:0] {
    SEG_OPEN  = 2'd0,   // frame open at word start
    SEG_INNER = 2'd1,   // frame that starts and ends inside the word
    SEG_NEW   = 2'd2,   // frame that starts here and stays open
    SEG_NONE  = 2'd3    // flags, hunting
  } lane_seg_t;

  // INJECTION TYPES
  typedef enum logic [1:0] {
    INJ_FLIP   = 2'd0,
    INJ_ABORT  = 2'd1,
    INJ_BADESC = 2'd2,
    INJ_FLIP3  = 2'd3
  } inj_type_t;

  // LANE STREAM, ONE LANE
  typedef struct packed {
    logic [7:0]  wire_byte;
    lane_class_t cls;
    logic        droppable;   // idle flag
    lane_seg_t   seg;
    logic [3:0]  offs;        // position inside its segment in this word
    logic        inj;         // accepted injection on this byte
    logic [3:0]  slot;
    inj_type_t   itype;
    logic [7:0]  new_value;   // destuffed value after the injection
  } lane_t;

  // LANE STREAM, ONE WORD
  typedef struct packed {
    logic                  valid;
    logic [INDEX_BITS-1:0] open_base;    // payload index of the first SEG_OPEN byte
    logic [TAG_BITS-1:0]   open_tag;
    logic [TAG_BITS-1:0]   new_tag;
    logic                  open_recover; // recovery injection accepted in the open frame so far
    logic                  new_recover;
    lane_t [LANES-1:0]     lane;
  } lane_word_t;

  // BACK-END LANE STREAM, ONE LANE
  typedef struct packed {
    logic [7:0]  send_byte;   // preceded by 7D when escaped is set
    logic        escaped;
    lane_class_t cls;
    logic        droppable;
    lane_seg_t   seg;         // SEG_NONE on abort fill lanes
    logic [3:0]  offs;
    logic        inj;
    logic [3:0]  slot;
  } back_lane_t;

  // BACK-END LANE STREAM, ONE WORD
  typedef struct packed {
    logic                   valid;
    logic [INDEX_BITS-1:0]  open_base;
    logic [TAG_BITS-1:0]    open_tag;
    logic [TAG_BITS-1:0]    new_tag;
    logic                   close_recover; // open frame ends here as a recovery frame
    logic                   open_recover;  // open frame is a recovery frame so far
    logic                   new_recover;
    back_lane_t [LANES-1:0] lane;
  } back_word_t;

  // RESTUFFED LANE INTO THE PACKER
  typedef struct packed {
    logic [7:0] data;         // a two-byte lane sends 7D first
    logic [1:0] count;
    logic       droppable;
    logic       expandable;
    logic       inj;
    logic [3:0] slot;
  } pack_lane_t;

  // REGENERATED FCS, ONE TABLE ENTRY
  typedef struct packed {
    logic                  valid;
    logic [TAG_BITS-1:0]   tag;
    logic                  recover;
    logic [INDEX_BITS-1:0] length;
    logic [31:0]           fcs;         // byte k = fcs[8k+7:8k], sent first for k = 0
  } regen_entry_t;

  // SLOT CONFIGURATION
  typedef struct packed {
    logic                  enable;
    inj_type_t             itype;
    logic                  recover;
    logic [15:0]           interval;
    logic [INDEX_BITS-1:0] offset;
    logic [7:0]            mask;
  } slot_cfg_t;

  // SLOT EVENTS, ONE PULSE EACH
  typedef struct packed {
    logic fire;
    logic collision;
    logic held;
  } slot_stat_t;

  // INJECTION EVENT RECORD
  typedef struct packed {
    logic [3:0]  slot;
    logic [3:0]  ingress_lane;
    logic [3:0]  egress_lane;
    logic [1:0]  offset;
    logic [47:0] time_stamp;
  } event_t;

  function automatic logic [5:0] backlog_next(input logic [5:0] backlog, input logic [5:0] bytes_in,
                                              input logic [3:0] flags, input logic [3:0] droppable);
    int excess;
    int change;
    excess = int'(backlog) + int'(bytes_in) - LANES;
    change = excess - PACK_RESERVE;
    if (change > int'(droppable)) change = int'(droppable);
    if (change < -PACK_EXPAND * int'(flags)) change = -PACK_EXPAND * int'(flags);
    return 6'(excess - change);
  endfunction

endpackage
