// Clock OR

module ulrx_clkor (
  input  logic clk0_n,
  input  logic clk1_n,
  output logic clk_out
);

  // Join the two inverted gated clocks in one NAND. At most one gate is open, and a closed gate holds its
  // output high.
  sky130_fd_sc_hd__nand2_4 u_nand (
    .A (clk0_n),
    .B (clk1_n),
    .Y (clk_out)
  );

endmodule
