module lcp_clock_or (
  input  logic a,
  input  logic b,
  output logic y
);

  logic y_n;

  // A separate NOR2 and inverter take the place of an OR2 cell, which repair had resized and
  // which delayed the falling edge 4.2 ps more than the rising one at SS (run 023).
  NOR2x2_ASAP7_75t_L u_nor (
    .A(a),
    .B(b),
    .Y(y_n)
  );

  INVx6_ASAP7_75t_L u_cell (
    .A(y_n),
    .Y(y)
  );

endmodule
