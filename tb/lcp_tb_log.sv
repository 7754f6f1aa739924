package lcp_tb_log;

  // a class, so that every check calls one copy of the report
  class lcp_log;

    static int failures = 0;
    static int failure_limit = 20;
    static int macro_reads = 0;

    // port edges of the reorder macros, counted by their bound monitors
    static int reorder_macros = 0;
    static int reorder_writes [8];
    static int reorder_reads [8];

    static function void fail(string check, string detail);
      failures++;
      $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime / 1ns, check, detail);
      if (failures >= failure_limit) begin
        $display("BENCH FAIL: stopped after %0d failed checks", failures);
        $finish;
      end
    endfunction

  endclass

  function automatic void fail(string check, string detail);
    lcp_log::fail(check, detail);
  endfunction

endpackage
