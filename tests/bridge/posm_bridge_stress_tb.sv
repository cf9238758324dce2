// Random resets of either domain against back-to-back APB accesses through one tile's bridge.
`timescale 1ps/1ps
module posm_bridge_stress_tb;
  import posm_pkg::*;

  localparam logic [31:0] TILE_ID = 32'h504F534D;
  localparam int APB_HALF_PS = 5000;
  localparam int RUN_PS = 400_000_000;
  localparam int HANG_CYCLES = 2000;

  // CLOCKS AND RESETS
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  int   core_period_ps;
  int   reset_unit_ps;           // resets come every 20 to 400 units
  time  core_reset_edge = 0;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // RESULTS
  int errors = 0;
  int completed = 0;
  int cut = 0;
  int refused = 0;
  int writes = 0;
  int scratch_reads = 0;

  // SCRATCH VALUES THAT A READ MAY RETURN
  // An accepted write leaves one value, a write cut by an APB reset may or may not have run, and a
  // core reset clears the register.
  logic [31:0] scratch_allowed [$];
  logic [31:0] write_value = 32'h0;
  int          core_resets = 0;

  posm_regs_path dut (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .slot_cfg        (),
    .stat_open       ('0),
    .stat_new        ('0),
    .regen_late      (1'b0),
    .lost_count      (4'd0),
    .event_pop       (),
    .head_valid      (1'b0),
    .head_event      ('0),
    .event_level     (5'd0),
    .snap_frames     ('0),
    .snap_bytes      ('0),
    .snap_fcs_errors ('0),
    .snap_aborts     ('0),
    .snap_runts      ('0),
    .snap_time       ('0),
    .procmon_en      (),
    .procmon_start   (),
    .procmon_window  (),
    .procmon_busy    (1'b0),
    .procmon_count   (24'd0)
  );

  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) begin
      core_period_ps = 909;
    end
    // The link needs about five cycles of the slower clock to come up after a reset. Resets are
    // spaced in units of a tenth of the core period, at least 1 ns, so that accesses run between
    // them with a slow core clock and still meet the handshake often near the APB clock.
    reset_unit_ps = (core_period_ps > 10000) ? core_period_ps / 10 : 1000;
  end

  always #(APB_HALF_PS) apb_clk = !apb_clk;

  initial begin
    #($urandom_range(0, 900));
    forever #(core_period_ps / 2) core_clk = !core_clk;
  end

  // RESET PULSES
  // Each pulse resets one domain for 0.1 to 40 ns, so that its edges fall anywhere in the
  // handshake of the bridge.
  // The power-on reset falls after time 0, so that the synchronizers see its edge, and lasts two
  // reset units and 20 ns; the synchronizers then hold each domain for two of its own edges.
  initial begin
    #1;
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(2 * reset_unit_ps + 20000);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_reset_edge = $time;
    forever begin
      #($urandom_range(20, 400) * reset_unit_ps);
      if ($urandom_range(0, 1) == 1) begin
        apb_rst_n = 1'b0;
        #($urandom_range(100, 40000));
        apb_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        core_reset_edge = $time;
        core_resets++;
        scratch_allowed = '{32'h0};
        #($urandom_range(100, 40000));
        core_rst_n = 1'b1;
        core_reset_edge = $time;
      end
    end
  end

  // APB MASTER AND CHECKS
  // Each access is, at random, a read of TILE_ID, a read of an unaligned address, a write of a new
  // value to SCRATCH or a read of SCRATCH, so that an access that completes with the result of
  // another, runs twice or runs with stale data shows. An access cut by an APB reset is abandoned,
  // as the master is reset with the bridge. An access to a mapped register may end with PSLVERR
  // only near a core reset.
  initial begin
    int          kind;
    bit          aborted;
    time         start;
    int          waited;
    int          resets_before;
    logic [31:0] allowed_before [$];
    bit          found;

    scratch_allowed = '{32'h0};
    @(posedge apb_rst_n);
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        continue;
      end

      kind = $urandom_range(0, 3);
      write_value = write_value + 32'h1;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= (kind == 2);
      apb_pwdata <= write_value;
      apb_paddr <= (kind == 0) ? 12'h000 : (kind == 1) ? 12'h002 : 12'h00C;
      start = $time;
      resets_before = core_resets;
      allowed_before = scratch_allowed;
      aborted = 1'b0;
      waited = 0;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      aborted = !apb_rst_n;
      while (!aborted) begin
        @(posedge apb_clk);
        aborted = !apb_rst_n;
        if (apb_pready) begin
          break;
        end
        waited++;
        if (waited == HANG_CYCLES) begin
          errors++;
          $error("access started at %0t has no response after %0d APB cycles", start, HANG_CYCLES);
          break;
        end
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      if (aborted) begin
        cut++;
        if (kind == 2) begin
          scratch_allowed.push_back(write_value);
        end
        continue;
      end
      if (waited == HANG_CYCLES) begin
        continue;
      end

      completed++;
      if (kind == 0 && !apb_pslverr && apb_prdata != TILE_ID) begin
        errors++;
        $error("read of TILE_ID started at %0t returned %h", start, apb_prdata);
      end
      if (kind == 1 && !apb_pslverr) begin
        errors++;
        $error("unaligned read started at %0t completed without PSLVERR, data %h", start, apb_prdata);
      end
      if (kind == 2 && !apb_pslverr) begin
        writes++;
        if (apb_prdata != 32'h0) begin
          errors++;
          $error("write started at %0t returned data %h", start, apb_prdata);
        end
        // A write that met a core reset either ran before it and was cleared, or was issued
        // only once the link came back and ran after it.
        scratch_allowed = (core_resets == resets_before) ? '{write_value} : '{32'h0, write_value};
      end
      if (kind == 3 && !apb_pslverr) begin
        scratch_reads++;
        found = 1'b0;
        foreach (scratch_allowed[i]) begin
          found = found || (apb_prdata == scratch_allowed[i]);
        end
        if (core_resets != resets_before) begin
          foreach (allowed_before[i]) begin
            found = found || (apb_prdata == allowed_before[i]);
          end
        end
        if (!found) begin
          errors++;
          $error("read of SCRATCH started at %0t returned %h, not a value that it may hold", start, apb_prdata);
        end else if (core_resets == resets_before) begin
          scratch_allowed = '{apb_prdata};
        end
      end
      if (kind != 1 && apb_pslverr) begin
        if (core_rst_n && core_reset_edge + 40 * core_period_ps < start) begin
          errors++;
          $error("access of kind %0d started at %0t ended with PSLVERR; last core reset edge at %0t",
                 kind, start, core_reset_edge);
        end else begin
          refused++;
        end
      end
    end
  end

  // END OF RUN
  // Core clocks slower than 25 ns run longer, in proportion, for as many accesses.
  initial begin
    #(RUN_PS);
    if (core_period_ps > 25000) begin
      #(longint'(RUN_PS) * (core_period_ps - 25000) / 25000);
    end
    $display("FIGURE reads %0d writes %0d scratch_reads %0d cut %0d refused %0d errors %0d", completed - refused,
             writes, scratch_reads, cut, refused, errors);
    // The run must have checked enough accepted writes and SCRATCH reads to mean something.
    if (errors == 0 && completed > 1000 && writes > 100 && scratch_reads > 100) begin
      $display("BRIDGE STRESS PASS");
    end else begin
      $error("BRIDGE STRESS FAIL");
    end
    $finish;
  end

endmodule
