module lcp_clock_or (
  input  logic a,
  input  logic b,
  output logic y
);

  logic y_n;

  // A separate NOR2 and inverter delay both edges alike within 1 ps at SS, where the OR2 cell,
  // resized by repair, delayed the falling edge 4.2 ps more than the rising one (run 023).
  NOR2x2_ASAP7_75t_SL u_nor (
    .A(a),
    .B(b),
    .Y(y_n)
  );

  INVx6_ASAP7_75t_SL u_cell (
    .A(y_n),
    .Y(y)
  );

endmodule
