// Self-checking testbench of the POS monitor top, driven by the vector files of one case.
module posm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  localparam int PORTS           = 8;
  localparam int LANES           = 12;
  localparam int START_CYCLES    = 3000;
  localparam int TOP_LATENCY     = 22;     // tile latency plus the two top stages
  localparam int DRAIN_CYCLES    = 40;
  localparam int RELEASE_CYCLES  = 2;      // reset synchronizer stages after core_rst_n rises
  localparam int MAX_CYCLES      = 32768;
  localparam int MAX_OPS         = 4096;
  localparam int APB_TIMEOUT     = 400;    // APB cycles per access
  localparam int RESET_CYCLES    = 8;      // APB cycles of the initial reset
  localparam int RELEASE_AT      = 220;    // core cycle in which core_rst_n rises
  localparam int APB_RATIO       = 11;     // core periods per APB period
  localparam real RESET_SKEW     = 0.1;    // ns after the core rising edge
  localparam int SHOW_LIMIT      = 10;
  localparam int CAPTURE_CYCLES  = 100;    // watchdog allowance per capture window
  localparam int QUEUE_SIZE      = 512;
  localparam int SHIFT_CYCLES    = 160;    // shift cycles of the shift workload
  localparam real SHIFT_STEP     = 1.25;   // ns between the stagger groups' edges
  localparam int MATCH_WINDOW    = 64;     // oldest frame start still matched, in cycles
  localparam logic [7:0] FLAG    = 8'h7E;

  // APB OPERATION CODES
  localparam logic [3:0] OP_WRITE     = 4'd0;
  localparam logic [3:0] OP_READ      = 4'd1;
  localparam logic [3:0] OP_READ_ERR  = 4'd2;
  localparam logic [3:0] OP_WAIT      = 4'd3;
  localparam logic [3:0] OP_APB_RESET = 4'd4;
  localparam logic [3:0] OP_WAIT_STIM = 4'd5;
  localparam logic [3:0] OP_WRITE_CUT = 4'd6;
  localparam logic [3:0] OP_READ_CUT  = 4'd7;
  localparam logic [3:0] OP_WRITE_ERR = 4'd8;
  localparam logic [3:0] OP_READ_SPAN = 4'd9;
  localparam logic [3:0] OP_READ_RACE = 4'd10;
  localparam logic [3:0] OP_RESET_HOLD = 4'd11;
  localparam logic [3:0] OP_END       = 4'd15;

  // DUT SIGNALS
  logic                        core_clk;
  logic                        core_rst_n;
  logic                        apb_clk;
  logic                        apb_rst_n;
  logic                        apb_psel;
  logic                        apb_penable;
  logic                        apb_pwrite;
  logic [15:0]                 apb_paddr;
  logic [31:0]                 apb_pwdata;
  logic [31:0]                 apb_prdata;
  logic                        apb_pready;
  logic                        apb_pslverr;
  logic                        test_mode;
  logic                        scan_en;
  logic [3:0]                  shift_clk;
  logic [67:0]                 scan_in;
  logic [67:0]                 scan_out;
  logic [PORTS-1:0][95:0]      rx_data;
  logic [PORTS-1:0]            rx_valid;
  logic [PORTS-1:0][95:0]      tx_data;
  logic [PORTS-1:0]            tx_valid;

  posm_top dut (
    .rx0_data    (rx_data[0]),
    .rx0_valid   (rx_valid[0]),
    .rx1_data    (rx_data[1]),
    .rx1_valid   (rx_valid[1]),
    .rx2_data    (rx_data[2]),
    .rx2_valid   (rx_valid[2]),
    .rx3_data    (rx_data[3]),
    .rx3_valid   (rx_valid[3]),
    .rx4_data    (rx_data[4]),
    .rx4_valid   (rx_valid[4]),
    .rx5_data    (rx_data[5]),
    .rx5_valid   (rx_valid[5]),
    .rx6_data    (rx_data[6]),
    .rx6_valid   (rx_valid[6]),
    .rx7_data    (rx_data[7]),
    .rx7_valid   (rx_valid[7]),
    .tx0_data    (tx_data[0]),
    .tx0_valid   (tx_valid[0]),
    .tx1_data    (tx_data[1]),
    .tx1_valid   (tx_valid[1]),
    .tx2_data    (tx_data[2]),
    .tx2_valid   (tx_valid[2]),
    .tx3_data    (tx_data[3]),
    .tx3_valid   (tx_valid[3]),
    .tx4_data    (tx_data[4]),
    .tx4_valid   (tx_valid[4]),
    .tx5_data    (tx_data[5]),
    .tx5_valid   (tx_valid[5]),
    .tx6_data    (tx_data[6]),
    .tx6_valid   (tx_valid[6]),
    .tx7_data    (tx_data[7]),
    .tx7_valid   (tx_valid[7]),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .shift_clk   (shift_clk),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [803:0] stim_mem   [MAX_CYCLES];   // control digit, then ports 7 to 0
  logic [799:0] expect_mem [MAX_CYCLES];
  logic [95:0]  op_mem     [MAX_OPS];
  string        case_name;
  string        case_dir;
  int           stim_lines;
  int           expect_lines;
  int           op_count;
  int           run_cycles;

  // RUN STATE
  int           core_period_ps;
  real          core_high_ns;
  real          core_low_ns;
  real          apb_offset_ns;
  real          apb_high_ns;
  longint       core_count;               // core cycles since the clocks started
  bit           clocks_on     = 1'b0;     // set in the declaration so that no process sees a random start
  bit           reset_done    = 1'b0;
  bit           phase0_done   = 1'b0;
  bit           stimulus_done = 1'b0;
  int           failures;
  int           mismatches;
  int           op_index;
  logic [2:0]   port_source [PORTS];      // cross-connect selects as written
  longint       stall_cycles  = 0;        // core cycles spent in capture windows beyond their two lines
  bit           apb_held      = 1'b0;     // PSEL kept high, the next access's setup phase has begun
  real          core_edge_ns  = 0.0;      // time of the last core rising edge

  // THROUGHPUT AND LATENCY
  int           window_start;
  longint       ingress_words;
  longint       egress_words;
  logic [7:0]   last_ingress [PORTS];
  logic [7:0]   last_egress  [PORTS];
  int           start_cycle  [PORTS][QUEUE_SIZE];
  int           queue_head   [PORTS];
  int           queue_count  [PORTS];
  int           latency_max;
  longint       starts_matched;
  longint       starts_unmatched;
  longint       starts_lost;
  bit           queue_overflow;
  int           reset_left;
  bit           ingress_dropped;

  // REPORTING
  task automatic fail(input string message);
    failures++;
    $display("ERROR: %s", message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("testbench failed");
    end
    $finish;
  endtask

  // The run ends at the end of this time step, so the calling process is held here until then.
  task automatic abort_run(input string message);
    fail(message);
    finish_run();
    wait (1'b0);
  endtask

  // CLOCKS
  // The expected values of APB operations during the stimulus rest on a fixed phase between the
  // clocks, so the APB period is exactly 11 core periods. Every APB rising edge falls half a core
  // period (rounded down to 1 ps) after a core rising edge, and one of them falls in the first
  // stimulus cycle.
  initial begin
    core_clk   = 1'b0;
    core_count = 0;
    wait (clocks_on);
    forever begin
      #(core_low_ns);
      core_count++;
      core_edge_ns = $realtime;
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    wait (clocks_on);
    forever begin
      @(posedge core_clk);
      if (core_count % APB_RATIO == (RELEASE_AT + START_CYCLES) % APB_RATIO) begin
        #(apb_offset_ns);
        apb_clk = 1'b1;
        #(apb_high_ns);
        apb_clk = 1'b0;
      end
    end
  end

  // VECTOR LOADING
  function automatic int count_stim_lines();
    for (int line = 0; line < MAX_CYCLES; line++) begin
      if (stim_mem[line] === '1) return line;
    end
    return MAX_CYCLES;
  endfunction

  function automatic int count_expect_lines();
    for (int line = 0; line < MAX_CYCLES; line++) begin
      if (expect_mem[line] === '1) return line;
    end
    return MAX_CYCLES;
  endfunction

  task automatic load_case();
    real period_ns;
    string text;
    if (!$value$plusargs("case=%s", case_name)) abort_run("no +case=<name> given");
    period_ns = 0.909;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (period_ns <= 0.0) abort_run($sformatf("bad core period %s", text));
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ns   = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    core_low_ns    = real'(core_period_ps / 2) / 1000.0;
    apb_offset_ns  = real'(core_period_ps / 2) / 1000.0;
    apb_high_ns    = real'(APB_RATIO * core_period_ps / 2) / 1000.0;
    for (int line = 0; line < MAX_OPS; line++) op_mem[line] = '1;
    if (is_shift()) begin
      stim_lines   = 0;
      expect_lines = 0;
      op_count     = 0;
      run_cycles   = 0;
      $display("case shift: %0d shift cycles, core period %0.3f ns", SHIFT_CYCLES, real'(core_period_ps) / 1000.0);
      return;
    end
    case_dir = {"tests/cases/", case_name, "/"};

    // Fill with all ones first: no real line can hold that value because the pad bits are 0,
    // so it marks the end of each file also where the simulator starts memories at random.
    for (int line = 0; line < MAX_CYCLES; line++) begin
      stim_mem[line]   = '1;
      expect_mem[line] = '1;
    end
    $readmemh({case_dir, "stim.hex"}, stim_mem);
    $readmemh({case_dir, "expect.hex"}, expect_mem);
    $readmemh({case_dir, "apb.hex"}, op_mem);

    stim_lines   = count_stim_lines();
    expect_lines = count_expect_lines();
    op_count = 0;
    while (op_count < MAX_OPS && op_mem[op_count][91:88] != OP_END) op_count++;
    if (stim_lines == 0) abort_run({"no stimulus read from ", case_dir, "stim.hex"});
    if (expect_lines == 0) abort_run({"no expected output read from ", case_dir, "expect.hex"});
    if (op_mem[0] === '1) abort_run({"no APB list read from ", case_dir, "apb.hex"});
    if (op_count == MAX_OPS) abort_run("APB list has no end marker");
    for (int line = 0; line < stim_lines; line++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (stim_mem[line][100*port+97 +: 3] !== 3'b000)
          abort_run($sformatf("stim.hex line %0d port %0d: bad pad bits", line + 1, port));
      end
    end
    run_cycles = (stim_lines > expect_lines) ? stim_lines : expect_lines;
    $display("case %s: %0d stimulus lines, %0d expected lines, %0d APB operations, core period %0.3f ns",
             case_name, stim_lines, expect_lines, op_count, real'(core_period_ps) / 1000.0);
  endtask

  function automatic bit is_shift();
    return case_name == "shift";
  endfunction

  function automatic bit is_workload();
    int size;
    size = case_name.len();
    return size >= 8 && case_name.substr(size - 8, size - 1) == "workload";
  endfunction

  // APB MASTER
  // Inputs change 1 ns after the rising edge and outputs are sampled at the falling edge, so every
  // sampled value is the one that the next rising edge sees. The setup phase of an access starts
  // at the first APB rising edge after the call, and the design samples it one APB cycle later.
  // With back_to_back set, PSEL stays high after the access, and the next access's setup phase
  // starts in the cycle after the completion, as APB allows.
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error,
                            input bit back_to_back = 1'b0);
    int waited;
    if (!apb_held) begin
      @(posedge apb_clk);
      #1;
    end
    apb_held    = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) abort_run($sformatf("APB 0x%04h: PREADY is %b", address, apb_pready));
      waited++;
      if (waited > APB_TIMEOUT) abort_run($sformatf("APB 0x%04h: no PREADY after %0d cycles", address, waited));
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b0;
    if (back_to_back) begin
      apb_held = 1'b1;
    end
    else begin
      apb_psel   = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr  = 16'h0;
      apb_pwdata = 32'h0;
    end
  endtask

  // Two reads back to back whose setup phase starts at the APB edge that falls in the first cycle
  // of a core reset. That edge samples the synchronized core reset low while the bridge's core side
  // still reports ready, so for one APB cycle the two flags that cross into the APB domain differ.
  // Both reads must complete once, with PSLVERR.
  task automatic apb_reset_race(input logic [15:0] address, input string where);
    real         fall_ns;
    logic [31:0] read_data;
    logic        error;
    if (core_rst_n !== 1'b1) abort_run($sformatf("%s: the core is already in reset", where));
    @(negedge core_rst_n);
    fall_ns = $realtime;
    @(posedge apb_clk);
    if (core_edge_ns > fall_ns)
      abort_run($sformatf("%s: no APB edge in the core cycle in which the reset falls", where));
    #1;
    apb_held = 1'b1;
    apb_access(1'b0, address, 32'h0, read_data, error, 1'b1);
    if (error !== 1'b1) fail($sformatf("%s: first read PSLVERR %b, expected 1", where, error));
    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b1) fail($sformatf("%s: second read PSLVERR %b, expected 1", where, error));
  endtask

  // APB RESPONSE OUTSIDE AN ACCESS
  // PREADY may rise only in an access phase, and PRDATA is 0 whenever PREADY is low. Checked at the
  // falling edge, where the master samples, outside APB resets and shift.
  always @(negedge apb_clk) begin
    if (reset_done && !is_shift() && apb_rst_n === 1'b1) begin
      if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
        fail($sformatf("PREADY high outside an access phase (PSEL %b, PENABLE %b, address 0x%04h)",
                       apb_psel, apb_penable, apb_paddr));
      if (apb_pready === 1'b0 && apb_prdata !== 32'h0)
        fail($sformatf("PRDATA 0x%08h while PREADY is low (address 0x%04h)", apb_prdata, apb_paddr));
    end
  end

  // APB RESPONSE IN AN APB RESET
  // From the first APB rising edge that samples apb_rst_n low, every response output is 0.
  bit apb_reset_sampled = 1'b0;

  always @(posedge apb_clk) begin
    apb_reset_sampled <= reset_done && !is_shift() && apb_rst_n === 1'b0;
  end

  always @(negedge apb_clk) begin
    if (apb_reset_sampled && apb_rst_n === 1'b0) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
        fail($sformatf("APB reset: PREADY %b, PSLVERR %b, PRDATA 0x%08h (PSEL %b, PENABLE %b, address 0x%04h)",
                       apb_pready, apb_pslverr, apb_prdata, apb_psel, apb_penable, apb_paddr));
    end
  end

  // An APB reset of a given number of APB cycles while the bus holds the address, in an access
  // phase or idle. The check above judges the outputs. The bus is idle when the reset ends.
  task automatic apb_reset_hold(input logic [15:0] address, input int hold, input bit access);
    @(posedge apb_clk);
    #1;
    apb_rst_n   = 1'b0;
    apb_psel    = access;
    apb_penable = access;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    apb_pwdata  = 32'h0;
    repeat (hold) @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 16'h0;
    apb_rst_n   = 1'b1;
  endtask

  // An access that apb_rst_n cuts: the reset falls a given number of APB cycles after the setup
  // phase starts, and the access is dropped without a check.
  task automatic apb_cut(input logic write, input logic [15:0] address, input logic [31:0] data,
                         input int fall, input int hold);
    bit access;
    bit done;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;
    access = 1'b0;
    done   = 1'b0;
    for (int cycle = 1; cycle <= fall; cycle++) begin
      if (access) begin
        @(negedge apb_clk);
        done = apb_pready === 1'b1;
      end
      @(posedge apb_clk);
      #1;
      if (cycle == fall) break;
      if (apb_psel && !access) begin
        apb_penable = 1'b1;
        access      = 1'b1;
      end
      else if (access && done) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        access      = 1'b0;
      end
    end
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 16'h0;
    apb_pwdata  = 32'h0;
    repeat (hold) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
  endtask

  task automatic run_operation(input logic [95:0] op);
    logic [3:0]  code;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] read_data;
    logic        error;
    string       where;
    code    = op[91:88];
    address = op[87:72];
    value   = op[71:40];
    mask    = op[39:8];
    where   = $sformatf("APB operation %0d (phase %0d, op %0d, address 0x%04h)", op_index + 1, op[95:92],
                        code, address);
    case (code)
      OP_WRITE, OP_WRITE_ERR: begin
        apb_access(1'b1, address, value, read_data, error);
        if (error !== (code == OP_WRITE_ERR))
          fail($sformatf("%s: PSLVERR %b, expected %b", where, error, code == OP_WRITE_ERR));
        if (error === 1'b0 && address >= 16'h8020 && address < 16'h8040 && address[1:0] == 2'b00)
          port_source[address[4:2]] = value[2:0];
      end
      OP_READ, OP_READ_ERR: begin
        apb_access(1'b0, address, 32'h0, read_data, error);
        if (error !== (code == OP_READ_ERR))
          fail($sformatf("%s: PSLVERR %b, expected %b", where, error, code == OP_READ_ERR));
        if ((read_data & mask) !== (value & mask))
          fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", where, read_data, value, mask));
      end
      OP_READ_SPAN: begin
        apb_access(1'b0, address, 32'h0, read_data, error);
        if (error !== 1'b0)
          fail($sformatf("%s: PSLVERR %b, expected 0", where, error));
        if ($isunknown(read_data) || {1'b0, read_data} < {1'b0, value}
            || {1'b0, read_data} > {1'b0, value} + {1'b0, mask})
          fail($sformatf("%s: read 0x%08h, expected 0x%08h to 0x%08h", where, read_data, value,
                         value + mask));
      end
      OP_WAIT: begin
        repeat (value) @(posedge core_clk);
      end
      OP_READ_RACE: begin
        apb_reset_race(address, where);
      end
      // The model places the accesses after this wait in cycles that it has chosen, so an access
      // list that reaches the wait late breaks the case.
      OP_WAIT_STIM: begin
        if (core_count > RELEASE_AT + START_CYCLES + stall_cycles + longint'(value))
          fail($sformatf("%s: stimulus already at cycle %0d", where,
                         core_count - RELEASE_AT - START_CYCLES - stall_cycles));
        while (core_count < RELEASE_AT + START_CYCLES + stall_cycles + longint'(value)) @(posedge core_clk);
      end
      OP_WRITE_CUT, OP_READ_CUT: begin
        apb_cut(code == OP_WRITE_CUT, address, value, int'(op[39:24]), int'(op[23:8]));
      end
      OP_RESET_HOLD: begin
        apb_reset_hold(address, int'(value), mask[0]);
      end
      OP_APB_RESET: begin
        @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b0;
        repeat (value) @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b1;
      end
      default: abort_run($sformatf("%s: unknown operation code", where));
    endcase
  endtask

  task automatic run_phase(input logic [3:0] phase);
    while (op_index < op_count && op_mem[op_index][95:92] == phase) begin
      run_operation(op_mem[op_index]);
      op_index++;
    end
  endtask

  // FRAME START TRACKING
  // Latency is measured on frame starts, without the model. A start is a byte other than a flag
  // whose previous byte on the same port was a flag. The datapath only adds or removes idle flags,
  // widens changed bytes and turns the rest of an aborted frame into flags, so the k-th start at an
  // output port is the k-th start at its source port, and its latency is the difference of the two
  // cycles. An output start that would come out earlier than the top latency has no partner and is
  // only counted, and a source start not seen within the match window is dropped.
  task automatic clear_tracking();
    for (int port = 0; port < PORTS; port++) begin
      last_ingress[port] = FLAG;               // the packer starts with flags in its buffer
      last_egress[port]  = FLAG;
      queue_head[port]   = 0;
      queue_count[port]  = 0;
      port_source[port]  = 3'(port);
    end
  endtask

  function automatic void push_start(input int port, input int cycle);
    if (queue_count[port] == QUEUE_SIZE) begin
      queue_overflow = 1'b1;
      return;
    end
    start_cycle[port][(queue_head[port] + queue_count[port]) % QUEUE_SIZE] = cycle;
    queue_count[port]++;
  endfunction

  // Every start of one word has the same cycle, so only the number of starts is kept per word.
  function automatic int count_starts(input logic [95:0] data, inout logic [7:0] last);
    int starts;
    starts = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[8*lane +: 8] !== FLAG && last === FLAG) starts++;
      last = data[8*lane +: 8];
    end
    return starts;
  endfunction

  task automatic track_ingress(input int cycle);
    int starts [PORTS];
    for (int source = 0; source < PORTS; source++) begin
      starts[source] = 0;
      if (rx_valid[source]) starts[source] = count_starts(rx_data[source], last_ingress[source]);
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int start = 0; start < starts[port_source[port]]; start++) push_start(port, cycle);
    end
  endtask

  task automatic match_start(input int port, input int cycle);
    int latency;
    while (queue_count[port] > 0 && cycle - start_cycle[port][queue_head[port]] > MATCH_WINDOW) begin
      queue_head[port] = (queue_head[port] + 1) % QUEUE_SIZE;
      queue_count[port]--;
      starts_lost++;
    end
    if (queue_count[port] > 0 && cycle - start_cycle[port][queue_head[port]] >= TOP_LATENCY) begin
      latency = cycle - start_cycle[port][queue_head[port]];
      queue_head[port] = (queue_head[port] + 1) % QUEUE_SIZE;
      queue_count[port]--;
      starts_matched++;
      if (latency > latency_max) latency_max = latency;
    end
    else begin
      starts_unmatched++;
    end
  endtask

  task automatic track_egress(input int cycle);
    int starts;
    for (int port = 0; port < PORTS; port++) begin
      if (tx_valid[port] === 1'b1) begin
        if (cycle >= window_start) egress_words++;
        starts = count_starts(tx_data[port], last_egress[port]);
        for (int start = 0; start < starts; start++) match_start(port, cycle);
      end
    end
  endtask

  task automatic count_ingress(input int cycle);
    if (cycle < window_start || cycle >= stim_lines) return;
    for (int port = 0; port < PORTS; port++) begin
      if (rx_valid[port_source[port]]) ingress_words++;
    end
  endtask

  // OUTPUT CHECK
  task automatic check_outputs(input int cycle);
    logic [96:0] expected;
    logic [96:0] actual;
    for (int port = 0; port < PORTS; port++) begin
      expected = expect_mem[cycle][100*port +: 97];
      actual   = {tx_valid[port], tx_data[port]};
      if (actual !== expected) begin
        mismatches++;
        if (mismatches <= SHOW_LIMIT)
          $display("MISMATCH cycle %0d port %0d: expected %0h_%024h, got %0h_%024h", cycle, port,
                   expected[96], expected[95:0], actual[96], actual[95:0]);
      end
    end
  endtask

  // DRIVE ONE STIMULUS LINE
  task automatic drive_line(input int cycle);
    logic [803:0] line;
    if (cycle < stim_lines) line = stim_mem[cycle];
    else line = '0;
    for (int port = 0; port < PORTS; port++) begin
      rx_valid[port] = line[100*port + 96];
      rx_data[port]  = line[100*port +: 96];
    end
    if (line[800]) reset_left = RELEASE_CYCLES + 1;
    ingress_dropped = reset_left > 0;
    if (reset_left > 0) begin
      clear_tracking();
      reset_left--;
    end
  endtask

  // CORE RESET DURING THE STIMULUS
  // A reset bit holds core_rst_n low for its whole cycle, so it changes shortly after the rising
  // edge that starts the cycle rather than with the data at the falling edge.
  initial begin
    longint line_index;
    wait (reset_done);
    forever begin
      @(posedge core_clk);
      #(RESET_SKEW);
      line_index = core_count - RELEASE_AT - START_CYCLES - stall_cycles;
      if (line_index >= 0 && line_index < stim_lines) core_rst_n = ~stim_mem[line_index][800];
      else core_rst_n = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    real    limit_ns;
    longint core_cycles;
    longint apb_cycles;
    wait (clocks_on);
    core_cycles = START_CYCLES + run_cycles + DRAIN_CYCLES + 1000;
    for (int line = 0; line < stim_lines; line++) begin
      if (stim_mem[line][801]) core_cycles += CAPTURE_CYCLES;
    end
    apb_cycles  = RESET_CYCLES + 100;
    for (int index = 0; index < op_count; index++) begin
      if (op_mem[index][91:88] == OP_WAIT || op_mem[index][91:88] == OP_WAIT_STIM)
        core_cycles += op_mem[index][71:40];
      else if (op_mem[index][91:88] == OP_APB_RESET || op_mem[index][91:88] == OP_RESET_HOLD)
        apb_cycles += op_mem[index][71:40] + 2;
      else if (op_mem[index][91:88] == OP_WRITE_CUT || op_mem[index][91:88] == OP_READ_CUT)
        apb_cycles += op_mem[index][39:24] + op_mem[index][23:8] + 4;
      else apb_cycles += APB_TIMEOUT + 4;
    end
    limit_ns = real'(core_period_ps) / 1000.0 * (core_cycles + APB_RATIO * apb_cycles + RELEASE_AT);
    #(limit_ns);
    abort_run("watchdog: the run did not finish");
  end

  // MAIN SEQUENCE
  initial begin
    logic [803:0] line;
    failures    = 0;
    mismatches  = 0;
    op_index    = 0;
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 16'h0;
    apb_pwdata  = 32'h0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    shift_clk   = 4'h0;
    scan_in     = '0;
    rx_data     = '0;
    rx_valid    = '0;
    ingress_words    = 0;
    egress_words     = 0;
    latency_max      = 0;
    starts_matched   = 0;
    starts_unmatched = 0;
    starts_lost      = 0;
    queue_overflow   = 1'b0;
    reset_left       = 0;
    clear_tracking();
    load_case();

    // Throughput is taken after the last core reset of the stimulus has been released inside.
    window_start = 0;
    for (int cycle = 0; cycle < stim_lines; cycle++) begin
      line = stim_mem[cycle];
      if (line[800]) window_start = cycle + RELEASE_CYCLES + 1;
    end
    clocks_on = 1'b1;

    // RESET
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    while (core_count < RELEASE_AT) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_done = 1'b1;
  end

  // CAPTURE WINDOW
  // Both capture pulses take the inputs of the line that opens the window, so the next line must
  // be the same. scan_en changes only while apb_clk is low, because the APB root muxes switch to
  // and from apb_clk. The window is longer than two cycles by a multiple of the APB ratio, which
  // keeps the APB phase of the later lines. It ends with test_mode still high.
  task automatic capture_window();
    longint start;
    start     = core_count;
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    while (apb_clk !== 1'b0) @(negedge core_clk);
    scan_en = 1'b1;
    repeat (8) @(negedge core_clk);
    while (apb_clk !== 1'b0) @(negedge core_clk);
    scan_en = 1'b0;
    repeat (24) @(negedge core_clk);
    while ((core_count - start - 2) % APB_RATIO != 0) @(negedge core_clk);
    stall_cycles += core_count - start - 2;
  endtask

  // SHIFT WORKLOAD
  // Scan shift with the four staggered shift clocks and random scan and functional inputs, for the
  // power of shift mode. Nothing is checked here: the chains are traced by the shift simulation.
  // The run prints the quarter of one shift cycle in the middle of the run that +quarter=N names,
  // which the shift-mode drop analysis takes as its window.
  task automatic shift_sequence();
    int    quarter;
    real   start_ns;
    if (!$value$plusargs("quarter=%d", quarter)) quarter = 0;
    if (quarter < 0 || quarter > 3) abort_run($sformatf("bad shift quarter %0d", quarter));
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    while (apb_clk !== 1'b0) @(negedge core_clk);
    scan_en = 1'b1;
    repeat (4) @(negedge core_clk);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      start_ns = $realtime;
      if (cycle == SHIFT_CYCLES / 2) begin
        $display("FIGURE shift_window_from_ns %0.3f", start_ns + quarter * SHIFT_STEP);
        $display("FIGURE shift_window_to_ns %0.3f", start_ns + (quarter + 1) * SHIFT_STEP);
      end
      shift_clk[2] = 1'b0;
      shift_clk[0] = 1'b1;
      #(SHIFT_STEP / 2);
      for (int port = 0; port < PORTS; port++) begin
        rx_data[port]  = {$urandom, $urandom, $urandom};
        rx_valid[port] = $urandom;
      end
      scan_in = {$urandom, $urandom, $urandom};
      #(SHIFT_STEP / 2);
      shift_clk[3] = 1'b0;
      shift_clk[1] = 1'b1;
      #(SHIFT_STEP);
      shift_clk[0] = 1'b0;
      shift_clk[2] = 1'b1;
      #(SHIFT_STEP);
      shift_clk[1] = 1'b0;
      shift_clk[3] = 1'b1;
      #(SHIFT_STEP);
    end
    shift_clk[2] = 1'b0;
    #(SHIFT_STEP);
    shift_clk[3] = 1'b0;
    while (apb_clk !== 1'b0) @(negedge core_clk);
    scan_en = 1'b0;
    repeat (4) @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // STIMULUS AND OUTPUT CHECK
  initial begin
    bit           resume;
    logic [803:0] held;
    wait (reset_done);
    if (is_shift()) begin
      repeat (40) @(negedge core_clk);
      shift_sequence();
      stimulus_done = 1'b1;
    end
    else begin
      repeat (START_CYCLES) @(negedge core_clk);
      if (!phase0_done) fail("phase 0 APB operations did not finish before the stimulus");
      resume = 1'b0;
      for (int cycle = 0; cycle < run_cycles + DRAIN_CYCLES; cycle++) begin
        if (cycle > 0 && !resume) @(negedge core_clk);
        if (cycle < expect_lines) check_outputs(cycle);
        track_egress(cycle);
        drive_line(cycle);
        if (!ingress_dropped) begin
          count_ingress(cycle);
          track_ingress(cycle);
        end
        if (resume) test_mode = 1'b0;
        resume = 1'b0;
        if (cycle < stim_lines && stim_mem[cycle][801]) begin
          held = stim_mem[cycle];
          held[801] = 1'b0;
          if (cycle + 1 == stim_lines || stim_mem[cycle + 1] !== held)
            abort_run($sformatf("stim.hex line %0d: a capture window needs the same next line", cycle + 2));
          capture_window();
          cycle++;
          resume = 1'b1;
        end
      end
      stimulus_done = 1'b1;
    end
  end

  // CONFIGURATION, READBACK AND RESULTS
  initial begin
    int first_during;
    wait (reset_done);
    run_phase(4'd0);
    phase0_done = 1'b1;

    first_during = op_index;
    run_phase(4'd2);
    if (op_index > first_during && stimulus_done)
      fail("APB operations of phase 2 ran past the end of the stimulus");

    wait (stimulus_done);
    run_phase(4'd1);
    if (op_index < op_count)
      fail($sformatf("APB operation %0d has phase %0d out of order", op_index + 1, op_mem[op_index][95:92]));

    if (mismatches > 0) fail($sformatf("%0d output mismatches", mismatches));
    if (queue_overflow) fail("frame start queue overflow, latency not measured");
    $display("frame starts: %0d matched, %0d unmatched at the output, %0d never seen at the output",
             starts_matched, starts_unmatched, starts_lost);
    if (!is_shift()) $display("FIGURE cycles %0d", stim_lines);
    if (is_workload()) begin
      if (ingress_words == 0) fail("no ingress words in the throughput window");
      else $display("FIGURE throughput_pct %0d", (egress_words * 100) / ingress_words);
      if (starts_matched == 0) fail("no frame start seen at both ends, so latency is not measured");
      else $display("FIGURE latency_cycles %0d", latency_max);
    end
    finish_run();
  end

endmodule
