// Clock and reset unit testbench

`timescale 1ns/1ps

module tb_clkrst;

  localparam real PLL_HALF = 6.5104;
  localparam real REF_HALF = 13.02085;
  localparam real SMP_HALF = 16.27605;
  localparam real APB_HALF = 10.0;
  localparam real SCAN_HALF = 20.0;
  localparam real MIN_PHASE = 6.5;

  logic pll_clk = 0;
  logic ref_clk = 0;
  logic smp_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic core_rst_n = 0;
  logic smp_aresetn = 0;
  logic apb_presetn = 0;
  logic clk_sel;
  logic clk;
  logic rst_n;
  logic smp_clk_out;
  logic smp_rst_n;
  logic apb_clk_out;
  logic apb_rst_n;
  logic [1:0] clk_status;

  bit pll_running = 0;
  bit select_pll = 0;
  int passed = 0;
  int failed = 0;
  int seed = 1;
  int switches = 200;
  int reset_cycles = 12;
  int mixed = 1000;

  ulrx_clkrst dut (.*);

  // Source clocks
  always begin
    #(REF_HALF) ref_clk = ~ref_clk;
  end

  always begin
    #(SMP_HALF) smp_clk = ~smp_clk;
  end

  always begin
    #(APB_HALF) apb_clk = ~apb_clk;
  end

  always begin
    #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  always begin
    wait (pll_running);
    #(PLL_HALF) pll_clk = pll_running ? ~pll_clk : 1'b0;
  end

  // Select flop in the core domain, reset like the register file's
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clk_sel <= 1'b0;
    else
      clk_sel <= select_pll;
  end

  // Phase monitor on the core clock
  realtime last_edge = 0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  bit monitor = 0;
  int overlaps = 0;

  always @(clk) begin
    if (monitor && last_edge > 0) begin
      if (clk === 1'b0 && ($realtime - last_edge) < min_high)
        min_high = $realtime - last_edge;
      if (clk === 1'b1 && ($realtime - last_edge) < min_low)
        min_low = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  always @(dut.pll_gclk_n or dut.ref_gclk_n) begin
    if (dut.pll_gclk_n === 1'b0 && dut.ref_gclk_n === 1'b0)
      overlaps++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic wait_status(input logic [1:0] want, input int limit, output bit ok);
    ok = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge ref_clk);
      if (clk_status === want) begin
        ok = 1;
        break;
      end
    end
  endtask

  task automatic count_edges(input realtime span, output int edges);
    realtime stop;
    edges = 0;
    stop = $realtime + span;
    while ($realtime < stop) begin
      @(posedge clk or posedge ref_clk);
      if (clk && $realtime < stop)
        edges++;
    end
  endtask

  // Switches mixed with core resets of any length and PLL stops, each at a random time. The select
  // may change again before a switch has finished, which the register file never does, so the
  // multiplexer is checked against a harsher select than it will see.
  task automatic mixed_events(input int count);
    int kind;
    bit done;

    for (int n = 0; n < count; n++) begin
      #($urandom(seed) % 200000 / 1000.0);
      kind = $urandom(seed) % 8;
      case (kind)
        0, 1: begin
          if (pll_running) begin
            select_pll = 1;
          end
        end
        2, 3: begin
          select_pll = 0;
        end
        4: begin
          // Pulse the core reset, from a fraction of a cycle to about 23 ref_clk cycles
          core_rst_n = 0;
          #($urandom(seed) % 600000 / 1000.0);
          core_rst_n = 1;
          select_pll = 0;
        end
        5: begin
          // Stop the PLL once the core runs from ref_clk
          if (clk_status === 2'b01 && clk_sel === 1'b0 && !select_pll) begin
            pll_running = 0;
          end
        end
        6: begin
          if (!pll_running) begin
            #($urandom(seed) % 13000 / 1000.0);
          end
          pll_running = 1;
        end
        default: begin
          // Stop the PLL wherever the switch stands and recover with a long core reset
          if ($urandom(seed) % 4 == 0) begin
            pll_running = 0;
            #($urandom(seed) % 100000 / 1000.0);
            core_rst_n = 0;
            #(2.0 * REF_HALF * reset_cycles + $urandom(seed) % 100000 / 1000.0);
            core_rst_n = 1;
            select_pll = 0;
            #($urandom(seed) % 100000 / 1000.0);
            pll_running = 1;
          end
        end
      endcase

      if (n % 250 == 249) begin
        $display("  %0d events, shortest high %.3f ns, low %.3f ns", n + 1, min_high, min_low);
      end
    end

    // Leave the core on ref_clk with the PLL running
    pll_running = 1;
    select_pll = 0;
    core_rst_n = 0;
    repeat (reset_cycles) @(posedge ref_clk);
    core_rst_n = 1;
    wait_status(2'b01, 40, done);
    check(done, "core returns to ref_clk after the mixed events");
  endtask

  realtime rise_time;
  realtime period;
  bit ok;
  int edges;
  int ref_cycles;
  int bad_switches;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("mixed=%d", mixed));
    $display("clkrst bench: seed %0d, %0d switches", seed, switches);

    // Power up with the PLL stopped and the shortest reset
    $display("power-up with pll_clk stopped, core reset held %0d ref_clk cycles", reset_cycles);
    repeat (reset_cycles) @(posedge ref_clk);
    core_rst_n = 1;
    ref_cycles = 0;
    while (rst_n !== 1'b1 && ref_cycles < 40) begin
      @(posedge ref_clk);
      ref_cycles++;
    end
    check(rst_n === 1'b1, $sformatf("core reset released on ref_clk with the PLL stopped (%0d ref cycles)", ref_cycles));
    check(clk_status === 2'b01, "status reads ref_clk after power-up");
    @(posedge clk);
    rise_time = $realtime;
    @(posedge clk);
    period = $realtime - rise_time;
    check(period > 26.0 && period < 26.1, $sformatf("core clock runs at the ref_clk period (%.3f ns)", period));

    // Other reset synchronizers
    $display("sample and APB reset synchronizers");
    repeat (3) @(posedge smp_clk);
    #1 smp_aresetn = 1;
    apb_presetn = 1;
    @(posedge smp_clk);
    #0.1 check(smp_rst_n === 1'b0, "smp_rst_n held one edge after release");
    @(posedge smp_clk);
    #0.1 check(smp_rst_n === 1'b1, "smp_rst_n released on the second smp_clk edge");
    repeat (2) @(posedge apb_clk);
    #0.1 check(apb_rst_n === 1'b1, "apb_rst_n released after two apb_clk edges");
    #3 smp_aresetn = 0;
    #0.1 check(smp_rst_n === 1'b0, "smp_rst_n asserts without a clock edge");
    #5 smp_aresetn = 1;

    // Random switches both ways
    $display("random clock switches");
    monitor = 1;
    bad_switches = 0;
    if ($test$plusargs("force_overlap")) begin
      $display("forcing the ref_clk gate open to check the monitor");
      force dut.ref_on = 1'b1;
      force dut.pll_on = 1'b1;
    end
    for (int n = 0; n < switches; n++) begin
      #($urandom(seed) % 13000 / 1000.0);
      pll_clk = 0;
      pll_running = 1;
      repeat (2 + $urandom(seed) % 20) @(posedge clk);
      select_pll = 1;
      wait_status(2'b10, 40, ok);
      if (!ok)
        bad_switches++;
      repeat (3 + $urandom(seed) % 30) @(posedge clk);
      select_pll = 0;
      wait_status(2'b01, 40, ok);
      if (!ok)
        bad_switches++;
      pll_running = 0;
      repeat (1 + $urandom(seed) % 4) @(posedge clk);
      if (n % 50 == 49)
        $display("  %0d switches, shortest high %.3f ns, low %.3f ns", 2 * (n + 1), min_high, min_low);
    end
    check(bad_switches == 0, $sformatf("every switch completed (%0d stuck)", bad_switches));

    // Switches, core resets and PLL stops at random times
    $display("mixed switches, core resets and PLL stops");
    mixed_events(mixed);
    check(overlaps == 0, "gated clocks never high together");

    // Core reset while the PLL drives the core
    $display("core reset on pll_clk");
    pll_running = 1;
    select_pll = 1;
    wait_status(2'b10, 40, ok);
    repeat (7) @(posedge clk);
    #($urandom(seed) % 6000 / 1000.0);
    core_rst_n = 0;
    select_pll = 0;
    repeat (4) @(posedge ref_clk);
    check(clk_status === 2'b00, $sformatf("both gates closed during core reset (status %b)", clk_status));
    count_edges(12 * 2 * REF_HALF, edges);
    check(edges == 0, $sformatf("core clock stopped while the reset is held (%0d edges)", edges));
    pll_running = 0;
    core_rst_n = 1;
    wait_status(2'b01, 40, ok);
    check(ok, "core restarts on ref_clk after reset");
    repeat (4) @(posedge clk);
    check(rst_n === 1'b1, "core reset released after the ref_clk gate opened");

    // Short reset pulse with the PLL running
    $display("short core reset pulse on pll_clk");
    pll_running = 1;
    select_pll = 1;
    wait_status(2'b10, 40, ok);
    repeat (5) @(posedge clk);
    #($urandom(seed) % 6000 / 1000.0);
    core_rst_n = 0;
    select_pll = 0;
    repeat (3) @(posedge ref_clk);
    core_rst_n = 1;
    wait_status(2'b01, 40, ok);
    check(ok, "core returns to ref_clk after a 3-cycle reset pulse");
    check(dut.pll_clear_n === 1'b1, "a short pulse never clears the PLL half asynchronously");
    repeat (4) @(posedge clk);
    check(rst_n === 1'b1, "core reset released after the short pulse");
    pll_running = 0;
    monitor = 0;

    // Scan mode
    $display("scan mode");
    scan_mode = 1;
    #1;
    check(clk === scan_clk && smp_clk_out === scan_clk && apb_clk_out === scan_clk, "scan_clk drives every domain");
    core_rst_n = 0;
    #1 check(rst_n === 1'b0, "core reset follows the pin in scan mode");
    core_rst_n = 1;
    #1 check(rst_n === 1'b1, "core reset release follows the pin in scan mode");
    scan_mode = 0;

    $display("min_clock_phase_ns %.3f", (min_high < min_low) ? min_high : min_low);
    check(min_high >= MIN_PHASE && min_low >= MIN_PHASE,
          $sformatf("no core clock phase under %.1f ns (high %.3f, low %.3f)", MIN_PHASE, min_high, min_low));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
