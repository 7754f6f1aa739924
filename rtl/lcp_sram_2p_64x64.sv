module lcp_sram_2p_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Each port's clock runs only in the cycles that use it, because the macro's views charge
  // every edge of either clock whether or not the port is enabled. The gates are the ports'
  // only enables, and the macro's own enable pins are tied high.
  lcp_icg u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  lcp_icg u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (1'b1),
    .wen_in    (1'b1),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
