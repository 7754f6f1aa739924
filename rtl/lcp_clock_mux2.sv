module lcp_clock_mux2 (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock
);

  logic select_n;

  INVx2_ASAP7_75t_L u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1(clock0),
    .A2(select_n),
    .B1(clock1),
    .B2(select),
    .Y(clock)
  );

endmodule
