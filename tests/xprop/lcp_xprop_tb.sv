module lcp_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  // minimum reset lengths in clk_a cycles; cfg_rst_n needs 4 cycles of cfg_clk at half the rate
  localparam int POWER_ON_CYCLES = 16;
  localparam int CORE_CYCLES = 72;
  localparam int CFG_CYCLES = 2 * 4;

  // observation after release; the first covers the 256-cycle region table walk
  localparam int POWER_ON_WINDOW = 600;
  localparam int DOMAIN_WINDOW = 100;

  // outputs 0 to 4 belong to the core domain and 5 to 9 to the cfg domain
  localparam int OUTPUTS = 15;
  localparam int CORE_HANDSHAKES = 5;
  localparam int HANDSHAKES = 10;
  string output_name [OUTPUTS] = '{
    "sch_req_ready", "host_wr_ready", "host_rd_valid", "dfi0_wrdata_en", "dfi1_wrdata_en",
    "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid",
    "sch_rate_ack", "axi_phase", "axi_bresp while axi_bvalid", "axi_rresp while axi_rvalid",
    "host_rd_status while host_rd_valid"
  };

  function automatic logic [1:0] output_value(int index);
    case (index)
      0: return {1'b0, sch_req_ready};
      1: return {1'b0, host_wr_ready};
      2: return {1'b0, host_rd_valid};
      3: return {1'b0, dfi0_wrdata_en};
      4: return {1'b0, dfi1_wrdata_en};
      5: return {1'b0, axi_awready};
      6: return {1'b0, axi_wready};
      7: return {1'b0, axi_arready};
      8: return {1'b0, axi_bvalid};
      9: return {1'b0, axi_rvalid};
      10: return {1'b0, sch_rate_ack};
      11: return {1'b0, axi_phase};
      12: return axi_bvalid === 1'b1 ? axi_bresp : 2'b00;
      13: return axi_rvalid === 1'b1 ? axi_rresp : 2'b00;
      default: return host_rd_valid === 1'b1 ? host_rd_status : 2'b00;
    endcase
  endfunction

  int passed = 0;
  int failed = 0;
  bit observing = 1'b0;
  bit core_in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic [1:0] first_value [OUTPUTS];
  int active_count [HANDSHAKES];
  realtime first_active [HANDSHAKES];

  // clocks
  initial begin
    clk_a = 1'b0;
    forever #0.5 clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    #0.3;
    forever #0.625 clk_b = ~clk_b;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // data inputs stay unknown for the whole run
  initial begin
    dfi0_rddata = 'x;
    dfi1_rddata = 'x;
    sch_req_tag = 'x;
    sch_req_region = 'x;
    host_wr_data = 'x;
    axi_awaddr = 'x;
    axi_araddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    scan_in = 'x;
  end

  // the handshake inputs of a domain are unknown while its reset is asserted and idle from its
  // release; scan_mode, scan_en and sch_rate_sel pick the clocks, so they are idle throughout
  task automatic drive_controls(input logic core_level, input logic cfg_level, input logic ready_level);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    sch_rate_sel = 1'b0;
    dfi0_rddata_valid = core_level;
    dfi1_rddata_valid = core_level;
    sch_req_valid = core_level;
    sch_req_write = core_level;
    sch_req_mirror = core_level;
    sch_req_chan = core_level;
    host_wr_valid = core_level;
    host_rd_ready = core_level === 1'bx ? 1'bx : ready_level;
    axi_awvalid = cfg_level;
    axi_wvalid = cfg_level;
    axi_arvalid = cfg_level;
    axi_bready = cfg_level === 1'bx ? 1'bx : ready_level;
    axi_rready = cfg_level === 1'bx ? 1'bx : ready_level;
  endtask

  // checks at mid-cycle, away from every clk_a and cfg_clk edge
  always @(negedge clk_a) begin
    if (observing) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        logic [1:0] value;
        value = output_value(index);
        if ($isunknown(value)) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index] = value;
          end
          unknown_count[index]++;
        end
      end
    end
    for (int index = 0; index < HANDSHAKES; index++) begin
      bit in_reset;
      in_reset = index < CORE_HANDSHAKES ? core_in_reset : cfg_in_reset;
      if (in_reset && output_value(index) !== 2'b00) begin
        if (active_count[index] == 0) begin
          first_active[index] = $realtime;
        end
        active_count[index]++;
      end
    end
  end

  task automatic clear_records();
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end
    for (int index = 0; index < HANDSHAKES; index++) begin
      active_count[index] = 0;
    end
  endtask

  task automatic report(input string phase, input bit core, input bit cfg);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("pass %s: %s known after release", phase, output_name[index]);
        passed++;
      end else begin
        $display("fail %s: %s unknown in %0d cycles after release, first %s at %0.1f ns", phase,
                 output_name[index], unknown_count[index],
                 index < 12 ? $sformatf("%b", first_value[index][0]) : $sformatf("%b", first_value[index]),
                 first_unknown[index]);
        failed++;
      end
    end
    for (int index = 0; index < HANDSHAKES; index++) begin
      if (index < CORE_HANDSHAKES ? !core : !cfg) begin
        continue;
      end
      if (active_count[index] == 0) begin
        $display("pass %s: %s low in reset", phase, output_name[index]);
        passed++;
      end else begin
        $display("fail %s: %s not low in %0d cycles of reset, first at %0.1f ns", phase,
                 output_name[index], active_count[index], first_active[index]);
        failed++;
      end
    end
  endtask

  // one reset asserted for its minimum length, then released and watched
  task automatic reset_phase(input string phase, input bit power_on, input bit core, input bit cfg,
                             input int cycles, input int window);
    clear_records();
    clk_rst_n = !power_on;
    core_rst_n = !core;
    cfg_rst_n = !cfg;
    core_in_reset = power_on || core;
    cfg_in_reset = power_on || cfg;
    drive_controls(core_in_reset ? 1'bx : 1'b0, cfg_in_reset ? 1'bx : 1'b0, 1'b0);
    repeat (cycles) begin
      @(posedge clk_a);
    end

    @(negedge clk_a);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_in_reset = 1'b0;
    cfg_in_reset = 1'b0;
    drive_controls(1'b0, 1'b0, 1'b0);
    observing = 1'b1;
    repeat (window / 2) begin
      @(negedge clk_a);
    end

    // ready inputs high for the second half
    drive_controls(1'b0, 1'b0, 1'b1);
    repeat (window / 2) begin
      @(negedge clk_a);
    end
    observing = 1'b0;
    report(phase, core || power_on, cfg || power_on);
  endtask

  initial begin
    reset_phase("clk_rst_n", 1'b1, 1'b0, 1'b0, POWER_ON_CYCLES, POWER_ON_WINDOW);
    @(negedge clk_a);
    reset_phase("core_rst_n", 1'b0, 1'b1, 1'b0, CORE_CYCLES, DOMAIN_WINDOW);
    @(negedge clk_a);
    reset_phase("cfg_rst_n", 1'b0, 1'b0, 1'b1, CFG_CYCLES, DOMAIN_WINDOW);

    if (failed > 0) begin
      $error("control outputs unknown after reset");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
