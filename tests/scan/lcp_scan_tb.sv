module lcp_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic clk_rst_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [319:0] dfi0_rddata;
  logic dfi0_rddata_valid;
  logic [319:0] dfi0_wrdata;
  logic dfi0_wrdata_en;
  logic [319:0] dfi1_rddata;
  logic dfi1_rddata_valid;
  logic [319:0] dfi1_wrdata;
  logic dfi1_wrdata_en;
  logic sch_req_valid;
  logic sch_req_ready;
  logic sch_req_write;
  logic sch_req_mirror;
  logic sch_req_chan;
  logic [6:0] sch_req_tag;
  logic [7:0] sch_req_region;
  logic sch_rate_sel;
  logic sch_rate_ack;
  logic host_rd_valid;
  logic host_rd_ready;
  logic [511:0] host_rd_data;
  logic [6:0] host_rd_tag;
  logic [1:0] host_rd_status;
  logic host_wr_valid;
  logic host_wr_ready;
  logic [511:0] host_wr_data;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;
  logic axi_arvalid;
  logic axi_rready;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;
  logic [11:0] axi_awaddr;
  logic [11:0] axi_araddr;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic [31:0] axi_rdata;
  logic [1:0] axi_bresp;
  logic [1:0] axi_rresp;
  logic axi_phase;

  lcp dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int span;
  int shifts;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int passed;
  int failed;

  // pattern for chain c at shift n: walking one, alternating, walking zero, then pseudo-random
  // bits, each section longer than the longest chain; the walking bits and the phase differ
  // between chains so that swapped or shorted chains are seen
  bit random_bits [CHAINS][];

  function automatic bit pattern(int chain, int shift);
    int section;
    int offset;
    section = shift / span;
    offset = shift % span;
    case (section)
      0: return offset == 1 + chain;
      1: return (offset + chain) % 2;
      2: return offset != 1 + chain;
      default: return random_bits[chain][offset];
    endcase
  endfunction

  // the functional clocks stay low: in scan mode every tree runs from scan_clk
  initial begin
    clk_a = 1'b0;
    clk_b = 1'b0;
    scan_clk = 1'b0;
  end

  always #5 scan_clk = ~scan_clk;

  initial begin
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    dfi0_rddata = '0;
    dfi0_rddata_valid = 1'b0;
    dfi1_rddata = '0;
    dfi1_rddata_valid = 1'b0;
    sch_req_valid = 1'b0;
    sch_req_write = 1'b0;
    sch_req_mirror = 1'b0;
    sch_req_chan = 1'b0;
    sch_req_tag = '0;
    sch_req_region = '0;
    sch_rate_sel = 1'b0;
    host_rd_ready = 1'b0;
    host_wr_valid = 1'b0;
    host_wr_data = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;

    // chain lengths and inversions from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no length for chain %0d", chain);
        $display("0 passed, 1 failed");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $error("no inversion for chain %0d", chain);
        $display("0 passed, 1 failed");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    span = longest + CHAINS + 8;
    shifts = 4 * span + longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_bits[chain] = new[span];
      for (int offset = 0; offset < span; offset++) begin
        random_bits[chain][offset] = $urandom_range(1);
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // shift: sample and drive at the falling edge, so the bit driven at shift n appears at
    // scan_out at shift n + length, after that many rising edges
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = shift - length[chain];
        if (source >= 0 && source < 4 * span) begin
          if (scan_out[chain] !== (pattern(chain, source) ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift < 4 * span ? pattern(chain, shift) : 1'b0;
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && length[chain] > 0) begin
        $display("pass shift chain %0d: %0d bits through %0d flip-flops", chain, 4 * span, length[chain]);
        passed++;
      end else begin
        $display("fail shift chain %0d: %0d of %0d bits wrong, first at shift %0d", chain,
                 mismatches[chain], 4 * span, first_mismatch[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
