(* blackbox *) module ICGx2_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE); endmodule
(* blackbox *) module fakeregfile_64x64(input rclk, input wclk, input ren_in, input wen_in, input [5:0] raddr_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out); endmodule
(* blackbox *) module fakeregfile_128x64(input rclk, input wclk, input ren_in, input wen_in, input [6:0] raddr_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out); endmodule
(* blackbox *) module fakeram7_256x32(input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output [31:0] rd_out); endmodule
