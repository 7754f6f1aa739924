module lcp_clocks_tb #(
  parameter real PERIOD_A = 1000.0
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime PERIOD_B = 1250.0;
  localparam realtime PERIOD_SCAN = 10000.0;
  localparam realtime MIN_PHASE = 450.0;
  localparam realtime SCHEDULER_DELAY = 100.0;
  localparam real MAX_SWITCH_CYCLES = 8.0;
  localparam int CLK_RST_CYCLES = 16;
  localparam int CORE_RST_CYCLES = 72;
  localparam int CFG_RST_CYCLES = 4;
  localparam int RETURN_CYCLES = 64;
  localparam int SWITCH_TRIALS = 240;
  localparam int MIN_PHASES = 5000;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_A,
    SOURCE_B,
    SOURCE_SCAN
  } source_t;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_rst_n;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic rate_sel = 1'b0;
  logic core_clk;
  logic cfg_clk;
  logic core_rst;
  logic cfg_rst;
  logic power_on_rst;
  logic core_live;
  logic cfg_live;
  logic rate_ack;
  logic axi_phase;

  lcp_clocks dut (.*);

  // results
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int errors_at_start = 0;
  string test_name = "start";
  int switches_to_b = 0;
  int switches_to_a = 0;
  real worst_to_b = 0.0;
  real worst_to_a = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL %0.3f ps [%s] %s", $realtime, test_name, message);
    end
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    errors_at_start = errors;
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      passed++;
      $display("pass %s", test_name);
    end else begin
      failed++;
      $display("FAILED %s", test_name);
    end
  endtask

  function automatic realtime random_time(realtime limit);
    return ($urandom_range(0, 999999) / 1000000.0) * limit;
  endfunction

  // clock sources, each low phase can be stretched once to move the phase
  realtime stretch_a = 0.0;
  realtime stretch_b = 0.0;
  realtime rise_a = -1.0;
  realtime rise_b = -1.0;
  realtime rise_scan = -1.0;

  initial begin : source_a
    realtime low_a;
    #(random_time(PERIOD_A));
    forever begin
      clk_a = 1'b1;
      rise_a = $realtime;
      #(PERIOD_A / 2.0);
      clk_a = 1'b0;
      low_a = PERIOD_A / 2.0 + stretch_a;
      stretch_a = 0.0;
      #(low_a);
    end
  end

  initial begin : source_b
    realtime low_b;
    #(random_time(PERIOD_B));
    forever begin
      clk_b = 1'b1;
      rise_b = $realtime;
      #(PERIOD_B / 2.0);
      clk_b = 1'b0;
      low_b = PERIOD_B / 2.0 + stretch_b;
      stretch_b = 0.0;
      #(low_b);
    end
  end

  initial begin
    #(random_time(PERIOD_SCAN));
    forever begin
      scan_clk = 1'b1;
      rise_scan = $realtime;
      #(PERIOD_SCAN / 2.0);
      scan_clk = 1'b0;
      #(PERIOD_SCAN / 2.0);
    end
  end

  function automatic realtime half_period(source_t source);
    case (source)
      SOURCE_A: return PERIOD_A / 2.0;
      SOURCE_B: return PERIOD_B / 2.0;
      SOURCE_SCAN: return PERIOD_SCAN / 2.0;
      default: return 0.0;
    endcase
  endfunction

  function automatic realtime period_of(source_t source);
    return 2.0 * half_period(source);
  endfunction

  // phases that see clk_rst_n low or a scan_mode change are not judged
  realtime clk_rst_rise = -1.0;
  realtime scan_change = -1.0;

  always @(clk_rst_n) begin
    if (clk_rst_n === 1'b1) begin
      clk_rst_rise = $realtime;
    end
  end

  always @(scan_mode) begin
    scan_change = $realtime;
  end

  function automatic bit exempt(realtime start);
    return (clk_rst_n !== 1'b1) || (clk_rst_rise >= start) || (scan_change >= start);
  endfunction

  // core_clk phases
  source_t expected = SOURCE_NONE;
  realtime core_change = -1.0;
  realtime core_rise = -1.0;
  source_t rise_source = SOURCE_NONE;
  int phase_count = 0;
  realtime shortest_phase = 1.0e9;

  always @(core_clk) begin : phase_monitor
    realtime now;
    realtime phase;
    now = $realtime;
    phase = now - core_change;
    if (core_change >= 0.0 && !exempt(core_change)) begin
      phase_count++;
      if (phase < shortest_phase) begin
        shortest_phase = phase;
      end
      if (phase < MIN_PHASE) begin
        fail($sformatf("core_clk phase of %0.3f ps", phase));
      end
      if (core_clk === 1'b0 && rise_source != SOURCE_NONE) begin
        if (phase < half_period(rise_source) - 0.002 || phase > half_period(rise_source) + 0.002) begin
          fail($sformatf("core_clk high phase of %0.3f ps is not a whole phase of its source", phase));
        end
      end
    end
    if (core_clk !== 1'b0 && core_clk !== 1'b1 && clk_rst_n === 1'b1) begin
      fail("core_clk is unknown");
    end
    core_change = now;
  end

  // every core_clk edge comes from a source edge, the expected one when set
  always @(posedge core_clk) begin : source_monitor
    realtime now;
    bit from_a;
    bit from_b;
    bit from_scan;
    now = $realtime;
    from_a = (rise_a == now);
    from_b = (rise_b == now);
    from_scan = (rise_scan == now);
    core_rise = now;
    rise_source = SOURCE_NONE;
    if (from_a && !from_b && !from_scan) begin
      rise_source = SOURCE_A;
    end
    if (from_b && !from_a && !from_scan) begin
      rise_source = SOURCE_B;
    end
    if (from_scan && !from_a && !from_b) begin
      rise_source = SOURCE_SCAN;
    end
    if (!from_a && !from_b && !from_scan && scan_change != now) begin
      fail("core_clk rose with no source edge");
    end
    case (expected)
      SOURCE_A: if (!from_a) fail("core_clk edge not from clk_a");
      SOURCE_B: if (!from_b) fail("core_clk edge not from clk_b");
      SOURCE_SCAN: if (!from_scan) fail("core_clk edge not from scan_clk");
      default: ;
    endcase
  end

  // no source edge of the expected clock is lost
  always @(posedge clk_a) begin : missing_a
    realtime edge_time;
    edge_time = $realtime;
    #(5.0);
    if (expected == SOURCE_A && core_rise != edge_time) begin
      fail("clk_a edge missing on core_clk");
    end
  end

  always @(posedge clk_b) begin : missing_b
    realtime edge_time;
    edge_time = $realtime;
    #(5.0);
    if (expected == SOURCE_B && core_rise != edge_time) begin
      fail("clk_b edge missing on core_clk");
    end
  end

  always @(posedge scan_clk) begin : missing_scan
    realtime edge_time;
    edge_time = $realtime;
    #(5.0);
    if (expected == SOURCE_SCAN && core_rise != edge_time) begin
      fail("scan_clk edge missing on core_clk");
    end
  end

  // cfg_clk rises only with core_clk, axi_phase marks the cycle before
  bit cfg_checks = 1'b0;
  realtime cfg_rise = -1.0;
  logic last_phase = 1'bx;
  logic last_power_on = 1'bx;
  int cfg_edge_count = 0;

  always @(posedge cfg_clk) begin : cfg_rise_monitor
    realtime now;
    now = $realtime;
    if (cfg_checks) begin
      cfg_edge_count++;
      if (core_clk !== 1'b1 || !(rise_a == now || rise_b == now || rise_scan == now || scan_change == now)) begin
        fail("cfg_clk rose without core_clk");
      end
      if (cfg_rst === 1'b0 && scan_mode === 1'b0 && !exempt(cfg_rise) && now - cfg_rise < 2.0 * PERIOD_A - 0.002) begin
        fail($sformatf("cfg_clk cycle of %0.3f ps out of reset", now - cfg_rise));
      end
    end
    cfg_rise = now;
  end

  always @(negedge cfg_clk) begin : cfg_fall_monitor
    if (cfg_checks && core_clk !== 1'b0) begin
      fail("cfg_clk fell without core_clk");
    end
  end

  always @(posedge core_clk) begin : axi_phase_monitor
    realtime now;
    logic phase_before;
    logic power_on_before;
    bit cfg_rose;
    now = $realtime;
    phase_before = axi_phase;
    power_on_before = power_on_rst;
    #(1.0);
    cfg_rose = (cfg_rise == now);
    if (cfg_checks && !exempt(now - 1.0)) begin
      if (cfg_clk !== 1'b0 && cfg_clk !== 1'b1) begin
        fail("cfg_clk is unknown");
      end
      if (scan_mode === 1'b1) begin
        if (!cfg_rose) begin
          fail("cfg_clk does not follow core_clk in scan mode");
        end
      end else begin
        if (phase_before !== cfg_rose) begin
          fail($sformatf("axi_phase was %b before a core_clk edge where cfg_clk rose=%0d", phase_before, cfg_rose));
        end
        if (power_on_before === 1'b0 && last_power_on === 1'b0 && phase_before === last_phase) begin
          fail("cfg_clk is not core_clk divided by two");
        end
      end
    end
    last_phase = phase_before;
    last_power_on = power_on_before;
  end

  // synchronized resets as the registers see them
  int power_on_edges = 0;
  int core_rst_edges = 0;
  int cfg_rst_edges = 0;

  always @(posedge core_clk) begin
    if (power_on_rst === 1'b1) begin
      power_on_edges++;
    end
    if (core_rst === 1'b1) begin
      core_rst_edges++;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst === 1'b1) begin
      cfg_rst_edges++;
    end
  end

  // the minimum length of each reset pulse, at a random phase
  task automatic core_reset_pulse();
    realtime period;
    int edge_index;
    int release_edge;
    period = period_of(expected);
    #(random_time(period));
    core_rst_n = 1'b0;
    fork
      begin
        #(CORE_RST_CYCLES * period);
        core_rst_n = 1'b1;
      end
    join_none
    edge_index = 0;
    release_edge = 0;
    while (release_edge == 0 && edge_index < CORE_RST_CYCLES + 20) begin
      @(posedge core_clk);
      edge_index++;
      if (edge_index >= 3 && edge_index <= RETURN_CYCLES + 2 && core_rst !== 1'b1) begin
        fail($sformatf("core_rst low at core_clk edge %0d of the reset", edge_index));
      end
      if (core_live !== 1'b0 && (core_rst_n !== 1'b1 || core_rst !== 1'b0)) begin
        fail($sformatf("core_live high in reset at edge %0d", edge_index));
      end
      if (power_on_rst !== 1'b0) begin
        fail("power_on_rst asserted by the core reset");
      end
      if (core_rst_n === 1'b1 && core_rst === 1'b0) begin
        release_edge = edge_index;
        if (core_live !== 1'b1) begin
          fail("core_live low after the core reset");
        end
      end
    end
    if (release_edge == 0 || release_edge > CORE_RST_CYCLES + 4) begin
      fail($sformatf("core_rst released at edge %0d", release_edge));
    end
  endtask

  task automatic cfg_reset_pulse();
    realtime period;
    int high_edges;
    int edges_after;
    bit released;
    period = period_of(expected);
    #(random_time(2.0 * period));
    cfg_rst_n = 1'b0;
    fork
      begin
        #(CFG_RST_CYCLES * 2.0 * period);
        cfg_rst_n = 1'b1;
      end
    join_none
    high_edges = 0;
    edges_after = 0;
    released = 1'b0;
    while (!released && edges_after < 6) begin
      @(posedge cfg_clk);
      if (cfg_rst === 1'b1) begin
        high_edges++;
      end
      if (cfg_rst_n === 1'b1) begin
        edges_after++;
      end
      if (cfg_live !== 1'b0 && (cfg_rst_n !== 1'b1 || cfg_rst !== 1'b0)) begin
        fail("cfg_live high in reset");
      end
      if (power_on_rst !== 1'b0) begin
        fail("power_on_rst asserted by the cfg reset");
      end
      if (cfg_rst_n === 1'b1 && cfg_rst === 1'b0) begin
        released = 1'b1;
        if (cfg_live !== 1'b1) begin
          fail("cfg_live low after the cfg reset");
        end
      end
    end
    if (high_edges < 2) begin
      fail($sformatf("cfg_rst seen at %0d cfg_clk edges", high_edges));
    end
    if (!released || edges_after > 3) begin
      fail($sformatf("cfg_rst not released within 3 cfg_clk edges (%0d)", edges_after));
    end
  endtask

  task automatic clk_reset_pulse(input bit from_start);
    int power_on_before;
    int core_before;
    int cfg_before;
    int edges_after;
    power_on_before = power_on_edges;
    core_before = core_rst_edges;
    cfg_before = cfg_rst_edges;
    if (!from_start) begin
      #(random_time(PERIOD_B));
      expected = SOURCE_NONE;
      clk_rst_n = 1'b0;
      rate_sel = 1'b0;
      #(2.0 * PERIOD_A);
      expected = SOURCE_A;
      #((CLK_RST_CYCLES - 2) * PERIOD_A);
    end else begin
      #(CLK_RST_CYCLES * PERIOD_A);
    end
    if (core_live !== 1'b0 || cfg_live !== 1'b0) begin
      fail("a live signal is high in power-on reset");
    end
    clk_rst_n = 1'b1;
    expected = SOURCE_A;
    edges_after = 0;
    while (edges_after < 12) begin
      @(posedge core_clk);
      edges_after++;
      if (edges_after > 4 && (power_on_rst !== 1'b0 || core_rst !== 1'b0)) begin
        fail("power_on_rst or core_rst held after the power-on reset");
      end
    end
    if (cfg_rst !== 1'b0) begin
      fail("cfg_rst held after the power-on reset");
    end
    if (power_on_edges - power_on_before < 2 || core_rst_edges - core_before < 2 || cfg_rst_edges - cfg_before < 2) begin
      fail($sformatf("resets seen at too few edges: power_on %0d, core %0d, cfg %0d",
                     power_on_edges - power_on_before, core_rst_edges - core_before, cfg_rst_edges - cfg_before));
    end
    if (rate_ack !== 1'b0 || core_live !== 1'b1 || cfg_live !== 1'b1) begin
      fail("rate_ack, core_live or cfg_live wrong after the power-on reset");
    end
  endtask

  // a reset pulse somewhere inside a rate switch
  bit reset_busy = 1'b0;

  task automatic reset_in_switch(input int kind);
    int core_before;
    int cfg_before;
    core_before = core_rst_edges;
    cfg_before = cfg_rst_edges;
    #(random_time(6000.0));
    if (kind[0]) begin
      core_rst_n = 1'b0;
    end
    if (kind[1]) begin
      cfg_rst_n = 1'b0;
    end
    #(random_time(2.0 * PERIOD_B));
    if (kind[1]) begin
      #(CFG_RST_CYCLES * 2.0 * PERIOD_B);
      cfg_rst_n = 1'b1;
    end
    if (kind[0]) begin
      #(CORE_RST_CYCLES * PERIOD_B);
      core_rst_n = 1'b1;
    end
    repeat (12) @(posedge core_clk);
    if (core_rst !== 1'b0 || cfg_rst !== 1'b0 || power_on_rst !== 1'b0) begin
      fail("a reset is held after the pulse");
    end
    if (kind[0] && core_rst_edges - core_before < 2) begin
      fail("core_rst seen at fewer than 2 edges");
    end
    if (kind[1] && cfg_rst_edges - cfg_before < 2) begin
      fail("cfg_rst seen at fewer than 2 edges");
    end
    reset_busy = 1'b0;
  endtask

  // one rate switch
  task automatic switch_trial(input int reset_kind);
    bit to_b;
    source_t old_source;
    source_t new_source;
    realtime period_new;
    realtime sample_edge;
    realtime first_new;
    realtime now;
    real cycles;
    old_source = expected;
    to_b = (old_source == SOURCE_A);
    new_source = to_b ? SOURCE_B : SOURCE_A;
    period_new = period_of(new_source);
    begin_test($sformatf("switch %s, reset kind %0d", to_b ? "clk_a to clk_b" : "clk_b to clk_a", reset_kind));
    if (to_b) begin
      stretch_b = random_time(PERIOD_B);
    end else begin
      stretch_a = random_time(PERIOD_A);
    end
    repeat ($urandom_range(6, 14)) @(posedge core_clk);
    if (rate_ack !== !to_b) begin
      fail("rate_ack wrong before the switch");
    end
    #(SCHEDULER_DELAY);
    expected = SOURCE_NONE;
    rate_sel = to_b;
    if (reset_kind != 0) begin
      reset_busy = 1'b1;
      fork
        reset_in_switch(reset_kind);
      join_none
    end
    @(posedge core_clk);
    sample_edge = $realtime;
    first_new = -1.0;
    while (first_new < 0.0) begin
      @(posedge core_clk);
      now = $realtime;
      if ((to_b ? rise_b : rise_a) == now && (to_b ? rise_a : rise_b) != now) begin
        first_new = now;
      end
      if (rate_ack !== !to_b) begin
        fail("rate_ack changed before the new clock was in force");
      end
    end
    expected = new_source;
    cycles = (first_new - sample_edge) / period_new;
    if (cycles > MAX_SWITCH_CYCLES) begin
      fail($sformatf("switch took %0.2f cycles of the new clock", cycles));
    end
    if (to_b) begin
      switches_to_b++;
      if (cycles > worst_to_b) begin
        worst_to_b = cycles;
      end
    end else begin
      switches_to_a++;
      if (cycles > worst_to_a) begin
        worst_to_a = cycles;
      end
    end
    repeat (2) @(posedge core_clk);
    #(1.0);
    if (rate_ack !== rate_sel) begin
      fail("rate_ack differs from rate_sel after the switch");
    end
    repeat (4) @(posedge core_clk);
    if (rate_ack !== rate_sel) begin
      fail("rate_ack differs from rate_sel after the switch");
    end
    wait (!reset_busy);
    end_test();
  endtask

  task automatic scan_trial();
    source_t functional;
    int cfg_before;
    begin_test("scan mode");
    functional = expected;
    expected = SOURCE_NONE;
    #(random_time(PERIOD_SCAN));
    scan_mode = 1'b1;
    repeat (2) @(posedge scan_clk);
    #(10.0);
    expected = SOURCE_SCAN;
    cfg_before = cfg_edge_count;
    repeat (8) @(posedge scan_clk);
    #(10.0);
    if (cfg_edge_count - cfg_before != 8) begin
      fail($sformatf("cfg_clk rose %0d times in 8 scan_clk cycles", cfg_edge_count - cfg_before));
    end
    expected = SOURCE_NONE;
    #(random_time(PERIOD_SCAN / 2.0));
    scan_mode = 1'b0;
    repeat (3) @(posedge core_clk);
    expected = functional;
    repeat (8) @(posedge core_clk);
    end_test();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic finish_run();
    $display("phases measured %0d, shortest %0.3f ps", phase_count, shortest_phase);
    $display("switches clk_a to clk_b %0d, worst %0.2f cycles of clk_b", switches_to_b, worst_to_b);
    $display("switches clk_b to clk_a %0d, worst %0.2f cycles of clk_a", switches_to_a, worst_to_a);
    if (failed != 0) begin
      $error("%0d of %0d tests failed", failed, passed + failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin : watchdog
    #(40.0e6);
    fail("watchdog");
    failed++;
    finish_run();
  end

  function automatic string source_name(source_t source);
    case (source)
      SOURCE_A: return "clk_a";
      SOURCE_B: return "clk_b";
      SOURCE_SCAN: return "scan_clk";
      default: return "no clock";
    endcase
  endfunction

  task automatic reset_tests();
    begin_test($sformatf("core reset of 72 cycles on %s", source_name(expected)));
    core_reset_pulse();
    settle(8);
    end_test();

    begin_test($sformatf("cfg reset of 4 cycles on %s", source_name(expected)));
    cfg_reset_pulse();
    settle(8);
    end_test();

    begin_test($sformatf("core and cfg resets together on %s", source_name(expected)));
    fork
      core_reset_pulse();
      cfg_reset_pulse();
    join
    settle(8);
    end_test();

    scan_trial();

    begin_test($sformatf("power-on reset of 16 clk_a cycles from %s", source_name(expected)));
    clk_reset_pulse(1'b0);
    settle(8);
    end_test();
  endtask

  initial begin : test_sequence
    int kind;
    bit on_b_done;
    clk_rst_n = 1'b0;

    begin_test("power-on reset of 16 clk_a cycles from an unknown state");
    clk_reset_pulse(1'b1);
    cfg_checks = 1'b1;
    settle(8);
    end_test();

    reset_tests();

    on_b_done = 1'b0;
    for (int trial = 0; trial < SWITCH_TRIALS; trial++) begin
      kind = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 3) : 0;
      switch_trial(kind);
      if (!on_b_done && trial >= SWITCH_TRIALS / 2 && expected == SOURCE_B) begin
        reset_tests();
        on_b_done = 1'b1;
      end
    end

    begin_test("phases and switches measured");
    if (!on_b_done || phase_count < MIN_PHASES || switches_to_b < SWITCH_TRIALS / 4 || switches_to_a < SWITCH_TRIALS / 4) begin
      fail($sformatf("too little measured: %0d phases, %0d and %0d switches", phase_count, switches_to_b, switches_to_a));
    end
    end_test();

    finish_run();
  end

endmodule
