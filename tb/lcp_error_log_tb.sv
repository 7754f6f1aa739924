`timescale 1ns/1ps

module lcp_error_log_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        axi_phase = 1'b0;
  logic        line_valid = 1'b0;
  logic        line_mirror = 1'b0;
  logic        line_half = 1'b0;
  logic [6:0]  line_tag = '0;
  logic [7:0]  line_region = '0;
  logic [3:0]  event_corrected = '0;
  logic [3:0]  event_uncorrectable = '0;
  logic [19:0] event_position = '0;
  logic        mismatch_event = 1'b0;
  logic        clear_corrected = 1'b0;
  logic        clear_uncorrectable = 1'b0;
  logic        clear_mismatch = 1'b0;
  logic        clear_first_error = 1'b0;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] mismatch_count;
  logic [31:0] first_error;

  lcp_error_log dut (
    .clk                 (clk),
    .rst                 (rst),
    .axi_phase           (axi_phase),
    .line_valid          (line_valid),
    .line_mirror         (line_mirror),
    .line_half           (line_half),
    .line_tag            (line_tag),
    .line_region         (line_region),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_position      (event_position),
    .mismatch_event      (mismatch_event),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable),
    .clear_mismatch      (clear_mismatch),
    .clear_first_error   (clear_first_error),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .mismatch_count      (mismatch_count),
    .first_error         (first_error)
  );

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int lag = -1;
  logic [31:0] preset_value;

  // counters: 0 CORRECTED, 1 UNCORRECTABLE, 2 MISMATCH
  string names [3] = '{"CORRECTED", "UNCORRECTABLE", "MISMATCH"};
  int    steps [3] = '{4, 4, 1};

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %s", what);
    end
  endfunction

  function automatic logic [31:0] count(int which);
    case (which)
      0:       return corrected_count;
      1:       return uncorrectable_count;
      default: return mismatch_count;
    endcase
  endfunction

  // events of one counter as the decoder and the request path give them
  function automatic logic [3:0] codewords(int step);
    logic [3:0] bits;
    do
      bits = 4'($urandom());
    while ($countones(bits) != step);
    return bits;
  endfunction

  // One core cycle. Inputs change 100 ps after the rising edge, and axi_phase is high in every
  // other cycle. A write holds its clear for the two cycles of one cfg_clk cycle.
  task automatic tick(int which = 0, int step = 0, bit write = 1'b0);
    line_valid = step > 0 && which < 2;
    line_tag = 7'($urandom());
    line_region = 8'($urandom());
    event_position = 20'($urandom());
    event_corrected = which == 0 ? codewords(step) : 4'd0;
    event_uncorrectable = which == 1 ? codewords(step) : 4'd0;
    mismatch_event = which == 2 && step > 0;
    clear_corrected = write && which == 0;
    clear_uncorrectable = write && which == 1;
    clear_mismatch = write && which == 2;
    @(posedge clk);
    #0.1;
    axi_phase = ~axi_phase;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      tick();
  endtask

  // Two to the 32 events cannot be simulated, so the counter is preset through the instance.
  // After the release it holds the forced value until its next update.
  task automatic preset(int which, logic [31:0] value);
    preset_value = value;
    case (which)
      0:       force dut.corrected_count = preset_value;
      1:       force dut.uncorrectable_count = preset_value;
      default: force dut.mismatch_count = preset_value;
    endcase
    #0.1;
    case (which)
      0:       release dut.corrected_count;
      1:       release dut.uncorrectable_count;
      default: release dut.mismatch_count;
    endcase
  endtask

  // cycles from the one that shows an event to the edge that counts it
  task automatic measure_lag(int which);
    logic [31:0] start;
    int cycles;
    idle(4);
    start = count(which);
    tick(which, 1);
    cycles = 0;
    while (count(which) === start && cycles < 8) begin
      tick();
      cycles++;
    end
    check(count(which) === start + 1, $sformatf("%s: one event not counted", names[which]));
    if (lag < 0)
      lag = cycles;
    check(cycles == lag, $sformatf("%s: event counted %0d cycles after its cycle, %0d for CORRECTED", names[which],
                                   cycles, lag));
  endtask

  task automatic count_step(int which, int step, logic [31:0] expected, string what);
    tick(which, step);
    idle(lag + 1);
    check(count(which) === expected, $sformatf("%s %s: 0x%08h, expected 0x%08h", names[which], what, count(which),
                                               expected));
  endtask

  // A write takes effect at the edge that ends its cycle with axi_phase high. With step above 0
  // the counter counts that many events at the same edge.
  task automatic write_at_step(int which, int step, string what);
    logic [31:0] held;
    int first;
    first = lag > 1 ? -lag : -1;
    idle(2);
    if (axi_phase != ((first % 2) == 0))
      idle(1);
    held = count(which);
    for (int k = first; k <= 0; k++) begin
      tick(which, k == -lag ? step : 0, k >= -1);
      if (k == -1)
        check(count(which) === held, $sformatf("%s %s: 0x%08h after the cycle with axi_phase low, expected 0x%08h",
                                               names[which], what, count(which), held));
    end
    idle(lag + 1);
    check(count(which) === 32'(step), $sformatf("%s %s: 0x%08h, expected %0d", names[which], what, count(which),
                                                step));
  endtask

  task automatic saturation(int which);
    logic [31:0] others [3];
    int step;
    step = steps[which];
    for (int k = 0; k < 3; k++)
      others[k] = count(k);

    // counting up to and into saturation
    idle(lag + 2);
    preset(which, 32'hffff_fff0);
    count_step(which, 1, 32'hffff_fff1, "after a preset");
    preset(which, 32'hffff_ffff - step);
    count_step(which, step, 32'hffff_ffff, "counted up to 0xFFFFFFFF");
    preset(which, 32'hffff_ffff - step + 1);
    count_step(which, step, 32'hffff_ffff, "counted past 0xFFFFFFFF");
    count_step(which, step, 32'hffff_ffff, "saturated and counted");
    idle(8);
    check(count(which) === 32'hffff_ffff, $sformatf("%s saturated: 0x%08h", names[which], count(which)));

    // writes while saturated
    write_at_step(which, step, "written while saturated at the edge of a step");
    count_step(which, 1, 32'(step + 1), "counting after a write");
    for (int s = 1; s < step; s++) begin
      preset(which, 32'hffff_ffff);
      write_at_step(which, s, $sformatf("written while saturated at the edge of a step of %0d", s));
    end
    preset(which, 32'hffff_ffff);
    write_at_step(which, 0, "written while saturated with no step");
    count_step(which, step, 32'(step), "counting after a write");

    for (int k = 0; k < 3; k++)
      if (k != which)
        check(count(k) === others[k], $sformatf("%s changed by events of %s", names[k], names[which]));
  endtask

  initial begin
    idle(4);
    rst = 1'b0;
    idle(2);
    for (int which = 0; which < 3; which++)
      check(count(which) === 32'd0, $sformatf("%s after reset: 0x%08h", names[which], count(which)));
    for (int which = 0; which < 3; which++)
      measure_lag(which);
    if (lag >= 0 && lag <= 4)
      for (int which = 0; which < 3; which++)
        saturation(which);
    else
      check(0, "no event latency to place a write against");
    $display("lcp_error_log: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
