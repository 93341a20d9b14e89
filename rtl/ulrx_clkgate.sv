// Source clock gate

module ulrx_clkgate (
  input  logic clk,
  input  logic enable,
  output logic gclk_n
);

  // Gate with one NAND; the enable comes from a flop on the falling edge of clk, so it only changes while clk
  // is low and the gated clock needs no latch
  sky130_fd_sc_hd__nand2_4 u_cell (
    .A (clk),
    .B (enable),
    .Y (gclk_n)
  );

endmodule
