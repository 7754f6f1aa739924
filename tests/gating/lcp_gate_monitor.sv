package lcp_gate_check;

  typedef struct {
    string name;
    string pattern;
    int    gates;
    real   bound;
    bit    summed;
  } group_t;

  // The workload reads only: 1,000 reads, 36 alone, then 2,000 more, about 6,060 lines in
  // about 8,700 cycles after the core reset, one codeword in 32 with an error. In a pattern
  // '#' stands for one digit and '*' for any run of characters. A summed bound applies to the
  // group's open edges over its clock edges, any other to each gate. The bounds are those of
  // the Gibbsite-LCP specification, section Register clock gating.
  localparam int GROUPS = 9;
  // a variable, because Verilator 5.046 crashes on a parameter array of structs holding strings
  group_t group_table[GROUPS] = '{
    '{"write queue entries", "u_write_path.g_queue[#].u_gate", 4, 0.26, 1},
    '{"copied write line", "u_write_path.u_line_gate", 1, 0.01, 0},
    '{"DFI write data", "u_write_path.u_wrdata_gate", 1, 0.01, 0},
    '{"request queues", "u_request.g_block[#].u_gate#", 16, 0.13, 0},
    '{"reorder bypass halves", "u_reorder.u_bypass_*_gate", 2, 0.60, 0},
    '{"reorder line status", "u_reorder.g_status[#].u_gate", 8, 0.13, 0},
    '{"correction unit 0 stages", "u_decode.g_unit[0].u_correction.u_gate_e#", 3, 0.15, 0},
    // unit 1 serves a codeword only when two or more codewords of one slot need correcting
    '{"correction unit 1 stages", "u_decode.g_unit[1].u_correction.u_gate_e#", 3, 0.02, 0},
    '{"channel lane stages", "u_decode.u_lane_gate_e#", 4, 0.15, 0}
  };

  // the sustained phases alone take 6,000 cycles
  localparam int LEAST_CLK_EDGES = 5000;
  localparam string DESIGN = "lcp_tb.dut.";

  string paths[$];
  int    clk_edges[$];
  int    gated_edges[$];
  int    stray_edges[$];
  bit    reported = 0;

  function automatic bit fits(string text, string pattern);
    int t = 0;
    int p = 0;
    int star = -1;
    int mark = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && (pattern[p] == text[t] || pattern[p] == "#" && text[t] inside {["0":"9"]})) begin
        t++;
        p++;
      end else if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        mark = t;
        p++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        t = mark;
      end else
        return 0;
    end
    while (p < pattern.len() && pattern[p] == "*")
      p++;
    return p == pattern.len();
  endfunction

  function automatic string relative(string path);
    if (path.len() <= DESIGN.len() || path.substr(0, DESIGN.len() - 1) != DESIGN)
      return "";
    return path.substr(DESIGN.len(), path.len() - 1);
  endfunction

  function automatic bit is_register_gate(string path);
    return path != "" && !fits(path, "u_clocks.*") && !fits(path, "u_sram.*") && !fits(path, "*.u_sram.*");
  endfunction

  function automatic int add(string path);
    paths.push_back(path);
    clk_edges.push_back(0);
    gated_edges.push_back(0);
    stray_edges.push_back(0);
    return paths.size() - 1;
  endfunction

  function automatic void report();
    string  test;
    string  path;
    string  scope;
    string  verdict;
    string  faults[$];
    string  over[$];
    int     order[$];
    int     found;
    int     gates;
    longint clk_sum;
    longint gated_sum;
    real    share;

    reported = 1;
    foreach (paths[i])
      order.push_back(i);
    order.sort() with (paths[item]);
    foreach (order[i])
      $display("GATE %s clk %0d gated %0d share %0.4f", paths[order[i]], clk_edges[order[i]],
               gated_edges[order[i]], clk_edges[order[i]] > 0 ? real'(gated_edges[order[i]]) / clk_edges[order[i]] : 0.0);

    if (!$value$plusargs("test=%s", test) || test != "workload")
      faults.push_back($sformatf("the bounds hold for the workload run, not for test %s", test));
    if (paths.size() == 0)
      faults.push_back("no clock gate reported");

    // group membership
    foreach (order[i]) begin
      path = relative(paths[order[i]]);
      found = 0;
      for (int g = 0; g < GROUPS; g++)
        found += fits(path, group_table[g].pattern);
      if (path == "")
        faults.push_back($sformatf("gate %s lies outside the design", paths[order[i]]));
      else if (found > 1)
        faults.push_back($sformatf("gate %s matches %0d register gate groups", path, found));
      else if (found == 0 && is_register_gate(path))
        faults.push_back($sformatf("gate %s belongs to no register gate group", path));
    end

    // counts and shares
    for (int g = 0; g < GROUPS; g++) begin
      gates = 0;
      clk_sum = 0;
      gated_sum = 0;
      share = 0.0;
      foreach (order[i]) begin
        path = relative(paths[order[i]]);
        if (path == "" || !fits(path, group_table[g].pattern))
          continue;
        gates++;
        if (clk_edges[order[i]] < LEAST_CLK_EDGES || gated_edges[order[i]] > clk_edges[order[i]])
          faults.push_back($sformatf("%s: %0d gated of %0d clk edges", path, gated_edges[order[i]], clk_edges[order[i]]));
        if (stray_edges[order[i]] != 0)
          faults.push_back($sformatf("%s: %0d cycles in which the gated edges differ from the enable", path,
                                     stray_edges[order[i]]));
        clk_sum += clk_edges[order[i]];
        gated_sum += gated_edges[order[i]];
        if (clk_edges[order[i]] > 0 && real'(gated_edges[order[i]]) / clk_edges[order[i]] > share)
          share = real'(gated_edges[order[i]]) / clk_edges[order[i]];
      end
      if (gates != group_table[g].gates)
        faults.push_back($sformatf("%s: %0d gates found, %0d expected", group_table[g].name, gates, group_table[g].gates));
      scope = "gate";
      if (group_table[g].summed) begin
        scope = "group";
        share = clk_sum > 0 ? real'(gated_sum) / clk_sum : 0.0;
      end
      verdict = "within";
      if (share > group_table[g].bound)
        verdict = "over";
      $display("gate group %s: %s share %0.4f, bound %0.2f, %s", group_table[g].name, scope, share,
               group_table[g].bound, verdict);
      if (share > group_table[g].bound)
        over.push_back($sformatf("%s (%s share %0.4f, bound %0.2f)", group_table[g].name, scope, share,
                                 group_table[g].bound));
    end

    foreach (faults[i])
      $error("register clock gates: %s", faults[i]);
    foreach (over[i])
      $error("register clock gates: open edges over the bound in %s", over[i]);
    $display("gate check: %0d groups within their bounds, %0d over, %0d other faults", GROUPS - over.size(), over.size(),
             faults.size());
  endfunction

endpackage

module lcp_gate_monitor (
  input logic clk,
  input logic gated_clk,
  input logic enable,
  input logic test_enable
);

  string path;
  int    index = -1;
  bit    counting = 0;
  bit    [1:0] core_released = 2'b00;
  bit    expected = 0;
  int    passed = 0;

  // Trim the monitor and the cell from the instance name, and the backslashes and spaces of
  // the escaped names that a flattened netlist gives its cells.
  initial begin
    string name;
    int    cut;
    name = $sformatf("%m");
    cut = 0;
    path = "";
    for (int i = name.len() - 15; i > 0 && cut == 0; i--)
      if (name.substr(i, i + 14) == ".u_gate_monitor")
        cut = i;
    for (int i = cut - 1; i > 0; i--)
      if (name[i] == ".") begin
        cut = i;
        break;
      end
    for (int i = 0; i < cut; i++)
      if (name[i] != "\\" && name[i] != " ")
        path = {path, name.substr(i, i)};
    index = lcp_gate_check::add(path);

    // The clock generator's and the macro wrappers' gates are left alone, because forcing a
    // wrapper's gate open would make every edge a macro access.
    if (lcp_gate_check::is_register_gate(lcp_gate_check::relative(path)) && $test$plusargs("gates_open"))
      force ICGx2_ASAP7_75t_L.ENA = 1'b1;
  end

  // Counting starts at the first release of the synchronized core reset. The monitor follows
  // the reset pins through two stages, because a netlist keeps no internal reset net.
  always @(posedge clk) begin
    if (core_released[1])
      counting = 1;
    core_released = lcp.core_rst_n === 1'b1 && lcp.clk_rst_n === 1'b1 ? {core_released[0], 1'b1} : 2'b00;
    if (counting)
      lcp_gate_check::clk_edges[index]++;
  end

  always @(posedge gated_clk)
    if (counting && gated_clk === 1'b1) begin
      lcp_gate_check::gated_edges[index]++;
      passed++;
    end

  // The equivalence proofs take each gate as its registers' load enable, so in every cycle the
  // gate must pass one edge when the clock edge saw the enable or the test enable high, else none.
  always @(posedge clk)
    expected = enable === 1'b1 || test_enable === 1'b1;

  always @(negedge clk) begin
    if (counting && passed != int'(expected))
      lcp_gate_check::stray_edges[index]++;
    passed = 0;
  end

  final
    if (!lcp_gate_check::reported)
      lcp_gate_check::report();

endmodule

// The monitor is bound into the kit cell rather than lcp_icg, because the flattened design
// that the mutant runs simulate keeps only the cells.
bind ICGx2_ASAP7_75t_L lcp_gate_monitor u_gate_monitor (
  .clk         (CLK),
  .gated_clk   (GCLK),
  .enable      (ENA),
  .test_enable (SE)
);
