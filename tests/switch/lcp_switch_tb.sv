module lcp_switch_tb #(
  parameter real MIN_PHASE = 450.0,
  parameter real MAX_SWITCH_CYCLES = 8.0
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime PERIOD_B = 1250.0;
  localparam realtime START_A = 1000.0;
  localparam int CLK_RST_CYCLES = 20;
  localparam realtime SAMPLE_LEAD = 100.0;
  localparam realtime DRIVE_DELAY = 100.0;
  localparam int RETURN_DELAY_0 = 9;
  localparam int RETURN_DELAY_1 = 11;
  localparam int LINES_PER_BURST = 3;
  localparam int MIN_WINDOW_PHASES = 8;
  localparam int MIN_STEADY_PHASES = 1000;
  localparam realtime WATCHDOG = 10.0e6;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CORRECTED_ADDRESS = 12'h010;
  localparam logic [11:0] UNCORRECTABLE_ADDRESS = 12'h014;
  localparam logic [11:0] MISMATCH_ADDRESS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4C435001;

  // ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_rst_n = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [319:0] dfi0_rddata = '0;
  logic dfi0_rddata_valid = 1'b0;
  logic [319:0] dfi0_wrdata;
  logic dfi0_wrdata_en;
  logic [319:0] dfi1_rddata = '0;
  logic dfi1_rddata_valid = 1'b0;
  logic [319:0] dfi1_wrdata;
  logic dfi1_wrdata_en;

  logic sch_req_valid = 1'b0;
  logic sch_req_ready;
  logic sch_req_write = 1'b0;
  logic sch_req_mirror = 1'b0;
  logic sch_req_chan = 1'b0;
  logic [6:0] sch_req_tag = '0;
  logic [7:0] sch_req_region = '0;
  logic sch_rate_sel = 1'b0;
  logic sch_rate_ack;

  logic host_rd_valid;
  logic host_rd_ready = 1'b1;
  logic [511:0] host_rd_data;
  logic [6:0] host_rd_tag;
  logic [1:0] host_rd_status;
  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [511:0] host_wr_data = '0;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_phase;

  lcp dut (.*);

  // clock points of the routed netlist, named by the run script
  wire mux_clk = `SWITCH_MUX;
  wire root_clk = `SWITCH_ROOT;
  wire leaf_clk = `SWITCH_LEAF;
  wire gated_a = `SWITCH_GATED_A;
  wire gated_b = `SWITCH_GATED_B;
  wire cfg_root = `SWITCH_CFG_ROOT;
  wire cfg_leaf = `SWITCH_CFG_LEAF;

  // results
  int errors = 0;
  int checks = 0;
  string step = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL %0.1f ps [%s] %s", $realtime, step, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // clk_a period of the speed grade, 1000 ps unless +period_a_ps gives another (952 in ddr8400)
  function automatic realtime period_a_setting();
    int period_ps;
    if ($value$plusargs("period_a_ps=%d", period_ps)) begin
      return period_ps;
    end
    return 1000.0;
  endfunction

  realtime period_a = period_a_setting();

  // pll clocks, clk_b started the offset after clk_a
  realtime offset = 0.0;
  int unsigned seed = 1;
  int edges_a = 0;
  int edges_b = 0;

  initial begin : source_a
    #(START_A);
    forever begin
      clk_a = 1'b1;
      edges_a++;
      #(period_a / 2.0);
      clk_a = 1'b0;
      #(period_a / 2.0);
    end
  end

  initial begin : source_b
    int offset_ps;
    if ($value$plusargs("offset_ps=%d", offset_ps)) begin
      offset = offset_ps;
    end
    #(START_A + offset);
    forever begin
      clk_b = 1'b1;
      edges_b++;
      #(PERIOD_B / 2.0);
      clk_b = 1'b0;
      #(PERIOD_B / 2.0);
    end
  end

  // phase probes
  logic armed = 1'b0;
  int window = 0;

  lcp_switch_probe probe_mux (.clock(mux_clk), .armed(armed), .window(window));
  lcp_switch_probe probe_root (.clock(root_clk), .armed(armed), .window(window));
  lcp_switch_probe probe_leaf (.clock(leaf_clk), .armed(armed), .window(window));

  // insertion from the mux output to the leaf, and from the cfg_clk gate to its leaf
  realtime mux_rise = -1.0;
  realtime cfg_rise = -1.0;
  realtime core_insertion = -1.0;
  realtime cfg_insertion = -1.0;

  always @(posedge mux_clk) begin
    mux_rise = $realtime;
  end

  always @(posedge leaf_clk) begin
    if (armed && mux_rise >= 0.0) begin
      core_insertion = $realtime - mux_rise;
    end
  end

  always @(posedge cfg_root) begin
    cfg_rise = $realtime;
  end

  always @(posedge cfg_leaf) begin
    if (armed && cfg_rise >= 0.0) begin
      cfg_insertion = $realtime - cfg_rise;
    end
  end

  function automatic realtime lead(realtime insertion);
    return (insertion / 2.0 < SAMPLE_LEAD) ? insertion / 2.0 : SAMPLE_LEAD;
  endfunction

  // rate switch timing at the mux output
  bit switching = 1'b0;
  bit switch_to_b = 1'b0;
  realtime request_time = -1.0;
  realtime sample_edge = -1.0;
  realtime first_new = -1.0;
  realtime ack_time = -1.0;
  logic ack_before;

  always @(posedge mux_clk) begin : source_monitor
    realtime now;
    bit from_a;
    bit from_b;
    now = $realtime;
    from_a = (gated_a === 1'b1 && gated_b === 1'b0);
    from_b = (gated_b === 1'b1 && gated_a === 1'b0);
    if (armed && !from_a && !from_b) begin
      fail($sformatf("mux output rose with gated clocks a=%b b=%b", gated_a, gated_b));
    end
    if (switching && request_time >= 0.0) begin
      if (sample_edge < 0.0 && now > request_time) begin
        sample_edge = now;
        check(switch_to_b ? from_a : from_b, "the edge that samples the new rate is not from the old clock");
      end else if (sample_edge >= 0.0 && first_new < 0.0 && (switch_to_b ? from_b : from_a)) begin
        first_new = now;
      end
    end
  end

  always @(sch_rate_ack) begin
    if (switching && request_time >= 0.0 && ack_time < 0.0 && sch_rate_ack === switch_to_b) begin
      ack_time = $realtime;
    end
  end

  // scheduler, host and PHY models
  typedef struct {
    bit write;
    logic [7:0] region;
    int source;
  } request_t;

  typedef struct {
    int cycle;
    logic [319:0] data;
  } beat_t;

  typedef struct {
    logic [6:0] tag;
    logic [511:0] data;
  } line_t;

  request_t requests[$];
  logic [511:0] write_lines[$];
  logic [511:0] written_lines[$];
  logic [319:0] captured0[$];
  logic [319:0] captured1[$];
  beat_t returns0[$];
  beat_t returns1[$];
  line_t expected_lines[$];

  int cycle = 0;
  int next_tag = 0;
  int lines_checked = 0;
  int writes_accepted = 0;
  int reads_accepted = 0;
  bit request_gap = 1'b0;
  bit output_checks = 1'b0;
  logic rate_target = 1'b0;
  logic sampled_ack = 1'b0;
  event core_sampled;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic core_sample();
    request_t accepted;
    line_t line;
    cycle++;

    if (output_checks) begin
      if (!known(sch_req_ready) || !known(sch_rate_ack) || !known(host_rd_valid) || !known(host_wr_ready)
          || !known(dfi0_wrdata_en) || !known(dfi1_wrdata_en) || !known(axi_phase)) begin
        fail("a ready, valid, enable, acknowledge or phase output is unknown");
      end
      if (!known(mux_clk) || !known(root_clk) || !known(leaf_clk)) begin
        fail("core_clk is unknown");
      end
    end
    sampled_ack = sch_rate_ack;

    if (sch_req_valid === 1'b1 && sch_req_ready === 1'b1) begin
      accepted = requests.pop_front();
      request_gap = 1'b1;
      if (accepted.write) begin
        writes_accepted++;
      end else begin
        reads_accepted++;
        if (captured0.size() < 2 * accepted.source + 2 || captured1.size() < 2 * accepted.source + 2) begin
          fail($sformatf("read of write %0d, whose DFI data was not seen", accepted.source));
        end else begin
          returns0.push_back('{cycle + RETURN_DELAY_0, captured0[2 * accepted.source]});
          returns0.push_back('{cycle + RETURN_DELAY_0 + 1, captured0[2 * accepted.source + 1]});
          returns1.push_back('{cycle + RETURN_DELAY_1, captured1[2 * accepted.source]});
          returns1.push_back('{cycle + RETURN_DELAY_1 + 1, captured1[2 * accepted.source + 1]});
        end
        expected_lines.push_back('{next_tag[6:0], written_lines[2 * accepted.source]});
        expected_lines.push_back('{next_tag[6:0] + 7'd1, written_lines[2 * accepted.source + 1]});
        next_tag = (next_tag + 2) % 128;
      end
    end

    if (host_wr_valid === 1'b1 && host_wr_ready === 1'b1) begin
      void'(write_lines.pop_front());
    end

    if (dfi0_wrdata_en === 1'b1) begin
      captured0.push_back(dfi0_wrdata);
    end
    if (dfi1_wrdata_en === 1'b1) begin
      captured1.push_back(dfi1_wrdata);
    end

    if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1) begin
      if (expected_lines.size() == 0) begin
        fail($sformatf("host line with tag %0d and none expected", host_rd_tag));
      end else begin
        line = expected_lines.pop_front();
        check(host_rd_tag === line.tag, $sformatf("host line tag %0d, expected %0d", host_rd_tag, line.tag));
        check(host_rd_status === 2'd0, $sformatf("host line %0d status %0d, expected clean", line.tag, host_rd_status));
        check(host_rd_data === line.data, $sformatf("host line %0d data differs from the line written", line.tag));
        lines_checked++;
      end
    end
    -> core_sampled;
  endtask

  task automatic core_drive();
    if (sch_rate_sel !== rate_target) begin
      sch_rate_sel = rate_target;
      request_time = $realtime;
    end

    if (request_gap || requests.size() == 0 || sampled_ack !== rate_target || switching) begin
      sch_req_valid = 1'b0;
      request_gap = 1'b0;
    end else begin
      sch_req_valid = 1'b1;
      sch_req_write = requests[0].write;
      sch_req_mirror = 1'b0;
      sch_req_chan = 1'b0;
      sch_req_tag = requests[0].write ? 7'd0 : next_tag[6:0];
      sch_req_region = requests[0].region;
    end

    host_wr_valid = (write_lines.size() != 0);
    host_wr_data = host_wr_valid ? write_lines[0] : '0;

    dfi0_rddata_valid = 1'b0;
    dfi0_rddata = '0;
    if (returns0.size() != 0) begin
      if (returns0[0].cycle < cycle) begin
        fail("a channel 0 return was missed");
        void'(returns0.pop_front());
      end else if (returns0[0].cycle == cycle) begin
        dfi0_rddata_valid = 1'b1;
        dfi0_rddata = returns0.pop_front().data;
      end
    end
    dfi1_rddata_valid = 1'b0;
    dfi1_rddata = '0;
    if (returns1.size() != 0) begin
      if (returns1[0].cycle < cycle) begin
        fail("a channel 1 return was missed");
        void'(returns1.pop_front());
      end else if (returns1[0].cycle == cycle) begin
        dfi1_rddata_valid = 1'b1;
        dfi1_rddata = returns1.pop_front().data;
      end
    end
  endtask

  // the ports are sampled just before the leaf edge and driven 100 ps after it, because the
  // port budgets count from the clock arrival at the registers. The wait starts at the mux
  // output, so that the models follow whichever clock is in force.
  always @(posedge mux_clk) begin : core_port
    realtime insertion;
    insertion = core_insertion;
    if (armed && insertion > 0.0) begin
      #(insertion - lead(insertion));
      core_sample();
      #(lead(insertion) + DRIVE_DELAY);
      core_drive();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  // AXI4-Lite master on cfg_clk
  int axi_state = 0;
  bit axi_write_access;
  logic [11:0] axi_address;
  logic [31:0] axi_value;
  logic [31:0] axi_result;
  logic [1:0] axi_response;
  int axi_cycles;
  event axi_done;

  task automatic axi_sample();
    if (output_checks && (!known(axi_awready) || !known(axi_wready) || !known(axi_bvalid)
        || !known(axi_arready) || !known(axi_rvalid))) begin
      fail("an AXI ready or valid output is unknown");
    end
    if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid)) begin
      fail("axi_awready without a write offered");
    end
    if (axi_state != 0) begin
      axi_cycles++;
      if (axi_cycles > 200) begin
        fail($sformatf("AXI access to 0x%03h not answered in 200 cfg_clk cycles", axi_address));
        axi_state = 0;
        axi_response = 2'bxx;
        -> axi_done;
      end
    end
    case (axi_state)
      1: begin
        if (axi_write_access ? (axi_awready === 1'b1 && axi_wready === 1'b1) : axi_arready === 1'b1) begin
          axi_state = 2;
        end
      end
      2: begin
        if (axi_write_access && axi_bvalid === 1'b1) begin
          axi_response = axi_bresp;
          axi_state = 0;
          -> axi_done;
        end
        if (!axi_write_access && axi_rvalid === 1'b1) begin
          axi_response = axi_rresp;
          axi_result = axi_rdata;
          axi_state = 0;
          -> axi_done;
        end
      end
      default: ;
    endcase
  endtask

  task automatic axi_drive();
    axi_awvalid = (axi_state == 1 && axi_write_access);
    axi_wvalid = (axi_state == 1 && axi_write_access);
    axi_arvalid = (axi_state == 1 && !axi_write_access);
    axi_awaddr = axi_address;
    axi_araddr = axi_address;
    axi_wdata = axi_value;
    axi_wstrb = 4'hF;
  endtask

  always @(posedge cfg_root) begin : axi_port
    realtime insertion;
    insertion = cfg_insertion;
    if (armed && insertion > 0.0) begin
      #(insertion - lead(insertion));
      axi_sample();
      #(lead(insertion) + DRIVE_DELAY);
      axi_drive();
    end
  end

  task automatic axi_access(bit write_access, logic [11:0] address, logic [31:0] value);
    axi_write_access = write_access;
    axi_address = address;
    axi_value = value;
    axi_cycles = 0;
    axi_state = 1;
    @(axi_done);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    axi_access(1'b1, address, value);
    check(axi_response === 2'd0, $sformatf("write of 0x%03h answered %b", address, axi_response));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    axi_access(1'b0, address, 32'd0);
    check(axi_response === 2'd0, $sformatf("read of 0x%03h answered %b", address, axi_response));
    value = axi_result;
  endtask

  // region entries: mode 0 or 3 in the entries that traffic uses, any mode elsewhere
  localparam int ENTRIES = 8;
  logic [7:0] entry_region[ENTRIES] = '{8'd3, 8'd17, 8'd42, 8'd99, 8'd128, 8'd200, 8'd201, 8'd255};
  logic [31:0] entry_value[ENTRIES];

  task automatic write_regions();
    for (int i = 0; i < ENTRIES; i++) begin
      entry_value[i] = $urandom();
      if (i < 2) begin
        entry_value[i][1:0] = (i == 0) ? 2'd0 : 2'd3;
      end
      axi_write(12'h400 + 4 * entry_region[i], entry_value[i]);
    end
  endtask

  task automatic read_regions(string when);
    logic [31:0] value;
    for (int i = 0; i < ENTRIES; i++) begin
      axi_read(12'h400 + 4 * entry_region[i], value);
      check(value === entry_value[i], $sformatf("REGION[%0d] %s is 0x%08h, written 0x%08h",
                                                 entry_region[i], when, value, entry_value[i]));
    end
    axi_read(12'h400 + 4 * 8'd77, value);
    check(value === 32'd0, $sformatf("REGION[77] %s is 0x%08h, not the cleared entry", when, value));
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32 * i +: 32] = $urandom();
    end
    return line;
  endfunction

  // lockstep writes, then lockstep reads of them whose data must come back at the host
  task automatic traffic(logic [7:0] region, int count);
    int first;
    int limit;
    first = writes_accepted;
    for (int i = 0; i < count; i++) begin
      repeat (2) begin
        written_lines.push_back(random_line());
        write_lines.push_back(written_lines[$]);
      end
      requests.push_back('{1'b1, region, -1});
    end
    limit = 0;
    while ((requests.size() != 0 || captured0.size() < 2 * (first + count) || captured1.size() < 2 * (first + count))
           && limit < 400) begin
      wait_cycles(1);
      limit++;
    end
    check(limit < 400, "writes not accepted or not driven to both channels");
    check(captured0.size() == 2 * (first + count) && captured1.size() == 2 * (first + count),
          $sformatf("DFI half-bursts %0d and %0d for %0d writes", captured0.size(), captured1.size(), first + count));
    for (int i = count - 1; i >= 0; i--) begin
      requests.push_back('{1'b0, region, first + i});
    end
    limit = 0;
    while ((requests.size() != 0 || returns0.size() != 0 || returns1.size() != 0 || expected_lines.size() != 0)
           && limit < 400) begin
      wait_cycles(1);
      limit++;
    end
    check(limit < 400, $sformatf("reads not drained: %0d requests, %0d lines outstanding",
                                 requests.size(), expected_lines.size()));
    wait_cycles(4);
  endtask

  function automatic bit drained();
    return requests.size() == 0 && write_lines.size() == 0 && returns0.size() == 0 && returns1.size() == 0
           && expected_lines.size() == 0 && axi_state == 0;
  endfunction

  // One switch, requested on every fifth clk_a or fourth clk_b edge. At 1000 ps that is one
  // point of the 5 ns pattern of the two clocks, so that the offset alone sets their phases.
  // At 952 ps the clocks share no short period, and the offset sets their phases only while
  // every offset's request falls on the same edge of the old clock. The switch lines give the
  // request times to confirm it.
  real switch_cycles[2];
  real ack_cycles[2];

  task automatic rate_switch(bit to_b);
    int direction;
    realtime period_new;
    realtime deadline;
    direction = to_b ? 1 : 2;
    period_new = to_b ? PERIOD_B : period_a;
    step = to_b ? "switch clk_a to clk_b" : "switch clk_b to clk_a";
    check(drained(), "traffic not drained before the switch");
    check(sampled_ack === !to_b, "sch_rate_ack wrong before the switch");

    if (to_b) begin
      do @(posedge clk_a); while (edges_a % 5 != 1);
    end else begin
      do @(posedge clk_b); while (edges_b % 4 != 1);
    end
    ack_before = sch_rate_ack;
    switch_to_b = to_b;
    request_time = -1.0;
    sample_edge = -1.0;
    first_new = -1.0;
    ack_time = -1.0;
    window = direction;
    switching = 1'b1;
    rate_target = to_b;

    deadline = $realtime + 40.0 * PERIOD_B;
    while ((first_new < 0.0 || ack_time < 0.0) && $realtime < deadline) begin
      #(10.0);
      if (first_new < 0.0 && sch_rate_ack !== ack_before) begin
        fail("sch_rate_ack changed before the new clock was in force");
        ack_before = sch_rate_ack;
      end
    end
    check(first_new >= 0.0, "no core_clk edge from the new clock");
    check(ack_time >= 0.0, "sch_rate_ack never showed the new rate");
    switch_cycles[direction - 1] = (first_new - sample_edge) / period_new;
    ack_cycles[direction - 1] = (ack_time - request_time) / period_new;
    check(switch_cycles[direction - 1] <= MAX_SWITCH_CYCLES,
          $sformatf("switch took %0.2f cycles of the new clock", switch_cycles[direction - 1]));
    check(ack_cycles[direction - 1] <= MAX_SWITCH_CYCLES,
          $sformatf("sch_rate_ack came %0.2f cycles of the new clock after the request", ack_cycles[direction - 1]));
    $display("switch %s: request %0.1f ps, sampled at %0.1f ps, first new edge %0.1f ps, ack %0.1f ps",
             to_b ? "a_to_b" : "b_to_a", request_time, sample_edge, first_new, ack_time);

    // the window closes once the new clock has reached the leaf for a few cycles
    #(4.0 * period_new);
    switching = 1'b0;
    window = 0;
    wait_cycles(4);
    check(sampled_ack === to_b, "sch_rate_ack differs from sch_rate_sel after the switch");
  endtask

  task automatic check_status(bit on_b);
    logic [31:0] value;
    axi_read(STATUS_ADDRESS, value);
    check(value[1:0] === {on_b, 1'b0}, $sformatf("STATUS is 0x%08h with %s in force", value, on_b ? "clk_b" : "clk_a"));
  endtask

  // summary
  function automatic string direction_name(int index);
    return index == 1 ? "a_to_b" : (index == 2 ? "b_to_a" : "steady");
  endfunction

  task automatic finish_run();
    $display("offset %0.1f ps, %0d lines checked, %0d checks, %0d writes, %0d reads, core insertion %0.1f ps, cfg insertion %0.1f ps",
             offset, lines_checked, checks, writes_accepted, reads_accepted, core_insertion, cfg_insertion);
    for (int w = 0; w < 3; w++) begin
      $display("RESULT %s phases mux %0d root %0d leaf %0d", direction_name(w),
               probe_mux.phases[w], probe_root.phases[w], probe_leaf.phases[w]);
      $display("RESULT %s min_phase_mux_ps %0.1f", direction_name(w), probe_mux.shortest[w]);
      $display("RESULT %s min_phase_root_ps %0.1f", direction_name(w), probe_root.shortest[w]);
      $display("RESULT %s min_phase_leaf_ps %0.1f", direction_name(w), probe_leaf.shortest[w]);
      $display("RESULT %s min_high_root_ps %0.1f", direction_name(w), probe_root.shortest_high[w]);
      $display("RESULT %s min_low_root_ps %0.1f", direction_name(w), probe_root.shortest_low[w]);
      $display("RESULT %s min_high_leaf_ps %0.1f", direction_name(w), probe_leaf.shortest_high[w]);
      $display("RESULT %s min_low_leaf_ps %0.1f", direction_name(w), probe_leaf.shortest_low[w]);
    end
    for (int d = 0; d < 2; d++) begin
      $display("RESULT %s switch_cycles %0.3f", direction_name(d + 1), switch_cycles[d]);
      $display("RESULT %s ack_cycles %0.3f", direction_name(d + 1), ack_cycles[d]);
    end
    if (errors != 0) begin
      $error("%0d of %0d checks failed", errors, checks);
      $display("SWITCH FAIL");
    end else begin
      $display("SWITCH PASS");
    end
    $finish;
  endtask

  task automatic check_probes();
    int counts[3];
    step = "phases";
    foreach (counts[w]) begin
      check(probe_mux.phases[w] >= (w == 0 ? MIN_STEADY_PHASES : MIN_WINDOW_PHASES)
            && probe_root.phases[w] >= (w == 0 ? MIN_STEADY_PHASES : MIN_WINDOW_PHASES)
            && probe_leaf.phases[w] >= (w == 0 ? MIN_STEADY_PHASES : MIN_WINDOW_PHASES),
            $sformatf("too few %s phases measured: mux %0d, root %0d, leaf %0d", direction_name(w),
                      probe_mux.phases[w], probe_root.phases[w], probe_leaf.phases[w]));
      check(probe_mux.shortest[w] >= MIN_PHASE, $sformatf("%s phase of %0.1f ps at the mux output at %0.1f ps",
                                                          direction_name(w), probe_mux.shortest[w], probe_mux.shortest_at[w]));
      check(probe_root.shortest[w] >= MIN_PHASE, $sformatf("%s phase of %0.1f ps at the tree root at %0.1f ps",
                                                           direction_name(w), probe_root.shortest[w], probe_root.shortest_at[w]));
      check(probe_leaf.shortest[w] >= MIN_PHASE, $sformatf("%s phase of %0.1f ps at the leaf at %0.1f ps",
                                                           direction_name(w), probe_leaf.shortest[w], probe_leaf.shortest_at[w]));
    end
    counts[0] = probe_mux.phases.sum();
    counts[1] = probe_root.phases.sum();
    counts[2] = probe_leaf.phases.sum();
    check(counts[1] - counts[0] <= 2 && counts[0] - counts[1] <= 2 && counts[2] - counts[0] <= 2 && counts[0] - counts[2] <= 2,
          $sformatf("phase counts differ between the points: mux %0d, root %0d, leaf %0d", counts[0], counts[1], counts[2]));
    check(probe_mux.unknowns == 0 && probe_root.unknowns == 0 && probe_leaf.unknowns == 0,
          $sformatf("core_clk unknown after reset: mux %0d, root %0d, leaf %0d times, first at %0.1f ps",
                    probe_mux.unknowns, probe_root.unknowns, probe_leaf.unknowns, probe_mux.first_unknown));
  endtask

  initial begin : watchdog
    #(WATCHDOG);
    fail("watchdog");
    finish_run();
  end

  initial begin : run_sequence
    logic [31:0] value;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // power-on reset, released between edges, then the region table walk
    step = "power-on reset";
    #(START_A + CLK_RST_CYCLES * period_a + period_a / 4.0);
    clk_rst_n = 1'b1;
    $display("switch clk_rst_n released at %0.3f ps", $realtime);
    armed = 1'b1;
    #(40.0 * period_a);
    output_checks = 1'b1;
    check(core_insertion > 0.0 && cfg_insertion > 0.0, "no clock edge reached a leaf after reset");
    if (core_insertion <= 0.0 || cfg_insertion <= 0.0) begin
      finish_run();
    end
    wait_cycles(260);
    axi_read(ID_ADDRESS, value);
    check(value === ID_VALUE, $sformatf("ID is 0x%08h", value));
    axi_read(STATUS_ADDRESS, value);
    check(value[0] === 1'b0, "region table walk still running");

    step = "traffic on clk_a";
    write_regions();
    read_regions("before the switches");
    traffic(8'd0, LINES_PER_BURST);
    traffic(entry_region[1], LINES_PER_BURST);

    rate_switch(1'b1);

    step = "traffic on clk_b";
    check_status(1'b1);
    read_regions("after the switch to clk_b");
    traffic(entry_region[0], LINES_PER_BURST);

    rate_switch(1'b0);

    step = "traffic on clk_a again";
    check_status(1'b0);
    read_regions("after the switch back to clk_a");
    traffic(8'd0, LINES_PER_BURST);

    step = "error log";
    axi_read(CORRECTED_ADDRESS, value);
    check(value === 32'd0, $sformatf("CORRECTED is %0d after clean reads", value));
    axi_read(UNCORRECTABLE_ADDRESS, value);
    check(value === 32'd0, $sformatf("UNCORRECTABLE is %0d after clean reads", value));
    axi_read(MISMATCH_ADDRESS, value);
    check(value === 32'd0, $sformatf("MISMATCH is %0d after matching requests", value));
    check_probes();
    finish_run();
  end

endmodule
