// Clocks and resets

module ulrx_clkrst
  import ulrx_pkg::*;
(
  input  logic       pll_clk,
  input  logic       ref_clk,
  input  logic       smp_clk,
  input  logic       apb_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       smp_aresetn,
  input  logic       apb_presetn,
  input  logic       clk_sel,
  output logic       clk,
  output logic       rst_n,
  output logic       smp_clk_out,
  output logic       smp_rst_n,
  output logic       apb_clk_out,
  output logic       apb_rst_n,
  output logic [1:0] clk_status
);

  localparam int PLL_CLEAR_DELAY = 8;

  logic ref_reset_n;
  logic pll_reset_n;
  logic [PLL_CLEAR_DELAY-1:0] reset_age;
  logic pll_clear_n;
  logic ref_on_early;
  logic pll_on_early;
  logic ref_on;
  logic pll_on;
  logic ref_gate_on;
  logic pll_gate_on;
  logic ref_busy;
  logic pll_busy;
  logic ref_gclk_n;
  logic pll_gclk_n;
  logic source_clk;
  logic core_reset_sync_n;
  logic smp_reset_sync_n;
  logic apb_reset_sync_n;

  // Core reset seen by the ref_clk half
  ulrx_sync u_ref_reset_sync (
    .clk   (ref_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (ref_reset_n)
  );

  // Clear the PLL half asynchronously once the core reset has been held for PLL_CLEAR_DELAY ref_clk
  // cycles. A running PLL half has cleared synchronously long before, so this only matters when pll_clk
  // is stopped, and a short reset pulse never reaches the asynchronous clear.
  always_ff @(posedge ref_clk) begin
    reset_age   <= {reset_age[PLL_CLEAR_DELAY-2:0], ~ref_reset_n};
    pll_clear_n <= ~&reset_age;
  end

  // Core reset seen by the pll_clk half
  ulrx_sync u_pll_reset_sync (
    .clk   (pll_clk),
    .rst_n (pll_clear_n),
    .d     (core_rst_n),
    .q     (pll_reset_n)
  );

  // Gate enables, cross-coupled so one gate closes before the other opens. The raw core_rst_n also
  // enters each enable synchronizer, because clk_sel returns to ref_clk as soon as the reset asserts
  // and the ref_clk gate would otherwise open for two cycles before ref_reset_n arrives.
  //
  // Each enable takes one more flop after its synchronizer, and the other half waits until both are
  // low. A short core reset pulse can leave a 1 in the synchronizer behind a 0 on the enable, and the
  // other gate must not open in that one-cycle gap.
  ulrx_sync u_ref_enable_sync (
    .clk   (ref_clk),
    .rst_n (1'b1),
    .d     (core_rst_n & ref_reset_n & ~clk_sel & ~pll_busy),
    .q     (ref_on_early)
  );

  always_ff @(posedge ref_clk) begin
    ref_on <= ref_on_early;
  end

  ulrx_sync u_pll_enable_sync (
    .clk   (pll_clk),
    .rst_n (pll_clear_n),
    .d     (core_rst_n & pll_reset_n & clk_sel & ~ref_busy),
    .q     (pll_on_early)
  );

  always_ff @(posedge pll_clk or negedge pll_clear_n) begin
    if (!pll_clear_n) begin
      pll_on <= 1'b0;
    end else begin
      pll_on <= pll_on_early;
    end
  end

  assign ref_busy = ref_on_early | ref_on;
  assign pll_busy = pll_on_early | pll_on;

  assign clk_status = {pll_on, ref_on};

  // Retime each enable to its source's falling edge, so that it changes only while the source is low and a NAND
  // gates the source without a latch. The PLL half's flop clears with pll_on, since a stopped pll_clk never
  // brings the cleared enable through.
  always_ff @(negedge ref_clk) begin
    ref_gate_on <= ref_on;
  end

  always_ff @(negedge pll_clk or negedge pll_clear_n) begin
    if (!pll_clear_n) begin
      pll_gate_on <= 1'b0;
    end else begin
      pll_gate_on <= pll_on;
    end
  end

  // Gated sources
  ulrx_clkgate u_ref_gate (
    .clk    (ref_clk),
    .enable (ref_gate_on),
    .gclk_n (ref_gclk_n)
  );

  ulrx_clkgate u_pll_gate (
    .clk    (pll_clk),
    .enable (pll_gate_on),
    .gclk_n (pll_gclk_n)
  );

  ulrx_clkor u_core_or (
    .clk0_n  (ref_gclk_n),
    .clk1_n  (pll_gclk_n),
    .clk_out (source_clk)
  );

  // Scan multiplexers
  ulrx_clkmux u_core_scan_mux (
    .clk0    (source_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk)
  );

  ulrx_clkmux u_smp_scan_mux (
    .clk0    (smp_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (smp_clk_out)
  );

  ulrx_clkmux u_apb_scan_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (apb_clk_out)
  );

  // Reset synchronizers
  ulrx_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_sync_n)
  );

  ulrx_sync u_smp_reset_sync (
    .clk   (smp_clk_out),
    .rst_n (smp_aresetn),
    .d     (1'b1),
    .q     (smp_reset_sync_n)
  );

  ulrx_sync u_apb_reset_sync (
    .clk   (apb_clk_out),
    .rst_n (apb_presetn),
    .d     (1'b1),
    .q     (apb_reset_sync_n)
  );

  // Bypass the synchronizers in scan
  assign rst_n     = scan_mode ? core_rst_n : core_reset_sync_n;
  assign smp_rst_n = scan_mode ? smp_aresetn : smp_reset_sync_n;
  assign apb_rst_n = scan_mode ? apb_presetn : apb_reset_sync_n;

endmodule
