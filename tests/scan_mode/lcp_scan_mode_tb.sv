module lcp_scan_mode_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         scan_clk = 1'b0;
  logic         clk_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [319:0] dfi0_rddata = '0;
  logic         dfi0_rddata_valid = 1'b0;
  logic [319:0] dfi0_wrdata;
  logic         dfi0_wrdata_en;
  logic [319:0] dfi1_rddata = '0;
  logic         dfi1_rddata_valid = 1'b0;
  logic [319:0] dfi1_wrdata;
  logic         dfi1_wrdata_en;
  logic         sch_req_valid = 1'b0;
  logic         sch_req_ready;
  logic         sch_req_write = 1'b0;
  logic         sch_req_mirror = 1'b0;
  logic         sch_req_chan = 1'b0;
  logic [6:0]   sch_req_tag = '0;
  logic [7:0]   sch_req_region = '0;
  logic         sch_rate_sel = 1'b0;
  logic         sch_rate_ack;
  logic         host_rd_valid;
  logic         host_rd_ready = 1'b1;
  logic [511:0] host_rd_data;
  logic [6:0]   host_rd_tag;
  logic [1:0]   host_rd_status;
  logic         host_wr_valid = 1'b0;
  logic         host_wr_ready;
  logic [511:0] host_wr_data = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;

  lcp dut (.*);

  // clocks: the pll pins run, and scan_clk at 100 MHz feeds every tree
  real period_a = 1.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_a)) begin
      period_a = 1.0;
    end
  end
  always #(period_a / 2.0) clk_a = ~clk_a;
  always #0.625 clk_b = ~clk_b;
  always #5.0 scan_clk = ~scan_clk;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $error("%s", what);
  endtask

  // In scan mode with scan_en low every register takes scan_clk, so an AXI read of ID must be
  // answered through the cfg_clk gate held open by scan_mode.
  task automatic read_id();
    int waited;
    @(negedge scan_clk);
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge scan_clk);
      waited++;
    end while (!axi_arready && waited < 200);
    if (!axi_arready) begin
      fail("axi_arready stayed low for 200 scan_clk cycles in scan mode");
      return;
    end
    @(negedge scan_clk);
    axi_arvalid = 1'b0;
    waited = 0;
    while (!axi_rvalid && waited < 200) begin
      @(posedge scan_clk);
      waited++;
    end
    if (!axi_rvalid) begin
      fail("axi_rvalid stayed low for 200 scan_clk cycles in scan mode");
      return;
    end
    if (axi_rdata !== 32'h4C435001 || axi_rresp !== 2'b00) begin
      fail($sformatf("ID read 0x%08h with response %0d in scan mode", axi_rdata, axi_rresp));
    end
    @(negedge scan_clk);
    axi_rready = 1'b0;
  endtask

  initial begin
    repeat (20) @(posedge scan_clk);
    if (axi_arready !== 1'b0) begin
      fail("axi_arready is not low while the resets are asserted");
    end
    @(negedge scan_clk);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge scan_clk);
    read_id();
    read_id();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $error("watchdog: the run did not end within 20 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
