module lcp_tb;

  import lcp_tb_code::*;
  import lcp_tb_log::*;
  import lcp_tb_phy::*;
  import lcp_tb_axi::*;
  import lcp_tb_board::*;
  import lcp_tb_tests::*;

  // run options
  string  test_name;
  int     seed;
  real    period_a_ns;
  real    period_b_ns;

  // pins
  logic         clk_a;
  logic         clk_b;
  logic         scan_clk;
  logic         clk_rst_n;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [319:0] dfi0_rddata;
  logic         dfi0_rddata_valid;
  logic [319:0] dfi0_wrdata;
  logic         dfi0_wrdata_en;
  logic [319:0] dfi1_rddata;
  logic         dfi1_rddata_valid;
  logic [319:0] dfi1_wrdata;
  logic         dfi1_wrdata_en;
  logic         sch_req_valid;
  logic         sch_req_ready;
  logic         sch_req_write;
  logic         sch_req_mirror;
  logic         sch_req_chan;
  logic [6:0]   sch_req_tag;
  logic [7:0]   sch_req_region;
  logic         sch_rate_sel;
  logic         sch_rate_ack;
  logic         host_rd_valid;
  logic         host_rd_ready;
  logic [511:0] host_rd_data;
  logic [6:0]   host_rd_tag;
  logic [1:0]   host_rd_status;
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [511:0] host_wr_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;

  lcp dut (
    .clk_a             (clk_a),
    .clk_b             (clk_b),
    .scan_clk          (scan_clk),
    .clk_rst_n         (clk_rst_n),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dfi0_rddata       (dfi0_rddata),
    .dfi0_rddata_valid (dfi0_rddata_valid),
    .dfi0_wrdata       (dfi0_wrdata),
    .dfi0_wrdata_en    (dfi0_wrdata_en),
    .dfi1_rddata       (dfi1_rddata),
    .dfi1_rddata_valid (dfi1_rddata_valid),
    .dfi1_wrdata       (dfi1_wrdata),
    .dfi1_wrdata_en    (dfi1_wrdata_en),
    .sch_req_valid     (sch_req_valid),
    .sch_req_ready     (sch_req_ready),
    .sch_req_write     (sch_req_write),
    .sch_req_mirror    (sch_req_mirror),
    .sch_req_chan      (sch_req_chan),
    .sch_req_tag       (sch_req_tag),
    .sch_req_region    (sch_req_region),
    .sch_rate_sel      (sch_rate_sel),
    .sch_rate_ack      (sch_rate_ack),
    .host_rd_valid     (host_rd_valid),
    .host_rd_ready     (host_rd_ready),
    .host_rd_data      (host_rd_data),
    .host_rd_tag       (host_rd_tag),
    .host_rd_status    (host_rd_status),
    .host_wr_valid     (host_wr_valid),
    .host_wr_ready     (host_wr_ready),
    .host_wr_data      (host_wr_data),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_phase         (axi_phase)
  );

  lcp_board   board;
  axi_master  axi;
  lcp_tests   tests;

  // clocks
  realtime a_rise;
  realtime b_rise;
  realtime b_phase;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_a_ns))
      period_a_ns = 1.0;
    if (!$value$plusargs("period_b_ns=%f", period_b_ns))
      period_b_ns = 1.25;
    void'($urandom(seed));
    b_phase = $urandom_range(0, 1249) * 1ps;
  end

  initial begin
    clk_a = 0;
    #(1ps);
    forever begin
      #(period_a_ns * 0.5ns);
      a_rise = $realtime;
      clk_a = 1;
      #(period_a_ns * 0.5ns);
      clk_a = 0;
    end
  end

  initial begin
    clk_b = 0;
    #(2ps);
    #(b_phase);
    forever begin
      #(period_b_ns * 0.5ns);
      b_rise = $realtime;
      clk_b = 1;
      #(period_b_ns * 0.5ns);
      clk_b = 0;
    end
  end

  initial begin
    scan_clk = 0;
    forever #(5ns) scan_clk = ~scan_clk;
  end

  // core cycle loop, sampling at the edge and driving 100 ps later
  bit      core_on_b = 0;
  int      now = 0;
  bit      cfg_edge = 0;
  event    cycle_done;
  bit      settled = 0;
  int      core_edges_since_release = 0;
  int      power_edges_since_release = 0;
  int      cfg_edges_since_release = 0;
  bit      rate_switching = 0;
  bit      bvalid_seen = 0;
  bit      rvalid_seen = 0;

  task automatic wait_core_edge();
    if (core_on_b)
      @(posedge clk_b);
    else
      @(posedge clk_a);
  endtask

  function automatic real core_period_ns();
    return core_on_b ? period_b_ns : period_a_ns;
  endfunction

  function automatic bit core_pins_high();
    return clk_rst_n === 1'b1 && core_rst_n === 1'b1;
  endfunction

  function automatic bit cfg_pins_high();
    return clk_rst_n === 1'b1 && cfg_rst_n === 1'b1;
  endfunction

  function automatic void check_core_ports_closed(string when);
    if (sch_req_ready !== 1'b0 || host_wr_ready !== 1'b0 || host_rd_valid !== 1'b0 || dfi0_wrdata_en !== 1'b0 ||
        dfi1_wrdata_en !== 1'b0)
      fail("core port in reset", $sformatf("%s: sch_req_ready %b host_wr_ready %b host_rd_valid %b wrdata_en %b %b",
                                           when, sch_req_ready, host_wr_ready, host_rd_valid, dfi0_wrdata_en,
                                           dfi1_wrdata_en));
  endfunction

  function automatic void check_cfg_ports_closed(string when);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
        axi_rvalid !== 1'b0)
      fail("axi port in reset", $sformatf("%s: awready %b wready %b arready %b bvalid %b rvalid %b", when,
                                          axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  endfunction

  function automatic void core_edge();
    bit core_closed;
    bit walk_closed;

    // reset windows, counted in edges of each domain since its pins rose
    if (core_pins_high())
      core_edges_since_release++;
    else
      core_edges_since_release = 0;
    if (clk_rst_n === 1'b1)
      power_edges_since_release++;
    else
      power_edges_since_release = 0;
    cfg_edge = axi_phase === 1'b1;
    if (!cfg_pins_high())
      cfg_edges_since_release = 0;
    else if (cfg_edge)
      cfg_edges_since_release++;

    // two-flop synchronizers hold the ports closed for two edges after release
    core_closed = core_edges_since_release <= 2;
    walk_closed = power_edges_since_release <= 258;
    if (core_closed)
      check_core_ports_closed("core reset");
    if (walk_closed && sch_req_ready !== 1'b0)
      fail("request port in walk", $sformatf("sch_req_ready high %0d edges after clk_rst_n rose",
                                             power_edges_since_release));
    if (!cfg_pins_high() || (cfg_edge && cfg_edges_since_release <= 2))
      check_cfg_ports_closed("cfg reset");

    if (settled && $isunknown({sch_req_ready, sch_rate_ack, host_rd_valid, host_wr_ready, dfi0_wrdata_en,
                               dfi1_wrdata_en, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                               axi_phase}))
      fail("unknown control output", "a ready, valid, enable, ack or phase output is unknown");
    if (settled && host_rd_valid === 1'b1 && $isunknown({host_rd_tag, host_rd_status}))
      fail("unknown control output", "host_rd_tag or host_rd_status unknown with host_rd_valid");
    if (settled && !core_closed && !rate_switching && sch_rate_ack !== sch_rate_sel)
      fail("rate ack", $sformatf("sch_rate_ack %b with sch_rate_sel %b", sch_rate_ack, sch_rate_sel));

    board.edge_housekeeping(now);
    board.sch_edge(now, sch_req_valid, sch_req_ready === 1'b1, sch_req_write, sch_req_mirror, sch_req_chan,
                   sch_req_tag, sch_req_region);
    board.host_wr_edge(now, host_wr_valid, host_wr_ready, !core_closed);
    board.host_rd_edge(now, host_rd_valid, host_rd_ready, host_rd_tag, host_rd_data, host_rd_status);
    board.dfi_write_edge(now, dfi0_wrdata_en, dfi1_wrdata_en, dfi0_wrdata, dfi1_wrdata);

    // the edges that raised axi_bvalid and axi_rvalid, for the timed error log accesses
    if (axi_bvalid === 1'b1 && !bvalid_seen)
      tests.bvalid_raised = now - 1;
    bvalid_seen = axi_bvalid === 1'b1;
    if (axi_rvalid === 1'b1 && !rvalid_seen)
      tests.rvalid_raised = now - 1;
    rvalid_seen = axi_rvalid === 1'b1;
    tests.cfg_edge = cfg_edge;

    if (cfg_edge)
      axi.step(now, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp);
  endfunction

  function automatic void core_drive();
    bit   valid [2];
    half_t data [2];
    bit   request_valid;
    bit   write;
    bit   mirror;
    bit   chan;
    logic [6:0] tag;
    logic [7:0] region;
    bit   line_valid;
    line_t line;

    board.present(now + 1, request_valid, write, mirror, chan, tag, region);
    sch_req_valid = request_valid;
    sch_req_write = write;
    sch_req_mirror = mirror;
    sch_req_chan = chan;
    sch_req_tag = tag;
    sch_req_region = region;
    host_rd_ready = board.host_ready(now + 1);
    board.host_wr_drive(now + 1, line_valid, line);
    host_wr_valid = line_valid;
    host_wr_data = line;
    board.phy_drive(now + 1, valid, data);
    dfi0_rddata_valid = valid[0];
    dfi0_rddata = data[0];
    dfi1_rddata_valid = valid[1];
    dfi1_rddata = data[1];
    if (cfg_edge) begin
      axi_awvalid = axi.awvalid;
      axi_awaddr = axi.awaddr;
      axi_wvalid = axi.wvalid;
      axi_wdata = axi.wdata;
      axi_wstrb = axi.wstrb;
      axi_bready = axi.bready;
      axi_arvalid = axi.arvalid;
      axi_araddr = axi.araddr;
      axi_rready = axi.rready;
    end
  endfunction

  // sch_req_ready may follow write, mirror and chan, never valid, tag or region. The probe is
  // left out during a rate switch, when core_clk edges need not line up with the bench's.
  task automatic probe_request_ready();
    logic       ready_before;
    logic       valid_kept;
    logic [6:0] tag_kept;
    logic [7:0] region_kept;
    #(50ps);
    ready_before = sch_req_ready;
    valid_kept = sch_req_valid;
    tag_kept = sch_req_tag;
    region_kept = sch_req_region;
    sch_req_valid = ~valid_kept;
    sch_req_tag = $urandom();
    sch_req_region = $urandom();
    #(50ps);
    if (sch_req_ready !== ready_before)
      fail("request ready inputs", "sch_req_ready changed with sch_req_valid, sch_req_tag or sch_req_region");
    sch_req_valid = valid_kept;
    sch_req_tag = tag_kept;
    sch_req_region = region_kept;
  endtask

  initial begin
    now = 0;
    core_on_b = 0;
    settled = 0;
    rate_switching = 0;
    core_edges_since_release = 0;
    power_edges_since_release = 0;
    cfg_edges_since_release = 0;
    board = new();
    axi = new();
    tests = new(board, axi);
    clk_rst_n = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    sch_rate_sel = 0;
    sch_req_valid = 0;
    sch_req_write = 0;
    sch_req_mirror = 0;
    sch_req_chan = 0;
    sch_req_tag = 0;
    sch_req_region = 0;
    host_rd_ready = 0;
    host_wr_valid = 0;
    host_wr_data = '0;
    dfi0_rddata_valid = 0;
    dfi0_rddata = '0;
    dfi1_rddata_valid = 0;
    dfi1_rddata = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    forever begin
      wait_core_edge();
      now++;
      core_edge();
      #(100ps);
      core_drive();
      if (!rate_switching)
        probe_request_ready();
      settled = tests.settled;
      tests.now = now;
      tests.sch_valid = sch_req_valid === 1'b1;
      tests.host_valid = host_rd_valid === 1'b1;
      tests.arvalid_pin = axi_arvalid === 1'b1;
      tests.power_edges = power_edges_since_release;
      tests.core_period = core_period_ns();
      ->cycle_done;
      ->tests.cycle;
    end
  end

  // axi_phase changes only at edges of the clock in force, once a cycle
  realtime last_phase_change = 0;
  bit      last_phase_settled = 0;

  // changes within one time step are one change, so that a glitch of zero width is not an edge
  always @(axi_phase)
    if ($realtime != last_phase_change)
      phase_changed();

  function automatic void phase_changed();
    bit quiet;
    quiet = settled && !rate_switching && core_pins_high() && cfg_pins_high();
    if (quiet && $realtime != (core_on_b ? b_rise : a_rise))
      fail("core clock", $sformatf("axi_phase changed off the edges of clk_%s", core_on_b ? "b" : "a"));
    else if (quiet && last_phase_settled && ($realtime - last_phase_change) > core_period_ns() * 1ns + 1ps)
      fail("core clock", "axi_phase missed a core_clk cycle");
    if (settled && clk_rst_n === 1'b1 && $realtime - last_phase_change < 900ps)
      fail("core clock", $sformatf("core_clk edges %0.3f ns apart", ($realtime - last_phase_change) / 1ns));
    last_phase_change = $realtime;
    last_phase_settled = quiet;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", now);
    $display("bench: %0d reads, %0d writes, %0d lines, %0d write bursts, %0d cycles", board.reads_accepted,
             board.writes_accepted, board.lines_taken, board.write_bursts, now);
    if (lcp_log::macro_reads > 0)
      $display("bench: %0d macro reads matched their shadow words", lcp_log::macro_reads);
    if (lcp_log::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", lcp_log::failures);
    $finish;
  endtask

  task automatic stop_now(string check, string detail);
    if (check != "")
      fail(check, detail);
    board.report(sch_req_ready, host_rd_valid, host_wr_ready, axi.busy());
    finish_run();
  endtask

  // the watchdog covers every run
  initial begin
    #(400us);
    stop_now("watchdog", "the run did not end");
  end

  // resets at their pins, asserted after the bench has driven its inputs
  task automatic mid_cycle(real fraction);
    real offset;
    @(cycle_done);
    offset = core_period_ns() * fraction;
    if (offset < 0.25)
      offset = 0.25;
    #(offset * 1ns - 200ps);
  endtask

  task automatic assert_resets(bit power, bit core, bit cfg);
    if (power)
      clk_rst_n = 0;
    if (core)
      core_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    if (power || core) begin
      board.core_reset(now);
      tests.planned_tag = 0;
    end
    if (power)
      board.power_reset();
    if (power || cfg)
      axi.reset_cut();
    #(10ps);
    if (power || core)
      check_core_ports_closed("reset assertion");
    if (power || cfg)
      check_cfg_ports_closed("reset assertion");
  endtask

  task automatic pulse_reset(bit power, bit core, bit cfg, real fraction);
    mid_cycle(fraction);
    assert_resets(power, core, cfg);
    fork
      if (power) begin
        #(16 * period_a_ns * 1ns - 10ps);
        clk_rst_n = 1;
      end
      if (core) begin
        #(72 * core_period_ns() * 1ns - 10ps);
        core_rst_n = 1;
      end
      if (cfg) begin
        #(8 * core_period_ns() * 1ns - 10ps);
        cfg_rst_n = 1;
      end
    join
  endtask

  task automatic power_on();
    clk_rst_n = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #(16 * period_a_ns * 1ns + 0.6 * period_a_ns * 1ns);
    clk_rst_n = 1;
    core_rst_n = 1;
    cfg_rst_n = 1;
  endtask

  task automatic switch_rate(bit select);
    int count;
    int first_edge;
    realtime sampled;
    rate_switching = 1;
    @(cycle_done);
    sch_rate_sel = select;
    if (core_on_b)
      @(posedge clk_b);
    else
      @(posedge clk_a);
    sampled = $realtime;
    count = 0;
    first_edge = 0;
    while (sch_rate_ack !== select) begin
      if (select)
        @(posedge clk_b);
      else
        @(posedge clk_a);
      count++;
      #(1ps);
      if (first_edge == 0 && last_phase_change == (select ? b_rise : a_rise))
        first_edge = count;
      if (count > 64)
        stop_now("rate switch", "sch_rate_ack did not follow sch_rate_sel");
    end
    $display("bench: rate switch to clk_%s, first core edge in new clock cycle %0d, ack in %0d",
             select ? "b" : "a", first_edge, count);
    if (first_edge == 0 || first_edge > 8)
      fail("rate switch", $sformatf("first core_clk edge of the new clock in its cycle %0d", first_edge));
    core_on_b = select;
    repeat (4)
      @(cycle_done);
    rate_switching = 0;
  endtask

  // services for the sequences
  task automatic serve_resets();
    forever begin
      @(tests.reset_go);
      pulse_reset(tests.reset_power, tests.reset_core, tests.reset_cfg, tests.reset_fraction);
      ->tests.reset_done;
    end
  endtask

  task automatic serve_rates();
    forever begin
      @(tests.rate_go);
      switch_rate(tests.rate_select);
      ->tests.rate_done;
    end
  endtask

  task automatic serve_stop();
    @(tests.stop);
    stop_now("", "");
  endtask

  initial begin
    wait (tests != null);
    fork
      serve_resets();
      serve_rates();
      serve_stop();
    join_none
    power_on();
    tests.run(test_name);
    finish_run();
  end

endmodule
