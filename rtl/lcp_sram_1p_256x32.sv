module lcp_sram_1p_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  // the gate is the port's only enable, and the macro's own enable pin is tied high
  lcp_icg u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (1'b1),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
