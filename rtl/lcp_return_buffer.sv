module lcp_return_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic [319:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  input  logic         read_reserve,
  input  logic         read_enable,
  output logic         buffered,
  output logic [319:0] read_data
);

  logic [319:0] input_data;
  logic         input_valid;
  logic [6:0]   expected;
  logic         write_enable;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   occupancy;
  logic [6:0]   occupancy_next;

  // dfi input registers
  always_ff @(posedge clk) begin
    input_data <= dfi_rddata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dfi_rddata_valid;
    end
  end

  // half-bursts still to come from the phy
  assign write_enable = input_valid && (expected != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 7'd0;
    end else begin
      expected <= expected + {5'd0, read_reserve, 1'b0} - {6'd0, write_enable};
    end
  end

  // buffer pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 6'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_comb begin
    occupancy_next = occupancy;
    if (write_enable) begin
      occupancy_next = occupancy_next + 7'd1;
    end
    if (read_enable) begin
      occupancy_next = occupancy_next - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 7'd0;
      buffered <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      buffered <= occupancy_next != 7'd0;
    end
  end

  // five macros side by side, 64 bits each
  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    lcp_sram_2p_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer),
      .read_data     (read_data[64*bank +: 64]),
      .write_enable  (write_enable),
      .write_address (write_pointer),
      .write_data    (input_data[64*bank +: 64])
    );
  end

endmodule
