// ULRX top-level testbench

`include "ulrx_tb_apb.sv"
`include "ulrx_tb_source.sv"
`include "ulrx_tb_sink.sv"

module ulrx_tb;

  // Case parameters, one word per line of params.hex
  localparam int P_SEGMENTS      = 0;
  localparam int P_ID_ADDR       = 1;
  localparam int P_ID_VALUE      = 2;
  localparam int P_STATUS_ADDR   = 3;
  localparam int P_CLOCK_MASK    = 4;
  localparam int P_CLOCK_REF     = 5;
  localparam int P_CLOCK_PLL     = 6;
  localparam int P_REPORT_ADDR   = 7;
  localparam int P_CTRL_ADDR     = 8;
  localparam int P_CTRL_REF      = 9;
  localparam int P_CTRL_PLL      = 10;
  localparam int P_CORE_ADDR     = 11;
  localparam int P_CORE_VALUE    = 12;
  localparam int P_WATCHDOG_US   = 13;
  localparam int P_PLL_OFF       = 14;
  localparam int P_SWITCHES      = 15;
  localparam int P_SEED          = 16;
  localparam int P_NO_IRQ        = 17;
  localparam int P_CORE_STATUS   = 18;
  localparam int P_ERROR_ADDR    = 19;
  localparam int P_ERROR_MASK    = 20;
  localparam int P_CORE_RESET    = 21;

  // Segment parameters, one word per line of segN_params.hex
  localparam int S_FOUR_ANT      = 0;
  localparam int S_CLK_SEL       = 1;
  localparam int S_GAP           = 2;
  localparam int S_ENTRIES       = 3;
  localparam int S_BEATS         = 4;
  localparam int S_OPS           = 5;
  localparam int S_LLR_BEATS     = 6;
  localparam int S_REPORTS       = 7;
  localparam int S_MARK_BEAT     = 8;
  localparam int S_EVENT_BEAT    = 9;
  localparam int S_EVENT_KIND    = 10;
  localparam int S_EVENT_PENDING = 11;
  localparam int S_EVENT_STOP    = 12;
  localparam int S_RANDOM_READY  = 13;
  localparam int S_DRAIN_US      = 14;
  localparam int S_IGNORE        = 15;
  localparam int S_EVENT_LIVE    = 16;
  localparam int S_TAGS          = 17;
  localparam int S_FINAL_OPS     = 18;
  localparam int S_SENT_BITS     = 19;
  localparam int S_STALL_USER    = 20;
  localparam int S_STALL_BEAT    = 21;
  localparam int S_STALL_NS      = 22;
  localparam int S_MID_BEAT      = 23;
  localparam int S_MID_OPS       = 24;
  localparam int S_STALL_COVER   = 25;

  // APB operations, {op, addr, data, mask} per line of segN_apb.hex
  localparam int OP_WRITE        = 1;
  localparam int OP_WRITE_ERROR  = 2;
  localparam int OP_READ         = 3;
  localparam int OP_READ_ERROR   = 4;
  localparam int OP_POLL         = 5;
  localparam int OP_WAIT         = 6;
  localparam int OP_STOP_PLL     = 7;
  localparam int OP_START_PLL    = 8;

  // Reset events
  localparam int EVENT_APB  = 1;
  localparam int EVENT_CORE = 2;
  localparam int EVENT_SMP  = 3;

  // Accesses that a core reset meets with pll_clk stopped, given by the stop code
  localparam int ACCESS_BEHIND = 1;
  localparam int ACCESS_ACK    = 2;
  localparam int ACCESS_STATUS = 3;

  localparam logic [31:0] NONE = 32'hffff_ffff;
  localparam int SINK_CHECK = 0;
  localparam int SINK_IGNORE = 1;
  localparam int SINK_NONE = 2;

  // Clocks and resets
  logic pll_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_aresetn = 1'b0;
  logic apb_presetn = 1'b0;

  real pll_period = 13.0208;
  real ref_period = 26.0417;
  real smp_period = 32.5521;
  real apb_period = 20.0;
  real scan_period = 40.0;
  bit  pll_run = 1;
  bit  pll_stopped = 0;
  bit  case_loaded = 0;

  // Ports
  logic        smp_tvalid;
  logic        smp_tready;
  logic [31:0] smp_tdata;
  logic [2:0]  smp_tuser;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        llr_clk;
  logic        llr_tvalid;
  logic        llr_tready;
  logic [31:0] llr_tdata;
  logic        llr_tlast;
  logic [1:0]  llr_tuser;
  logic [7:0]  scan_out;

  // Case data
  string       run_name;
  string       test;
  string       cases [$];
  longint      watchdog_us = 0;
  logic [31:0] params [64];
  logic [31:0] segment [32];
  logic [127:0] ops [4096];
  logic [31:0] report_file [256];
  logic [31:0] reports [$];
  int          errors = 0;
  bit          reports_on = 0;
  bit          irq_forbidden = 0;
  longint      core_cycles = 0;

  ulrx dut (
    .pll_clk     (pll_clk),
    .ref_clk     (ref_clk),
    .smp_clk     (smp_clk),
    .apb_clk     (apb_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .smp_aresetn (smp_aresetn),
    .smp_tvalid  (smp_tvalid),
    .smp_tready  (smp_tready),
    .smp_tdata   (smp_tdata),
    .smp_tuser   (smp_tuser),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .llr_clk     (llr_clk),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
    .llr_tdata   (llr_tdata),
    .llr_tlast   (llr_tlast),
    .llr_tuser   (llr_tuser)
  );

  ulrx_tb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  ulrx_tb_source u_source (
    .smp_clk     (smp_clk),
    .smp_tvalid  (smp_tvalid),
    .smp_tready  (smp_tready),
    .smp_tdata   (smp_tdata),
    .smp_tuser   (smp_tuser),
    .core_cycles (core_cycles)
  );

  ulrx_tb_sink u_sink (
    .llr_clk     (llr_clk),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
    .llr_tdata   (llr_tdata),
    .llr_tlast   (llr_tlast),
    .llr_tuser   (llr_tuser),
    .core_cycles (core_cycles)
  );

  // Generate the PLL clock, which stops low and restarts at a random phase
  initial begin
    wait (case_loaded);
    forever begin
      if (!pll_run) begin
        pll_stopped = 1;
        wait (pll_run);
        #(real'($urandom_range(0, 13000)) / 1000.0);
        pll_stopped = 0;
      end
      #(pll_period / 2.0) pll_clk = 1'b1;
      #(pll_period / 2.0) pll_clk = 1'b0;
    end
  end

  // Generate the other clocks from random start phases
  initial begin
    #(real'($urandom_range(0, 26000)) / 1000.0);
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    #(real'($urandom_range(0, 32000)) / 1000.0);
    forever #(smp_period / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #(real'($urandom_range(0, 20000)) / 1000.0);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // Count core cycles at the forwarded clock
  always @(posedge llr_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // Measure every phase of the forwarded clock
  realtime last_edge = -1.0;
  realtime last_rise = -1.0;
  real     min_phase = 1.0e9;
  realtime min_phase_at = 0.0;
  real     last_period = 0.0;
  bit      phase_on = 0;

  always @(llr_clk) begin
    if (phase_on && last_edge >= 0.0 && ($realtime - last_edge) < min_phase) begin
      min_phase = $realtime - last_edge;
      min_phase_at = $realtime;
    end
    last_edge = $realtime;
  end

  always @(posedge llr_clk) begin
    if (last_rise >= 0.0) begin
      last_period = $realtime - last_rise;
    end
    last_rise = $realtime;
  end

  // Check that the forwarded clock rises only with a rising edge of pll_clk or ref_clk. Both
  // sources are read after llr_clk has risen, so a source that rose in the same time step is high.
  bit edge_reported = 0;

  always @(posedge llr_clk) begin
    if (phase_on && !edge_reported && pll_clk !== 1'b1 && ref_clk !== 1'b1) begin
      fail("llr_clk rose while pll_clk and ref_clk were both low");
      edge_reported = 1;
    end
  end

  // Check that no port accepts a transfer while the logic behind it is in reset
  int core_reset_age = 0;

  always @(posedge smp_clk) begin
    core_reset_age <= core_rst_n ? 0 : core_reset_age + 1;
    if (smp_aresetn === 1'b0 && smp_tready === 1'b1) begin
      fail("smp_tready is high while smp_aresetn is asserted");
    end
    if (core_reset_age > 4 && smp_tready === 1'b1) begin
      fail("smp_tready is high while core_rst_n is asserted");
    end
  end

  always @(posedge ref_clk) begin
    if (core_rst_n === 1'b0 && llr_tvalid === 1'b1) begin
      fail("llr_tvalid is high while core_rst_n is asserted");
    end
  end

  always @(posedge apb_clk) begin
    if (irq_forbidden && apb_irq === 1'b1) begin
      fail("apb_irq is asserted with no preamble expected");
      irq_forbidden <= 0;
    end
  end

  // Check that a case file exists, since a missing file only warns in $readmemh
  function automatic void require(input string name);
    int handle;

    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot read %s", name);
      $finish;
    end
    $fclose(handle);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors < 40) begin
      $display("ERROR: %s at %0t", text, $realtime);
    end
  endfunction

  // Read reports while the interrupt is asserted
  initial begin
    logic [31:0] word;
    bit          slverr;

    forever begin
      @(posedge apb_clk);
      if (reports_on && apb_irq === 1'b1) begin
        u_apb.lock();
        u_apb.read(12'(params[P_REPORT_ADDR]), word, slverr);
        u_apb.unlock();
        if (slverr) begin
          fail("report read ended with PSLVERR");
        end else if (reports.size() == 0) begin
          fail($sformatf("unexpected report 0x%08h", word));
        end else begin
          if (word !== reports[0]) begin
            fail($sformatf("report 0x%08h, expected 0x%08h", word, reports[0]));
          end else begin
            $display("report 0x%08h: candidate %0d, timing %0d, metric %0d", word, word[5:0], word[11:6], word[31:12]);
          end
          void'(reports.pop_front());
        end

        // Let the interrupt follow the pop before looking again
        repeat (6) @(posedge apb_clk);
      end
    end
  end

  task automatic stop_pll();
    pll_run = 0;
    wait (pll_stopped);
  endtask

  task automatic start_pll();
    pll_run = 1;
    wait (!pll_stopped);
  endtask

  // Run the segment's APB operations
  task automatic run_ops(input int first, input int count);
    logic [31:0] op;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    bit          slverr;
    int          tries;

    for (int i = first; i < first + count; i++) begin
      op   = ops[i][127:96];
      addr = 12'(ops[i][95:64]);
      data = ops[i][63:32];
      mask = ops[i][31:0];
      u_apb.lock();
      case (op)
        OP_WRITE: begin
          u_apb.write(addr, data, 1'b0);
        end
        OP_WRITE_ERROR: begin
          u_apb.write(addr, data, 1'b1);
        end
        OP_READ: begin
          u_apb.read(addr, value, slverr);
          if (slverr || (value & mask) !== (data & mask)) begin
            fail($sformatf("read 0x%03h gave 0x%08h PSLVERR=%0d, expected 0x%08h under 0x%08h", addr, value, slverr,
                           data, mask));
          end
        end
        OP_READ_ERROR: begin
          u_apb.read(addr, value, slverr);
          if (!slverr) begin
            fail($sformatf("read 0x%03h ended without PSLVERR", addr));
          end
        end
        OP_POLL: begin
          tries = 0;
          do begin
            u_apb.read(addr, value, slverr);
            tries++;
          end while ((slverr || (value & mask) !== (data & mask)) && tries < 2000);
          if (tries >= 2000) begin
            fail($sformatf("poll of 0x%03h for 0x%08h under 0x%08h gave up at 0x%08h", addr, data, mask, value));
          end
        end
        OP_WAIT: begin
          repeat (data) @(posedge apb_clk);
        end
        OP_STOP_PLL: begin
          $display("stopping pll_clk at %0t", $realtime);
          stop_pll();
        end
        OP_START_PLL: begin
          start_pll();
        end
        default: begin
          fail($sformatf("unknown APB operation %0d", op));
        end
      endcase
      u_apb.unlock();
    end
  endtask

  // Check the first accesses after a reset ends
  task automatic first_access(input bit core_register);
    logic [31:0] value;
    bit          slverr;
    bit          hung;

    u_apb.lock();
    if (core_register) begin
      u_apb.access(1'b1, 12'(params[P_CORE_ADDR]), params[P_CORE_VALUE], value, slverr, hung);
      $display("first write after reset ended with PSLVERR=%0d", slverr);
    end else begin
      u_apb.read(12'(params[P_ID_ADDR]), value, slverr);
      if (slverr || value !== params[P_ID_VALUE]) begin
        fail($sformatf("first read after reset gave 0x%08h PSLVERR=%0d", value, slverr));
      end
    end
    u_apb.unlock();
  endtask

  task automatic first_beat();
    bit taken;

    u_source.lone_beat(200, taken);
    if (taken) begin
      $display("lone beat after reset taken");
    end else begin
      $display("lone beat after reset held off");
    end
  endtask

  // Stop a live stream that a reset has cut, before the first beat after the reset is offered
  task automatic end_stream(input bit live);
    if (live) begin
      u_source.abort = 1;
      wait (u_source.done);
      u_source.abort = 0;
    end
  endtask

  // Reset one domain in mid-traffic, with the stream paused at a beat boundary or still running
  task automatic reset_event(input int kind, input int pending, input int stop_mode, input bit live);
    real         period_before;
    real         period_after;
    logic [31:0] value;
    bit          slverr;
    bit          stop;
    int          access;

    stop   = stop_mode != 0;
    access = stop_mode;

    // Let the expected LLRs out before a reset that ends the segment's output
    if (!live && kind != EVENT_APB && u_sink.mode == SINK_CHECK) begin
      for (int t = 0; t < 400 && u_sink.missing() != 0; t++) begin
        #1000.0;
      end
    end

    // Let the core drain the FIFO, then stop its clock when beats must stay pending
    period_before = last_period;
    if (live) begin
      #(real'($urandom_range(0, 3000000)) / 1000.0);
    end else begin
      repeat (64) @(posedge smp_clk);
      if (stop) begin
        stop_pll();
      end
      if (pending > 0) begin
        u_source.burst(pending);
      end
      #(real'($urandom_range(0, 40000)) / 1000.0);
    end

    case (kind)
      EVENT_APB: begin
        $display("apb_presetn alone, %0d beats pending%s", pending, live ? ", stream live" : "");
        @(negedge apb_clk);
        apb_presetn = 1'b0;
        #(5.0 * apb_period + real'($urandom_range(0, 20000)) / 1000.0);
        @(negedge apb_clk);
        apb_presetn = 1'b1;
        fork
          first_access(1'b0);
          if (!stop) begin
            u_source.pause_request = 0;
          end
        join
        if (stop) begin
          start_pll();
          u_source.pause_request = 0;
        end
      end
      EVENT_CORE: begin
        $display("core_rst_n alone, %0d beats pending, pll_clk %s%s", pending, stop ? "stopped" : "running",
                 live ? ", stream live" : "");
        u_sink.forget(SINK_NONE);
        reports.delete();

        // With the core clock stopped, assert the reset while an access waits for the core: a write
        // behind one that timed out, a write waiting for its acknowledge, or a CORE_STATUS read
        if (stop) begin
          u_apb.lock();
          if (access == ACCESS_BEHIND) begin
            u_apb.write(12'(params[P_CORE_ADDR]), params[P_CORE_VALUE], 1'b1);
          end
          fork
            if (access == ACCESS_STATUS) begin
              u_apb.read(12'(params[P_CORE_STATUS]), value, slverr);
              if (!slverr) begin
                fail("CORE_STATUS read cut by the core reset ended without PSLVERR");
              end
            end else begin
              u_apb.write(12'(params[P_CORE_ADDR]), params[P_CORE_VALUE], 1'b1);
            end
            begin
              repeat (20) @(posedge apb_clk);
              #1.0;
              core_rst_n = 1'b0;
            end
          join
          u_apb.unlock();
        end else begin
          core_rst_n = 1'b0;
        end
        end_stream(live);

        // Check that core registers refuse access during the reset and that no write is left outstanding
        repeat (12) @(posedge apb_clk);
        u_apb.lock();
        u_apb.write(12'(params[P_CORE_ADDR]), params[P_CORE_VALUE], 1'b1);
        u_apb.read(12'(params[P_CORE_STATUS]), value, slverr);
        if (!slverr) begin
          fail("CORE_STATUS read in the core reset ended without PSLVERR");
        end
        u_apb.read(12'(params[P_ERROR_ADDR]), value, slverr);
        if (slverr || (value & params[P_ERROR_MASK]) !== params[P_CORE_RESET]) begin
          fail($sformatf("ERROR reads 0x%08h PSLVERR=%0d in the core reset", value, slverr));
        end
        u_apb.unlock();
        #(real'($urandom_range(0, 30000)) / 1000.0);
        core_rst_n = 1'b1;
        fork
          first_access(1'b1);
          first_beat();
        join
        if (stop) begin
          start_pll();
        end
        u_source.abort = 1;

        // Check that the core came back on ref_clk
        repeat (40) @(posedge ref_clk);
        if (last_period < ref_period - 0.5 || last_period > ref_period + 0.5) begin
          fail($sformatf("core period after core_rst_n is %0.3f ns, not that of ref_clk", last_period));
        end
      end
      EVENT_SMP: begin
        $display("smp_aresetn alone, %0d beats pending%s", pending, live ? ", stream live" : "");
        u_sink.forget(SINK_NONE);
        @(negedge smp_clk);
        smp_aresetn = 1'b0;
        end_stream(live);
        #(4.0 * smp_period + real'($urandom_range(0, 30000)) / 1000.0);
        @(negedge smp_clk);
        smp_aresetn = 1'b1;
        fork
          first_access(1'b0);
          first_beat();
        join
        if (stop) begin
          start_pll();
        end
        u_source.abort = 1;
      end
      default: begin
        fail($sformatf("unknown reset event %0d", kind));
      end
    endcase

    // Check that an APB reset alone leaves the core clock as it was
    if (kind == EVENT_APB) begin
      repeat (200) @(posedge llr_clk);
      period_after = last_period;
      if (period_after < period_before - 0.1 || period_after > period_before + 0.1) begin
        fail($sformatf("core period moved from %0.3f ns to %0.3f ns across apb_presetn", period_before, period_after));
      end
    end
  endtask

  // Check that the scripted stall still holds llr_tready low when a given sample beat transfers
  task automatic check_stall_cover(input longint beat);
    wait (u_source.beat > beat || u_source.done);
    if (u_source.beat <= beat) begin
      fail($sformatf("stream ended before beat %0d", beat));
    end else if (!u_sink.hold) begin
      fail($sformatf("beat %0d transferred at core cycle %0d with llr_tready not held", beat, core_cycles));
    end else begin
      $display("beat %0d transferred at core cycle %0d, llr_tready held since core cycle %0d", beat, core_cycles,
               u_sink.hold_first_cycle);
    end
  endtask

  // Load a segment, program the block, play the stream and check every LLR and report
  task automatic run_segment(input int index);
    string  prefix;
    int     antennas;
    real    drain_ns;
    real    waited;
    longint beats;
    longint latency;
    int     limit;
    int     mid_first;

    prefix = $sformatf("tests/cases/%s/seg%0d", test, index);
    require({prefix, "_params.hex"});
    require({prefix, "_apb.hex"});
    require({prefix, "_reports.hex"});

    // Clear the parameters first, because older cases end before S_SENT_BITS
    for (int i = 0; i < 32; i++) begin
      segment[i] = '0;
    end
    $readmemh({prefix, "_params.hex"}, segment);
    $readmemh({prefix, "_apb.hex"}, ops);
    $readmemh({prefix, "_reports.hex"}, report_file);
    antennas = segment[S_FOUR_ANT] != 0 ? 4 : 2;
    beats = longint'(segment[S_BEATS]);
    $display("segment %0d: %0d antennas on %s, %0d beats, %0d LLR beats, %0d reports", index, antennas,
             segment[S_CLK_SEL] != 0 ? "pll_clk" : "ref_clk", beats, segment[S_LLR_BEATS], segment[S_REPORTS]);

    reports.delete();
    for (int i = 0; i < int'(segment[S_REPORTS]); i++) begin
      reports.push_back(report_file[i]);
    end
    u_sink.load(prefix, int'(segment[S_LLR_BEATS]));
    u_sink.load_bits(prefix, int'(segment[S_SENT_BITS]), int'(segment[S_LLR_BEATS]));
    u_sink.random_ready = segment[S_RANDOM_READY] != 0;
    if (segment[S_IGNORE] != 0) begin
      u_sink.mode = SINK_IGNORE;
    end
    u_source.load(prefix, int'(segment[S_ENTRIES]), antennas, int'(segment[S_GAP]), beats,
                  segment[S_MARK_BEAT] == NONE ? -1 : longint'(segment[S_MARK_BEAT]),
                  segment[S_EVENT_BEAT] == NONE ? -1 : longint'(segment[S_EVENT_BEAT]));
    u_source.live_event = segment[S_EVENT_LIVE] == 1;
    u_source.load_tags(prefix, int'(segment[S_TAGS]));
    reports_on = 1;

    run_ops(0, int'(segment[S_OPS]));
    $display("segment %0d programmed at %0t", index, $realtime);

    // Hold llr_tready low at a chosen beat, when the segment asks for it
    u_source.hold_limit = u_source.STALL_CYCLES;
    if (segment[S_STALL_NS] != 0) begin
      u_source.hold_limit += int'(real'(segment[S_STALL_NS]) / smp_period);
      fork
        u_sink.scripted_stall(int'(segment[S_STALL_USER]), longint'(segment[S_STALL_BEAT]),
                              real'(segment[S_STALL_NS]));
      join_none
    end

    // Play the stream, with a reset event or settings written at their beats
    mid_first = int'(segment[S_OPS]) + int'(segment[S_FINAL_OPS]);
    fork
      u_source.play();
      if (segment[S_EVENT_BEAT] != NONE) begin
        wait (u_source.paused || u_source.event_reached || u_source.done);
        if (u_source.paused || u_source.event_reached) begin
          reset_event(int'(segment[S_EVENT_KIND]), int'(segment[S_EVENT_PENDING]), int'(segment[S_EVENT_STOP]),
                      u_source.live_event);
        end
      end
      if (segment[S_STALL_COVER] != 0) begin
        check_stall_cover(longint'(segment[S_STALL_COVER]));
      end
      if (segment[S_MID_OPS] != 0) begin
        wait (u_source.beat >= longint'(segment[S_MID_BEAT]) || u_source.done);
        if (u_source.done) begin
          fail("stream ended before the settings written during it");
        end else begin
          $display("writing %0d settings at beat %0d, %0t", segment[S_MID_OPS], u_source.beat, $realtime);
          run_ops(mid_first, int'(segment[S_MID_OPS]));
        end
      end
    join
    $display("stream done: %0d beats accepted between core cycles %0d and %0d, longest wait %0d sample cycles",
             u_source.accepted, u_source.first_cycle, u_source.last_cycle, u_source.longest_wait);

    // Wait for the last LLR and report
    drain_ns = real'(segment[S_DRAIN_US]) * 1000.0;
    waited = 0.0;
    while ((u_sink.missing() != 0 || reports.size() != 0) && waited < drain_ns) begin
      #1000.0;
      waited += 1000.0;
    end
    #2000.0;
    u_sink.report_missing();
    u_sink.report_signs();
    if (segment[S_STALL_NS] != 0 && !u_sink.hold_done) begin
      fail($sformatf("llr_tready was never held: %0d beats of user %0d, stall after %0d",
                     u_sink.per_user[segment[S_STALL_USER]], segment[S_STALL_USER], segment[S_STALL_BEAT]));
      u_sink.hold_armed = 0;
    end
    if (reports.size() != 0) begin
      fail($sformatf("%0d reports missing", reports.size()));
    end
    reports_on = 0;

    // Check the status that the segment leaves behind
    run_ops(int'(segment[S_OPS]), int'(segment[S_FINAL_OPS]));
    $display("segment %0d done: %0d LLR beats received, %0d stall cycles", index, u_sink.received,
             u_sink.stall_cycles);

    // Count core cycles from the marked sample beat to the last LLR beat
    if (segment[S_MARK_BEAT] != NONE) begin
      latency = u_sink.last_cycle - u_source.mark_cycle;
      limit = segment[S_CLK_SEL] != 0 ? 3072 : 1536;
      if (u_source.mark_cycle < 0 || u_sink.last_cycle < 0) begin
        fail("latency not measured");
      end
      $display("FIGURE %s_cycles %0d", test, latency);
      if (latency > limit) begin
        fail($sformatf("latency of %0d core cycles is over the limit of %0d", latency, limit));
      end
    end
  endtask

  // Switch the core clock both ways at random times and restart the PLL at random phases
  task automatic switch_clocks(input int count);
    for (int k = 0; k < count; k++) begin
      #(real'($urandom_range(0, 3000)));
      ops[0] = {32'(OP_WRITE), params[P_CTRL_ADDR], params[P_CTRL_PLL], 32'h0};
      ops[1] = {32'(OP_POLL), params[P_STATUS_ADDR], params[P_CLOCK_PLL], params[P_CLOCK_MASK]};
      run_ops(0, 2);
      #(real'($urandom_range(0, 2000)));
      ops[0] = {32'(OP_WRITE), params[P_CTRL_ADDR], params[P_CTRL_REF], 32'h0};
      ops[1] = {32'(OP_POLL), params[P_STATUS_ADDR], params[P_CLOCK_REF], params[P_CLOCK_MASK]};
      run_ops(0, 2);
      #(real'($urandom_range(0, 500)));
      stop_pll();
      #(real'($urandom_range(0, 2000)));
      start_pll();
      $display("switch %0d done at %0t, shortest phase so far %0.3f ns", k, $realtime, min_phase);
    end
  endtask

  // Watchdog
  initial begin
    wait (watchdog_us != 0);
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
    $finish;
  end

  // Read a case's parameters
  task automatic load_case(input string name);
    for (int i = 0; i < 64; i++) begin
      params[i] = '0;
    end
    require($sformatf("tests/cases/%s/params.hex", name));
    $readmemh($sformatf("tests/cases/%s/params.hex", name), params);
    if (params[P_SEGMENTS] === 32'hx || params[P_SEGMENTS] == 0) begin
      $display("BENCH FAIL: no case data for %s", name);
      $finish;
    end
  endtask

  // Split a list of cases, which run one after another, and add up their watchdogs
  task automatic load_cases();
    int start;

    start = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        cases.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (cases[c]) begin
      load_case(cases[c]);
      watchdog_us += longint'(params[P_WATCHDOG_US]);
    end
  endtask

  // Release the resets once the case is loaded, the APB and sample resets at a falling edge of their own
  // clocks. This runs as a process of its own because Verilator, when it builds the bench with coverage,
  // splits the long main sequence into parts and can put a fork's sync variable in another part than the fork.
  bit resets_released = 0;

  initial begin
    wait (case_loaded);
    #1000.0;
    fork
      @(negedge apb_clk) apb_presetn = 1'b1;
      @(negedge smp_clk) smp_aresetn = 1'b1;
    join
    #(real'($urandom_range(0, 30000)) / 1000.0);
    core_rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    phase_on = 1;
    resets_released = 1;
  end

  // Play every segment of one case
  task automatic run_case(input string name);
    real beat_cycles;

    test = name;
    load_case(name);
    irq_forbidden = params[P_NO_IRQ] != 0;
    $display("case %s, %0d segments", name, params[P_SEGMENTS]);
    for (int s = 0; s < int'(params[P_SEGMENTS]); s++) begin
      run_segment(s);
      if (s == 0 && test == "clock_switch") begin
        switch_clocks(int'(params[P_SWITCHES]));
      end
      if (s == 0 && test == "workload") begin
        beat_cycles = real'(u_source.last_cycle - u_source.first_cycle) / real'(u_source.accepted - 1);
        $display("FIGURE beat_cycles %0.2f", beat_cycles);
        if (beat_cycles > 10.0) begin
          fail($sformatf("%0.2f core cycles per beat is over the limit of 10", beat_cycles));
        end
        $display("FIGURE cycles %0d", u_sink.last_cycle - u_source.first_cycle);
      end
    end
    if (test == "clock_switch") begin
      $display("FIGURE min_clock_phase_ns %0.3f", min_phase);
    end
    irq_forbidden = 0;
  endtask

  // Main sequence
  initial begin
    real    period;
    int     seed;
    int     total;

    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      pll_period = period;
    end
    $display("test %s, pll_clk period %0.4f ns", run_name, pll_period);

    load_cases();

    // Take the seed and the PLL state from the first case
    load_case(cases[0]);
    seed = int'(params[P_SEED]);
    void'($urandom(seed));
    pll_run = params[P_PLL_OFF] == 0;
    irq_forbidden = params[P_NO_IRQ] != 0;
    case_loaded = 1;
    wait (resets_released);

    foreach (cases[c]) begin
      run_case(cases[c]);
    end

    // Verdict
    if (min_phase < 6.5) begin
      fail($sformatf("shortest core clock phase %0.3f ns, ending at %0t, is under 6.5 ns", min_phase, min_phase_at));
    end
    total = errors + u_apb.errors + u_sink.errors + u_source.errors;
    $display("%0d APB accesses, %0d core cycles, shortest core clock phase %0.3f ns", u_apb.accesses, core_cycles,
             min_phase);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  end

endmodule
