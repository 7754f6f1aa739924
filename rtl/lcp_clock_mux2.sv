module lcp_clock_mux2 (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock
);

  logic select_n;
  logic clock0_n;
  logic clock1_n;

  INVx2_ASAP7_75t_L u_select_inv (
    .A(select),
    .Y(select_n)
  );

  // Two NAND stages pass each edge through one pull-up and one pull-down, where the AO22 cell
  // delayed the falling edge 4.4 ps more than the rising one at SS (run 023).
  NAND2x2_ASAP7_75t_L u_clock0 (
    .A(clock0),
    .B(select_n),
    .Y(clock0_n)
  );

  NAND2x2_ASAP7_75t_L u_clock1 (
    .A(clock1),
    .B(select),
    .Y(clock1_n)
  );

  NAND2x2_ASAP7_75t_L u_cell (
    .A(clock0_n),
    .B(clock1_n),
    .Y(clock)
  );

endmodule
