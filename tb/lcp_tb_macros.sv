module lcp_tb_macro_check #(
  parameter int ADDRESS_BITS = 6,
  parameter int WIDTH = 64
) (
  input logic                    clk,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic [WIDTH-1:0]        read_data,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [WIDTH-1:0]        write_data
);

  import lcp_tb_log::*;

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]        shadow [WORDS];
  bit                      known [WORDS];
  logic [WIDTH-1:0]        expected;
  logic [ADDRESS_BITS-1:0] address;
  bit                      due;

  initial
    foreach (known[i])
      known[i] = 0;

  // The expected word is taken before this edge's write, because a read at the edge that
  // writes the same word returns the old one.
  always @(posedge clk) begin
    due = read_enable === 1'b1 && !$isunknown(read_address) && known[read_address];
    expected = shadow[read_address];
    address = read_address;

    // a write of unknown place leaves no word known
    if (write_enable === 1'b1 && !$isunknown(write_address)) begin
      shadow[write_address] = write_data;
      known[write_address] = 1;
    end else if (write_enable !== 1'b0) begin
      foreach (known[i])
        known[i] = 0;
    end

    if (due) begin
      @(negedge clk);
      lcp_log::macro_reads++;
      if (read_data !== expected)
        fail("macro word", $sformatf("%m: word %0d read as %h, written as %h", address, read_data, expected));
    end
  end

endmodule

bind lcp_sram_2p_64x64 lcp_tb_macro_check #(.ADDRESS_BITS(6)) u_shadow (.*);

bind lcp_sram_2p_128x64 lcp_tb_macro_check #(.ADDRESS_BITS(7)) u_shadow (.*);

// every enabled edge of the region table reads, a write included
bind lcp_sram_1p_256x32 lcp_tb_macro_check #(.ADDRESS_BITS(8), .WIDTH(32)) u_shadow (
  .clk           (clk),
  .read_enable   (enable),
  .read_address  (address),
  .read_data     (read_data),
  .write_enable  (enable && write_enable),
  .write_address (address),
  .write_data    (write_data)
);

// The reorder macros' own enables are tied high, so every edge of a gated port clock is an
// access. Each instance takes the next slot of the counters at time zero.
module lcp_tb_macro_count (
  input logic rclk,
  input logic wclk
);

  import lcp_tb_log::*;

  int slot;

  initial
    slot = lcp_log::reorder_macros++;

  always @(posedge wclk)
    lcp_log::reorder_writes[slot]++;

  always @(posedge rclk)
    lcp_log::reorder_reads[slot]++;

endmodule

bind fakeregfile_128x64 lcp_tb_macro_count u_count (.*);
