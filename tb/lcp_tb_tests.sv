package lcp_tb_tests;

  import lcp_tb_code::*;
  import lcp_tb_log::*;
  import lcp_tb_axi::*;
  import lcp_tb_board::*;

  // registers
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CORRECTED_ADDRESS = 12'h010;
  localparam logic [11:0] UNCORRECTABLE_ADDRESS = 12'h014;
  localparam logic [11:0] MISMATCH_ADDRESS = 12'h018;
  localparam logic [11:0] FIRST_ERROR_ADDRESS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4c43_5001;
  localparam logic [31:0] FIRST_ERROR_FIELDS = 32'h1f7f_f7f3;
  localparam int AXI_LIMIT = 400;

  // an error log event of a timed case, by the edge that counts it
  typedef struct {
    int          at;
    int          arrival;
    logic [6:0]  tag;
    int          corrected;
    int          uncorrectable;
    int          mismatch;
    bit          capture;
    logic [31:0] first_error;
    bit          host_edge;
  } log_event_t;

  class lcp_tests;

    lcp_board    board;
    axi_master   axi;

    // the bench triggers cycle once a core cycle, after it has driven its inputs
    event        cycle;
    int          now;
    bit          sch_valid;
    bit          host_valid;
    bit          arvalid_pin;
    int          power_edges;
    real         core_period;
    bit          settled;
    int          planned_tag;
    bit          cfg_edge;
    int          bvalid_raised;
    int          rvalid_raised;

    // requests to the bench
    event        stop;
    event        reset_go;
    event        reset_done;
    bit          reset_power;
    bit          reset_core;
    bit          reset_cfg;
    real         reset_fraction;
    event        rate_go;
    event        rate_done;
    bit          rate_select;

    function new(lcp_board board_handle, axi_master axi_handle);
      board = board_handle;
      axi = axi_handle;
      core_period = 1.0;
    endfunction

    // waiting
    task cycles(int count);
      repeat (count) @(cycle);
    endtask

    // a check that stops the run hands over to the bench, which ends it
    task give_up(string check, string detail);
      fail(check, detail);
      ->stop;
      forever
        @(cycle);
    endtask

    task wait_idle(int limit, string what);
      int waited;
      waited = 0;
      while (!(board.idle() && !axi.busy())) begin
        @(cycle);
        waited++;
        if (waited > limit)
          give_up("progress", $sformatf("%s not done after %0d cycles", what, limit));
      end
    endtask

    task wait_reads(int target, int limit, string what);
      int waited;
      waited = 0;
      while (board.reads_accepted < target) begin
        @(cycle);
        waited++;
        if (waited > limit)
          give_up("progress", $sformatf("%s: %0d of %0d reads accepted after %0d cycles", what, board.reads_accepted,
                                        target, limit));
      end
    endtask

    // requests
    task issue(request_t request);
      if (!request.write)
        planned_tag = (planned_tag + board.lines_of(request.mirror)) % 128;
      board.requests.push_back(request);
    endtask

    // every word of a line drawn apart, so that the two halves of a mirrored write differ
    task offer_lines(int count);
      line_t line;
      for (int k = 0; k < count; k++) begin
        for (int w = 0; w < 16; w++)
          line[32 * w +: 32] = $urandom();
        board.offer_lines.push_back(line);
      end
    endtask

    task issue_write(bit mirror, logic [7:0] region);
      offer_lines(board.lines_of(mirror));
      issue(board.write_request(mirror, region));
    endtask

    function logic [11:0] region_address(int region);
      return 12'h400 + 12'(4 * region);
    endfunction

    task wait_op(axi_op op, int limit);
      int waited;
      waited = 0;
      while (!op.done()) begin
        @(cycle);
        waited++;
        if (waited > limit)
          give_up("axi progress", $sformatf("access to 0x%03h not answered after %0d cycles",
                                            op.do_write ? op.write_address : op.read_address, limit));
      end
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] response = 2'd0,
                             logic [3:0] strobe = 4'hf);
      axi_op op;
      op = axi_op::write_op(address, data, strobe);
      axi.submit(op);
      wait_op(op, AXI_LIMIT);
      if (op.write_response !== response)
        fail("axi write response", $sformatf("write to 0x%03h answered %0d, expected %0d", address,
                                             op.write_response, response));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      axi_op op;
      op = axi_op::read_op(address);
      axi.submit(op);
      wait_op(op, AXI_LIMIT);
      if (op.read_response !== 2'd0)
        fail("axi read response", $sformatf("read of 0x%03h answered %0d", address, op.read_response));
      data = op.read_data;
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value)
        fail(what, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, value));
    endtask

    task region_write(int region, logic [31:0] value);
      reg_write(region_address(region), value);
      board.region_value[region] = value;
      board.region_unsure[region] = 0;
    endtask

    task region_check(int region, string what);
      logic [31:0] data;
      reg_read(region_address(region), data);
      if (board.region_unsure[region] && (data === board.region_value[region] || data === board.region_other[region]))
      begin
        board.region_value[region] = data;
        board.region_unsure[region] = 0;
      end
      if (data !== board.region_value[region])
        fail(what, $sformatf("region %0d reads 0x%08h, expected 0x%08h%s", region, data, board.region_value[region],
                             board.region_unsure[region] ? $sformatf(" or 0x%08h", board.region_other[region]) : ""));
      board.region_unsure[region] = 0;
    endtask

    // the lower bound counts events known before the read, the upper one events possible until its answer
    task counter_check(int which, string what);
      logic [11:0] address;
      logic [31:0] data;
      longint low;
      longint high;
      address = CORRECTED_ADDRESS + 12'(4 * which);
      low = board.counter_low(which);
      reg_read(address, data);
      high = board.counter_high(which);
      if (data < low || data > high)
        fail(what, low == high ? $sformatf("0x%03h reads %0d, expected %0d", address, data, low) :
                                 $sformatf("0x%03h reads %0d, expected %0d to %0d", address, data, low, high));
    endtask

    task log_check(string what);
      logic [31:0] data;
      counter_check(0, {what, ", corrected count"});
      counter_check(1, {what, ", uncorrectable count"});
      counter_check(2, {what, ", mismatch count"});
      reg_read(FIRST_ERROR_ADDRESS, data);
      if (board.first_state == 0 && data[0] !== 1'b0)
        fail({what, ", first error"}, $sformatf("FIRST_ERROR 0x%08h valid with no error since the clear", data));
      else if (board.first_state == 0 && board.first_kept_known && data !== board.first_kept)
        fail({what, ", first error"}, $sformatf("FIRST_ERROR 0x%08h after a clear, expected 0x%08h", data,
                                                board.first_kept));
      if (board.first_state == 1 && (data & board.first_mask) !== (board.first_value & board.first_mask))
        fail({what, ", first error"}, $sformatf("FIRST_ERROR 0x%08h, expected 0x%08h in the bits 0x%08h", data,
                                                board.first_value, board.first_mask));
    endtask

    // clears: 0 corrected, 1 uncorrectable, 2 mismatch
    task counter_clear(int which);
      axi_op op;
      op = axi_op::write_op(CORRECTED_ADDRESS + 12'(4 * which), $urandom(), 4'hf);
      board.clear_started(which);
      axi.submit(op);
      wait_op(op, AXI_LIMIT);
      board.clear_finished(which, op.write_done_edge);
      if (op.write_response !== 2'd0)
        fail("axi write response", "counter clear not answered OKAY");
    endtask

    task log_clear();
      for (int which = 0; which < 3; which++)
        counter_clear(which);
      first_error_clear();
    endtask

    // a clear writes bit 0 alone, so with no error in flight the other bits read back as they were
    task first_error_clear();
      int released;
      bit in_flight;
      logic [31:0] data;
      in_flight = 0;
      foreach (board.expected[i])
        if (board.expected[i].events > 0)
          in_flight = 1;
      released = board.event_lines_released;
      if (!in_flight) begin
        reg_read(FIRST_ERROR_ADDRESS, data);
        board.first_kept = data & 32'hffff_fffe;
        board.first_kept_known = board.event_lines_released == released;
      end
      reg_write(FIRST_ERROR_ADDRESS, $urandom());
      board.first_error_cleared();
      if (in_flight || board.event_lines_released != released) begin
        board.first_state = 2;
        board.first_kept_known = 0;
      end
    endtask

    task setup_regions();
      region_write(REGION_FAILED_3, board.entry(1, 3, $urandom_range(0, 1)));
      region_write(REGION_FAILED_12, board.entry(1, 12, $urandom_range(0, 1)));
      region_write(REGION_MIRROR_0, board.entry(2, $urandom_range(0, 31), 0));
      region_write(REGION_MIRROR_1, board.entry(2, $urandom_range(0, 31), 1));
      region_write(REGION_RESERVED, board.entry(3, 3, $urandom_range(0, 1)));
      region_write(REGION_FAILED_25, board.entry(1, 25, $urandom_range(0, 1)));
      region_write(REGION_FAILED_0, board.entry(1, 0, $urandom_range(0, 1)));
      region_write(REGION_FAILED_19, board.entry(1, 19, $urandom_range(0, 1)));
      region_write(REGION_MIRROR_1B, board.entry(2, $urandom_range(0, 31), 1));
      for (int r = 1; r <= 9; r++)
        region_check(r, "region setup");
    endtask

    // resets and rate switches are driven by the bench at the pins
    task reset(bit power, bit core, bit cfg, real fraction);
      reset_power = power;
      reset_core = core;
      reset_cfg = cfg;
      reset_fraction = fraction;
      ->reset_go;
      @(reset_done);
    endtask

    task rate(bit select);
      wait_idle(2000, "traffic before a rate switch");
      rate_select = select;
      ->rate_go;
      @(rate_done);
    endtask

    task wait_walk();
      logic [31:0] status;
      int waited;
      cycles(8);
      waited = 0;
      do begin
        reg_read(STATUS_ADDRESS, status);
        waited++;
        if (waited > 100)
          give_up("region table walk", "STATUS bit 0 still set");
      end while (status[0] !== 1'b0);
      if (power_edges < 256)
        fail("region table walk", $sformatf("walk reported done %0d cycles after reset", power_edges));
    endtask

    task start_run();
      planned_tag = 0;
      wait_walk();
      settled = 1;
      reg_expect(ID_ADDRESS, ID_VALUE, "ID register");
      reg_expect(STATUS_ADDRESS, 32'h0, "STATUS register");
      setup_regions();
    endtask

    // the code against the reference model's vectors
    logic [335:0] decode_vectors [0:4095];
    logic [291:0] encode_vectors [0:1023];

    task check_vectors();
      word_t result;
      int status;
      int position;
      int mode;
      int checked;
      logic [335:0] vector;
      logic [291:0] encoding;
      for (int i = 0; i < 4096; i++)
        decode_vectors[i] = '1;
      for (int i = 0; i < 1024; i++)
        encode_vectors[i] = '1;
      $readmemh("tests/cases/decode_vectors.hex", decode_vectors);
      $readmemh("tests/cases/encode_vectors.hex", encode_vectors);
      checked = 0;
      for (int i = 0; i < 4096; i++) begin
        vector = decode_vectors[i];
        if (vector[335:332] > 4'd3) begin
          fail("decode vectors", $sformatf("line %0d missing or unreadable", i + 1));
          break;
        end
        case (vector[335:332])
          4'd1: mode = DECODE_FAILED;
          4'd2: mode = DECODE_MIRRORED;
          default: mode = DECODE_NORMAL;
        endcase
        lcp_code::decode(mode, vector[331:324], vector[323:164], result, status, position);
        if (result !== vector[163:4] || status != vector[3:0])
          fail("decode vectors", $sformatf("line %0d: status %0d word %h, expected status %0d word %h", i + 1, status,
                                           result, vector[3:0], vector[163:4]));
        else
          checked++;
      end
      for (int i = 0; i < 1024; i++) begin
        encoding = encode_vectors[i];
        if (encoding[291:288] != 4'd0 && encoding[291:288] != 4'd2) begin
          fail("encode vectors", $sformatf("line %0d missing or unreadable", i + 1));
          break;
        end
        if (encoding[291:288] == 4'd2)
          result = {80'b0, lcp_code::encode_mirrored(encoding[223:160])};
        else
          result = lcp_code::encode_lockstep(encoding[287:160]);
        if (result !== encoding[159:0])
          fail("encode vectors", $sformatf("line %0d: %h, expected %h", i + 1, result, encoding[159:0]));
        else
          checked++;
      end
      $display("bench: %0d of 5120 code vectors agree", checked);
    endtask

    task issue_mixed(int count, int error_percent);
      request_t request;
      for (int k = 0; k < count; k++) begin
        request = board.mixed_request(error_percent);
        if (request.write)
          offer_lines(board.lines_of(request.mirror));
        issue(request);
      end
    endtask

    // lines lost in a core reset leave queued writes short of data
    task refill_write_lines();
      int needed;
      needed = 0;
      foreach (board.requests[i])
        if (board.requests[i].write)
          needed += board.lines_of(board.requests[i].mirror);
      if (needed > board.offer_lines.size())
        offer_lines(needed - board.offer_lines.size());
    endtask

    task wait_writes(int target, int limit, string what);
      int waited;
      waited = 0;
      while (board.writes_accepted < target) begin
        @(cycle);
        waited++;
        if (waited > limit)
          give_up("progress", $sformatf("%s: write not accepted after %0d cycles", what, limit));
      end
    endtask

    task wait_queued(int count, int limit);
      int waited;
      waited = 0;
      while (board.queued.size() != count || board.offer_lines.size() != 0) begin
        @(cycle);
        waited++;
        if (waited > limit)
          give_up("progress", $sformatf("write queue holds %0d lines, expected %0d", board.queued.size(), count));
      end
    endtask

    // cycles in which the bench held host_rd_ready low are taken out of the span
    task check_throughput(int group, int reads, real per_read, string what, int stalls = 0);
      int lines;
      int span;
      board.group_figures(group, lines, span);
      if (stalls > 0)
        $display("bench: %s, %0d lines in %0d cycles, %0d of them stalled", what, lines, span, stalls);
      else
        $display("bench: %s, %0d lines in %0d cycles", what, lines, span);
      if (span - stalls > per_read * reads)
        fail(what, $sformatf("%0d reads took %0d cycles at the host, more than %0.1f a read", reads, span - stalls,
                             per_read));
    endtask

    // a lockstep read of the sustained phases, one codeword in 32 with a single-symbol error
    function request_t workload_read(int group, int error_offset, inout int codeword);
      request_t request;
      request = board.read_request(0, 0, board.normal_region());
      request.group = group;
      for (int c = 0; c < 8; c++) begin
        if (codeword % 32 == error_offset)
          board.add_error(request, c, $urandom_range(0, 19), board.nonzero());
        codeword++;
      end
      return request;
    endfunction

    // reorder buffer write edge E9, counted from the line's last beat
    localparam int REORDER_EDGE = 9;

    task test_workload();
      request_t request;
      request_t window [$];
      int lines;
      int span;
      int codeword;
      int error_offset;
      int delays [2];
      int other;
      realtime offered;
      realtime finished;
      int waited;
      int stall_edge;
      int stalls;
      int taken_before;
      int stored;
      int least_written;
      int least_read;
      int through_macros;
      int macro_writes [8];
      int macro_reads [8];
      start_run();
      board.phy.fixed_delay[0] = $urandom_range(8, 40);
      do
        board.phy.fixed_delay[1] = $urandom_range(8, 40);
      while (board.phy.fixed_delay[1] == board.phy.fixed_delay[0]);
      delays = board.phy.fixed_delay;
      board.host_ready_percent = 100;

      // one codeword in 32 with a single-symbol error
      error_offset = $urandom_range(0, 31);
      codeword = 0;
      for (int i = 0; i < 1000; i++)
        issue(workload_read(1, error_offset, codeword));
      wait_idle(4000, "workload");
      board.group_figures(1, lines, span);
      if (lines != 2000)
        fail("workload", $sformatf("%0d lines returned, expected 2000", lines));
      $display("FIGURE cycles_per_read %0.3f", span / 1000.0);

      // Reads issued alone give the latency without contention. A lockstep slot with more
      // codewords asking for a correction unit than there are units adds one cycle, so the
      // failed-device reads and the slots with three or four errors are the slow cases.
      board.phy.fixed_delay[0] = 0;
      board.phy.fixed_delay[1] = 0;
      for (int i = 0; i < 36; i++) begin
        case (i % 12)
          1: begin
            request = board.read_request(0, 0, board.normal_region());
            board.spoil(request, 7, 1);
          end
          2: begin
            request = board.read_request(0, 0, REGION_FAILED_3);
            for (int c = 0; c < 8; c++) begin
              board.add_error(request, c, 3, board.nonzero());
              board.add_error(request, c, 11, board.nonzero());
            end
          end
          3: request = board.read_request(1, 0, REGION_MIRROR_0);
          4: request = board.read_request(1, 1, REGION_MIRROR_1);
          5: begin
            request = board.read_request(0, 0, board.normal_region());
            board.spoil_slot(request, 0, 2, i > 12);
            board.spoil_slot(request, 1, 2, 0);
          end
          6: begin
            request = board.read_request(0, 0, board.normal_region());
            board.spoil_slot(request, 0, 3, 0);
          end
          7: begin
            request = board.read_request(0, 0, board.normal_region());
            board.spoil_slot(request, 1, 4, i > 12);
          end
          8: begin
            request = board.read_request(0, 0, board.normal_region());
            board.spoil_slot(request, 0, 3, 1);
            board.spoil_slot(request, 1, 4, 0);
          end
          9: request = board.read_request(0, 0, i > 12 ? 8'(REGION_FAILED_19) : 8'(REGION_FAILED_12));
          10: begin
            request = board.read_request(1, i > 12, board.mirrored_region(i > 12));
            for (int c = 0; c < 8; c++)
              board.spoil(request, c, 1);
          end
          11: begin
            request = board.read_request(0, 0, board.normal_region());
            board.spoil_slot(request, 1, 3, 1);
          end
          default: request = board.read_request(0, 0, board.normal_region());
        endcase
        request.isolated = 1;
        issue(request);
        wait_idle(400, "latency read");
      end
      if (board.latency_samples != 36)
        fail("workload", $sformatf("%0d latency samples, expected 36", board.latency_samples));
      $display("FIGURE read_latency %0d", board.latency_max);

      // Reads are shuffled in windows of 16, as a scheduler that reorders for banks issues them.
      // The tags still follow the issue order, because a read out of sequence is a mismatch.
      board.phy.fixed_delay = delays;
      codeword = 0;
      for (int first = 0; first < 1000; first += 16) begin
        window.delete();
        for (int i = first; i < first + 16 && i < 1000; i++)
          window.push_back(workload_read(2, error_offset, codeword));
        for (int k = window.size() - 1; k > 0; k--) begin
          other = $urandom_range(0, k);
          request = window[k];
          window[k] = window[other];
          window[other] = request;
        end
        foreach (window[k])
          issue(window[k]);
      end
      wait_idle(4000, "reordered workload");
      board.group_figures(2, lines, span);
      if (lines != 2000)
        fail("reordered workload", $sformatf("%0d lines returned, expected 2000", lines));
      check_throughput(2, 1000, 2.0, "reordered workload");
      board.group_times(2, offered, finished);
      $display("FIGURE cycles_per_read_reordered %0.3f", span / 1000.0);
      $display("FIGURE reorder_start_ns %0.3f", offered / 1ns);
      $display("FIGURE reorder_end_ns %0.3f", finished / 1ns);

      // The host drops ready for one cycle once the first lines are out. The head then stays
      // one line behind the arrivals, so each later line is written into the reorder macros and
      // read from them, which the macros' port edges must show.
      for (int m = 0; m < 8; m++) begin
        macro_writes[m] = lcp_log::reorder_writes[m];
        macro_reads[m] = lcp_log::reorder_reads[m];
      end
      codeword = 0;
      board.timed_group = 3;
      for (int i = 0; i < 1000; i++)
        issue(workload_read(3, error_offset, codeword));
      waited = 0;
      while (!board.group_lines.exists(3)) begin
        @(cycle);
        waited++;
        if (waited > 400)
          give_up("progress", "held workload: no line at the host after 400 cycles");
      end
      stall_edge = now + 2;
      board.host_drops[stall_edge] = 1;
      stalls = 1;
      while (now < stall_edge)
        @(cycle);
      taken_before = board.lines_taken;
      wait_idle(4000, "held workload");
      board.group_figures(3, lines, span);
      if (lines != 2000)
        fail("held workload", $sformatf("%0d lines returned, expected 2000", lines));
      check_throughput(3, 1000, 2.0, "held workload", stalls);

      // the line shown at the stall, the one in the skid register and the one in the bypass
      // register are the only lines after the stall that the macros do not hold
      stored = board.lines_taken - taken_before - 3;

      // A line written after the stall's edge finds the head one line back, so it goes into the
      // macros and shows 12 cycles after its last beat, not 11. Lines written up to that edge
      // can be late only because the stall held them in the host output stage.
      through_macros = 0;
      foreach (board.timed_arrival[i])
        if (board.timed_arrival[i] + REORDER_EDGE > stall_edge && board.timed_shown[i] - board.timed_arrival[i] == 12)
          through_macros++;
      $display("bench: held workload, %0d lines after the stall, %0d of them through the reorder macros by their latency",
               stored, through_macros);
      if (through_macros < stored)
        fail("held workload", $sformatf("%0d lines after the stall, but only %0d shown 12 cycles after their last beat",
                                        stored, through_macros));

      // the macros' port edges, where their monitors are compiled in
      if (lcp_log::reorder_macros != 0) begin
        least_written = stored + 1;
        least_read = stored + 1;
        for (int m = 0; m < 8; m++) begin
          if (lcp_log::reorder_writes[m] - macro_writes[m] < least_written)
            least_written = lcp_log::reorder_writes[m] - macro_writes[m];
          if (lcp_log::reorder_reads[m] - macro_reads[m] < least_read)
            least_read = lcp_log::reorder_reads[m] - macro_reads[m];
          if (lcp_log::reorder_writes[m] - macro_writes[m] != through_macros ||
              lcp_log::reorder_reads[m] - macro_reads[m] != through_macros)
            fail("held workload", $sformatf("reorder macro %0d took %0d writes and %0d reads, %0d lines by their latency",
                                            m, lcp_log::reorder_writes[m] - macro_writes[m],
                                            lcp_log::reorder_reads[m] - macro_reads[m], through_macros));
        end
        $display("bench: held workload, %0d lines after the stall, least writes %0d and reads %0d of a reorder macro",
                 stored, least_written, least_read);
        if (lcp_log::reorder_macros != 8 || least_written < stored || least_read < stored)
          fail("held workload", $sformatf({"%0d lines after the stall, but a reorder macro took %0d writes and %0d ",
                                           "reads (%0d macros counted)"}, stored, least_written, least_read,
                                          lcp_log::reorder_macros));
      end else
        $display("bench: held workload, reorder macros not counted without their monitors");

      board.group_times(3, offered, finished);
      $display("FIGURE cycles_per_read_held %0.3f", (span - stalls) / 1000.0);
      $display("FIGURE held_start_ns %0.3f", offered / 1ns);
      $display("FIGURE held_end_ns %0.3f", finished / 1ns);
    endtask

    // one corrected and one uncorrectable codeword
    task issue_spoiled(request_t request);
      int first;
      first = $urandom_range(0, 7);
      board.spoil(request, first, 1);
      board.spoil(request, (first + $urandom_range(1, 7)) % 8, 2);
      issue(request);
    endtask

    // one read alone after a clear, with the counts and the capture given exactly
    task log_alone(request_t request, int corrected, int uncorrectable, int mismatch, logic [31:0] first_error,
                   string what);
      logic [31:0] data;
      log_clear();
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, what);
      reg_expect(CORRECTED_ADDRESS, corrected, {what, ", corrected count"});
      reg_expect(UNCORRECTABLE_ADDRESS, uncorrectable, {what, ", uncorrectable count"});
      reg_expect(MISMATCH_ADDRESS, mismatch, {what, ", mismatch count"});
      reg_read(FIRST_ERROR_ADDRESS, data);
      if ((data & FIRST_ERROR_FIELDS) !== first_error)
        fail({what, ", first error"}, $sformatf("FIRST_ERROR 0x%08h, expected 0x%08h", data, first_error));
    endtask

    task first_error_single(request_t request, string what);
      first_error_clear();
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, what);
      log_check(what);
    endtask

    task test_code();
      request_t request;
      int positions [4];
      int failed_regions [4];
      int failed_devices [4];
      int c;
      int p;
      symbol_t value;
      start_run();
      check_vectors();
      board.host_ready_percent = 90;

      // normal mode: every position corrected
      for (p = 0; p < 20; p++) begin
        request = board.read_request(0, 0, board.normal_region());
        for (c = 0; c < 8; c++)
          board.add_error(request, c, p, board.nonzero());
        board.expect_outcome(request, CORRECTED, "single symbol");
        issue(request);
      end

      // two and three symbols are never miscorrected
      for (int count = 2; count <= 3; count++)
        for (int i = 0; i < 6; i++) begin
          request = board.read_request(0, 0, board.normal_region());
          for (c = 0; c < 8; c++) begin
            board.pick_positions(count, 20, -1, positions);
            for (int k = 0; k < count; k++)
              board.add_error(request, c, positions[k], board.nonzero());
          end
          board.expect_outcome(request, UNCORRECTABLE, "two or three symbols");
          issue(request);
        end

      // the reserved mode and a failed device above 19 decode as normal
      foreach (failed_regions[i])
        failed_regions[i] = 0;
      for (int i = 0; i < 2; i++) begin
        request = board.read_request(0, 0, i == 0 ? 8'(REGION_RESERVED) : 8'(REGION_FAILED_25));
        for (c = 0; c < 8; c++)
          board.add_error(request, c, $urandom_range(0, 19), board.nonzero());
        board.expect_outcome(request, CORRECTED, "normal decoding of mode 3 or device 25");
        issue(request);
        request = board.read_request(0, 0, i == 0 ? 8'(REGION_RESERVED) : 8'(REGION_FAILED_25));
        for (c = 0; c < 8; c++) begin
          board.add_error(request, c, 3, board.nonzero());
          board.add_error(request, c, 12, board.nonzero());
        end
        board.expect_outcome(request, UNCORRECTABLE, "normal decoding of mode 3 or device 25");
        issue(request);
      end

      // three erroneous codewords in a slot are served in two rounds
      for (int i = 0; i < 12; i++) begin
        request = board.read_request(0, 0, board.normal_region());
        board.spoil_slot(request, i % 2, 3, i >= 6);
        if (i % 3 == 0)
          board.spoil_slot(request, 1 - i % 2, 3, 0);
        issue(request);
      end
      wait_idle(3000, "normal-mode reads");
      log_check("normal mode");

      // device 3 failed and an equal error on device 12, so S0 is zero
      request = board.read_request(0, 0, REGION_FAILED_3);
      for (c = 0; c < 8; c++) begin
        value = board.nonzero();
        board.add_error(request, c, 3, value);
        board.add_error(request, c, 12, value);
      end
      board.expect_outcome(request, CORRECTED, "failed device with an equal error");
      issue(request);

      // the failed device alone, and no error at all
      request = board.read_request(0, 0, REGION_FAILED_3);
      for (c = 0; c < 8; c++)
        board.add_error(request, c, 3, board.nonzero());
      board.expect_outcome(request, CORRECTED, "failed device alone");
      issue(request);
      request = board.read_request(0, 0, REGION_FAILED_3);
      board.expect_outcome(request, CLEAN, "failed device without error");
      issue(request);

      // the failed device and one more symbol, at every other position
      for (p = 0; p < 20; p++) begin
        if (p == 3)
          continue;
        request = board.read_request(0, 0, REGION_FAILED_3);
        for (c = 0; c < 8; c++) begin
          board.add_error(request, c, 3, board.nonzero());
          board.add_error(request, c, p, board.nonzero());
        end
        board.expect_outcome(request, CORRECTED, "failed device and one symbol");
        issue(request);
      end

      // other failed devices, with a further error or with it alone
      failed_regions = '{REGION_FAILED_12, REGION_FAILED_0, REGION_FAILED_19, REGION_FAILED_3};
      failed_devices = '{12, 0, 19, 3};
      for (int i = 0; i < 4; i++) begin
        request = board.read_request(0, 0, 8'(failed_regions[i]));
        for (c = 0; c < 8; c++) begin
          board.pick_positions(1, 20, failed_devices[i], positions);
          if (i < 3)
            board.add_error(request, c, failed_devices[i], board.nonzero());
          board.add_error(request, c, positions[0], board.nonzero());
        end
        board.expect_outcome(request, CORRECTED, "failed device and one symbol");
        issue(request);
      end

      // the failed device and two more symbols are never miscorrected
      for (int i = 0; i < 4; i++) begin
        request = board.read_request(0, 0, i % 2 ? 8'(REGION_FAILED_3) : 8'(REGION_FAILED_12));
        for (c = 0; c < 8; c++) begin
          board.pick_positions(2, 20, i % 2 ? 3 : 12, positions);
          board.add_error(request, c, i % 2 ? 3 : 12, board.nonzero());
          board.add_error(request, c, positions[0], board.nonzero());
          board.add_error(request, c, positions[1], board.nonzero());
        end
        board.expect_outcome(request, UNCORRECTABLE, "failed device and two symbols");
        issue(request);
      end
      wait_idle(3000, "failed-device reads");
      log_check("failed-device mode");

      // mirrored: every local position on both channels
      for (int q = 0; q < 10; q++)
        for (int chan = 0; chan < 2; chan++) begin
          request = board.read_request(1, chan, board.mirrored_region(chan));
          for (c = 0; c < 8; c++)
            board.add_error(request, c, q, board.nonzero());
          board.expect_outcome(request, CORRECTED, "mirrored single symbol");
          issue(request);
        end

      // two symbols in a half-codeword follow the decoding rules, miscorrection included
      for (int i = 0; i < 8; i++) begin
        request = board.read_request(1, i % 2, board.mirrored_region(i % 2));
        for (c = 0; c < 8; c++) begin
          board.pick_positions(2, 10, -1, positions);
          board.add_error(request, c, positions[0], board.nonzero());
          board.add_error(request, c, positions[1], board.nonzero());
        end
        board.expect_outcome(request, -1, "mirrored two symbols");
        issue(request);
      end
      wait_idle(3000, "mirrored reads");
      log_check("mirrored mode");

      // first error register
      log_clear();
      log_check("after clear");
      c = $urandom_range(0, 7);
      request = board.read_request(0, 0, board.normal_region());
      board.add_error(request, c, $urandom_range(0, 19), board.nonzero());
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "first error read");
      log_check("first corrected error");

      request = board.read_request(0, 0, board.normal_region());
      board.add_error(request, 2, 4, board.nonzero());
      board.add_error(request, 2, 15, board.nonzero());
      issue(request);
      wait_idle(400, "second error read");
      log_check("first error kept");

      first_error_clear();
      log_check("first error cleared");
      request = board.read_request(0, 0, board.normal_region());
      c = $urandom_range(0, 7);
      board.add_error(request, c, 1, board.nonzero());
      board.add_error(request, c, 17, board.nonzero());
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "uncorrectable read");
      log_check("first uncorrectable error");

      first_error_clear();
      request = board.read_request(1, 1, REGION_MIRROR_1);
      board.add_error(request, 4 + $urandom_range(0, 3), $urandom_range(0, 9), board.nonzero());
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "mirrored error read");
      log_check("first mirrored error");

      first_error_clear();
      request = board.read_request(0, 0, REGION_FAILED_3);
      board.add_error(request, $urandom_range(0, 7), 3, board.nonzero());
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "failed device read");
      log_check("first error on the failed device");

      first_error_clear();
      request = board.read_request(0, 0, REGION_FAILED_3);
      c = $urandom_range(0, 7);
      board.add_error(request, c, 3, board.nonzero());
      board.add_error(request, c, 16, board.nonzero());
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "failed device read");
      log_check("first error beside the failed device");

      // several codewords of one slot with events are captured by the lowest, also when the
      // slot waits for a second round of the correction units
      first_error_clear();
      request = board.read_request(0, 0, board.normal_region());
      for (c = 1; c < 4; c++)
        board.spoil(request, c, 1);
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "three corrected codewords");
      log_check("first of three corrected codewords");

      first_error_clear();
      request = board.read_request(0, 0, board.normal_region());
      board.spoil(request, 4, 2);
      board.spoil(request, 6, 1);
      board.spoil(request, 7, 1);
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "three erroneous codewords");
      log_check("first of three erroneous codewords");

      first_error_clear();
      request = board.read_request(0, 0, REGION_FAILED_12);
      board.add_error(request, 1, 12, board.nonzero());
      board.add_error(request, 3, 12, board.nonzero());
      board.add_error(request, 3, 5, board.nonzero());
      board.spoil(request, 6, 1);
      request.first_error_probe = 1;
      issue(request);
      wait_idle(400, "failed device read");
      log_check("first error of a failed-device read");

      // One corrected codeword per read, so that every position and every codeword index reaches
      // FIRST_ERROR. In failed-device mode every codeword asks for a correction unit, and the
      // codeword order is chosen so that both units report even and odd positions.
      for (int k = 0; k < 20; k++) begin
        request = board.read_request(0, 0, board.normal_region());
        board.add_error(request, k % 8, k, board.nonzero());
        first_error_single(request, $sformatf("first error at position %0d", k));
      end
      for (int k = 0; k < 20; k++) begin
        request = board.read_request(0, 0, REGION_FAILED_12);
        board.add_error(request, (k + k / 2) % 8, 12, board.nonzero());
        if (k != 12)
          board.add_error(request, (k + k / 2) % 8, k, board.nonzero());
        first_error_single(request, $sformatf("first error at position %0d beside the failed device", k));
      end
      for (int k = 0; k < 10; k++) begin
        request = board.read_request(1, k % 2, board.mirrored_region(k % 2));
        board.add_error(request, (k + 3) % 8, k, board.nonzero());
        first_error_single(request, $sformatf("first mirrored error at position %0d", k));
      end
    endtask

    // lockstep reads back to back at the rate that the DFI allows; errors 1 puts the failed
    // device and one more symbol in every codeword, 2 and 3 put that many erroneous codewords or
    // more into each slot of a normal region
    task sustained_lockstep(int group, int region, int errors, real per_read, string what);
      request_t request;
      int low_before;
      int start;
      int positions [4];
      board.phy.fixed_delay[0] = 12;
      board.phy.fixed_delay[1] = 23;
      low_before = board.ready_low_with_valid;
      start = now;
      for (int i = 0; i < 120; i++) begin
        request = board.read_request(0, 0, region == 0 ? board.normal_region() : 8'(region));
        if (errors == 1)
          for (int c = 0; c < 8; c++) begin
            board.pick_positions(1, 20, 3, positions);
            board.add_error(request, c, 3, board.nonzero());
            board.add_error(request, c, positions[0], board.nonzero());
          end
        else
          for (int h = 0; h < 2; h++)
            board.spoil_slot(request, h, errors == 2 ? 2 : $urandom_range(3, 4), $urandom_range(0, 5) == 0);
        request.group = group;
        issue(request);
      end
      wait_idle(2000, what);
      $display("bench: %s for %0d cycles, request held off in %0d", what, now - start,
               board.ready_low_with_valid - low_before);
      check_throughput(group, 120, per_read, what);
      if (per_read > 2.0 && now - start < 200)
        fail(what, "sustained for less than 200 cycles");
      if (per_read > 2.0 && board.ready_low_with_valid == low_before)
        fail("return buffer credits", $sformatf("sch_req_ready never dropped under %s", what));
    endtask

    task test_mirror();
      request_t request;
      int low_before;
      int start;
      int positions [4];
      int further;
      bit chan;
      start_run();
      board.host_ready_percent = 100;

      // both channels at once outrun the aligner, so the credits must hold requests off
      for (int phase = 0; phase < 2; phase++) begin
        board.phy.fixed_delay[0] = phase == 0 ? 10 : 0;
        board.phy.fixed_delay[1] = phase == 0 ? 10 : 0;
        board.phy.delay_low = 8;
        board.phy.delay_high = 16;
        low_before = board.ready_low_with_valid;
        start = now;
        for (int i = 0; i < 300; i++) begin
          chan = phase == 0 ? i % 2 : $urandom_range(0, 1);
          request = board.read_request(1, chan, board.mirrored_region(chan));
          if (i % 5 == 0)
            board.add_error(request, $urandom_range(0, 7), $urandom_range(0, 9), board.nonzero());
          request.group = 2 + 8 * phase;
          issue(request);
        end
        wait_idle(3000, "mirrored reads on both channels");
        $display("bench: mirrored reads on both channels for %0d cycles, request held off in %0d", now - start,
                 board.ready_low_with_valid - low_before);
        if (now - start < 200)
          fail("mirrored reads", "sustained for less than 200 cycles");
        if (board.ready_low_with_valid == low_before)
          fail("return buffer credits", "sch_req_ready never dropped under mirrored reads on both channels");
      end
      check_throughput(2, 300, 2.0, "mirrored reads on both channels");

      // each channel alone, at the rate the DFI delivers
      board.phy.fixed_delay[0] = 12;
      board.phy.fixed_delay[1] = 23;
      for (int channel = 0; channel < 2; channel++) begin
        for (int i = 0; i < 110; i++) begin
          request = board.read_request(1, channel, board.mirrored_region(channel));
          request.group = 3 + channel;
          issue(request);
        end
        wait_idle(1500, "mirrored reads on one channel");
        check_throughput(3 + channel, 110, 2.0, "mirrored reads on one channel");
      end

      // Every codeword of a failed-device read asks for a correction unit, so each slot takes two
      // rounds, the aligner drains one read per four cycles and the credits must hold the DFI off.
      sustained_lockstep(5, REGION_FAILED_3, 1, 4.0, "failed-device reads");

      // normal reads wait only with three or more codewords of one slot in error
      sustained_lockstep(7, 0, 2, 2.0, "normal reads with two codewords of each slot in error");
      sustained_lockstep(8, 0, 3, 4.0, "normal reads with three or four codewords of each slot in error");

      // mixed traffic with slots that wait and slots that do not
      board.phy.fixed_delay[0] = 0;
      board.phy.fixed_delay[1] = 0;
      board.phy.delay_high = 40;
      board.host_ready_percent = 85;
      board.valid_percent = 80;
      board.offer_percent = 80;
      for (int i = 0; i < 240; i++) begin
        request = board.unit_request();
        if (request.write)
          offer_lines(board.lines_of(request.mirror));
        issue(request);
      end
      wait_idle(3000, "mixed traffic with waiting slots");
      board.valid_percent = 100;
      board.offer_percent = 100;
      board.host_ready_percent = 100;
      board.phy.delay_high = 63;
      log_check("sustained reads");

      // Requests that disagree with their region entry or the tag sequence return every line as
      // uncorrectable, while the error log counts each codeword by its own decoding.
      board.host_ready_percent = 80;
      issue_spoiled(board.read_request(0, 0, REGION_MIRROR_0));
      issue_spoiled(board.read_request(0, 0, board.normal_region()));
      issue_spoiled(board.read_request(1, $urandom_range(0, 1), board.normal_region()));
      issue_spoiled(board.read_request(1, 1, REGION_MIRROR_0));
      issue_spoiled(board.read_request(1, 0, REGION_MIRROR_1));
      issue_spoiled(board.read_request(1, 0, REGION_MIRROR_0));
      issue_spoiled(board.read_request(1, $urandom_range(0, 1), REGION_FAILED_3));
      issue_spoiled(board.read_request(0, 0, REGION_MIRROR_1B));
      wait_idle(1000, "mismatched reads");
      log_check("mismatched reads");

      // tags out of sequence land on the lines the sequence expects
      request = board.read_request(0, 0, board.normal_region());
      request.tag_forced = 1;
      request.tag = planned_tag + 3;
      issue_spoiled(request);
      issue(board.read_request(0, 0, board.normal_region()));
      request = board.read_request(1, 1, REGION_MIRROR_1);
      request.tag_forced = 1;
      request.tag = planned_tag + 64;
      issue_spoiled(request);
      issue(board.read_request(1, 0, REGION_MIRROR_0));
      wait_idle(1000, "out-of-sequence reads");
      log_check("out-of-sequence tags");

      // the first error of a mismatched read alone, by its own decoding
      request = board.read_request(0, 0, REGION_MIRROR_1);
      board.add_error(request, 5, $urandom_range(0, 19), board.nonzero());
      first_error_single(request, "first error of a lockstep read to a mirrored region");
      request = board.read_request(1, 0, REGION_MIRROR_1);
      board.add_error(request, 2, $urandom_range(0, 9), board.nonzero());
      first_error_single(request, "first error of a mirrored read from the other channel");
      request = board.read_request(0, 0, board.normal_region());
      request.tag_forced = 1;
      request.tag = planned_tag + 9;
      board.spoil(request, 1, 2);
      first_error_single(request, "first error of a read out of sequence");

      // a read out of sequence keeps the decoding of its region's mode
      request = board.read_request(0, 0, REGION_FAILED_12);
      request.tag_forced = 1;
      request.tag = planned_tag + 1;
      for (int c = 0; c < 8; c++) begin
        board.pick_positions(1, 20, 12, positions);
        board.add_error(request, c, 12, board.nonzero());
        board.add_error(request, c, positions[0], board.nonzero());
        if (c == 0)
          further = positions[0];
      end
      board.expect_outcome(request, CORRECTED, "failed-device read out of sequence");
      log_alone(request, 8, 0, 1, {3'b0, 5'(further), 4'b0, 8'(REGION_FAILED_12), 1'b0, 7'(planned_tag), 4'b0001},
                "failed-device read out of sequence");

      // a half-burst with no read outstanding is dropped
      board.phy.spurious_cycle[0] = now + 4;
      board.phy.spurious_cycle[1] = now + 9;
      cycles(12);
      issue(board.read_request(0, 0, board.normal_region()));
      issue(board.read_request(1, 1, REGION_MIRROR_1));
      wait_idle(400, "reads after a stray half-burst");

      // return buffer credits at their limit on each channel
      board.host_ready_percent = 100;
      for (int channel = 0; channel < 2; channel++) begin
        credit_limit(channel, 0, "reads back to back");
        credit_limit(channel, 32, "the last read after a free cycle");
        credit_limit(channel, 26, "a free cycle before each read from the 26th");
      end
    endtask

    // a lockstep read whose other channel returns last keeps the aligner off this channel, so
    // exactly 32 reads fit, each taken when offered, and the 33rd needs both slots of that read;
    // reads from gap_from on wait for the one before, which leaves a cycle without a reservation
    task credit_limit(int channel, int gap_from, string what);
      request_t request;
      int accepted_before;
      int low_before;
      int low_at_limit;
      int arrival;
      int last_offer;
      int held;
      int taken_after;
      string case_name;
      case_name = $sformatf("%s on channel %0d", what, channel);
      wait_idle(1000, case_name);
      accepted_before = board.reads_accepted;
      low_before = board.ready_low_with_valid;
      low_at_limit = -1;
      for (int k = 1; k <= 33; k++) begin
        if (k == 1) begin
          request = board.read_request(0, 0, board.normal_region());
          request.delay[1 - channel] = 63;
        end else begin
          request = board.read_request(1, channel, board.mirrored_region(channel));
        end
        request.delay[channel] = 8;
        if (k > 1 && gap_from != 0 && k >= gap_from) begin
          wait_reads(accepted_before + k - 1, 100, case_name);
          if (k == 33)
            low_at_limit = board.ready_low_with_valid;
          cycles(1);
        end
        if (k == 32)
          last_offer = now;
        issue(request);
        if (k == 1) begin
          wait_reads(accepted_before + 1, 100, case_name);
          arrival = board.read_accept_edges[accepted_before] + 63;
        end
      end
      if (low_at_limit < 0) begin
        wait_reads(accepted_before + 32, 100, case_name);
        low_at_limit = board.ready_low_with_valid;
      end
      if (last_offer > arrival - 8)
        fail("bench case", $sformatf("%s: the 32nd read was offered only %0d cycles before the return", case_name,
                                     arrival - last_offer));
      wait_reads(accepted_before + 33, 150, case_name);
      held = 0;
      for (int i = accepted_before; i < accepted_before + 33; i++)
        if (board.read_accept_edges[i] <= arrival)
          held++;
      taken_after = board.read_accept_edges[accepted_before + 32] - arrival;
      $display("bench: credits with %s, %0d reads accepted before the return, the next %0d cycles after it", case_name,
               held, taken_after);
      if (held != 32)
        fail("return buffer credits", $sformatf("%s: %0d reads accepted before the return, expected 32", case_name,
                                                held));
      if (low_at_limit != low_before)
        fail("return buffer credits", $sformatf("%s: one of the first 32 reads offered and not taken in %0d cycles",
                                                case_name, low_at_limit - low_before));
      if (taken_after != 4)
        fail("return buffer credits", $sformatf("%s: the 33rd read accepted %0d cycles after the return, expected 4",
                                                case_name, taken_after));
      wait_idle(1000, case_name);
    endtask

    task test_writes();
      int accepted;
      int edges [$];
      start_run();
      board.host_ready_percent = 100;

      // a mirrored write needs exactly one queued line
      offer_lines(1);
      wait_queued(1, 32);
      cycles(4);
      accepted = board.writes_accepted;
      issue(board.write_request(1, REGION_MIRROR_0));
      wait_writes(accepted + 1, 32, "mirrored write with one line queued");
      wait_idle(100, "mirrored write");

      // a lockstep write waits for its second line
      offer_lines(1);
      wait_queued(1, 32);
      accepted = board.writes_accepted;
      issue(board.write_request(0, board.normal_region()));
      cycles(24);
      if (board.writes_accepted != accepted)
        fail("write ready rule", "lockstep write accepted with one line queued");
      offer_lines(1);
      wait_writes(accepted + 1, 32, "lockstep write after its second line");
      wait_idle(100, "lockstep write");

      // writes back to back are two cycles apart at the least
      for (int pair = 0; pair < 4; pair++) begin
        bit first_mirror;
        bit second_mirror;
        first_mirror = pair[0];
        second_mirror = pair[1];
        offer_lines(board.lines_of(first_mirror) + board.lines_of(second_mirror));
        wait_queued(board.lines_of(first_mirror) + board.lines_of(second_mirror), 32);
        accepted = board.writes_accepted;
        issue(board.write_request(first_mirror, first_mirror ? board.mirrored_region(0) : board.normal_region()));
        issue(board.write_request(second_mirror, second_mirror ? board.mirrored_region(1) : board.normal_region()));
        wait_writes(accepted + 2, 32, "writes back to back");
        edges = board.write_accept_edges;
        $display("bench: writes back to back accepted %0d cycles apart", edges[$] - edges[$ - 1]);
        wait_idle(100, "writes back to back");
      end

      // the write queue holds four lines
      offer_lines(6);
      cycles(30);
      if (board.queued.size() != 4)
        fail("write queue", $sformatf("holds %0d lines with six offered, expected 4", board.queued.size()));
      for (int k = 0; k < 3; k++)
        issue(board.write_request(0, board.normal_region()));
      wait_idle(200, "full write queue");

      // writes that disagree with their region entry are done as requested and counted
      issue_write(0, REGION_MIRROR_0);
      issue_write(1, board.normal_region());
      issue_write(1, REGION_FAILED_3);
      wait_idle(200, "mismatched writes");
      cycles(20);
      log_check("mismatched writes");

      // write data trickling in, so that writes wait for their lines
      board.offer_percent = 15;
      for (int k = 0; k < 40; k++) begin
        bit mirror;
        mirror = $urandom_range(0, 1);
        issue_write(mirror, mirror ? board.mirrored_region($urandom_range(0, 1)) : board.normal_region());
      end
      wait_idle(3000, "writes waiting for data");

      // random mix of reads and writes
      board.offer_percent = 70;
      board.host_ready_percent = 80;
      board.valid_percent = 70;
      issue_mixed(240, 5);
      wait_idle(3000, "mixed reads and writes");
      board.valid_percent = 100;
      issue_mixed(120, 5);
      wait_idle(3000, "mixed reads and writes");
    endtask

    task test_tags();
      request_t request;
      int hits;
      int start;
      int reads_before;
      bit chan;
      start_run();

      // one lockstep read at tag 0, the channels a cycle apart, the host not ready until both lines wait
      request = board.read_request(0, 0, board.normal_region());
      request.delay[0] = 9;
      request.delay[1] = 10;
      board.host_scripted = 1;
      board.host_window_from = 0;
      board.host_window_to = 0;
      board.host_release = now + 60;
      issue(request);
      wait_idle(200, "lockstep read behind a host stall");

      // lockstep, then mirrored on channel 1 and on channel 0, with a two-cycle host window moved over them
      for (int window = 0; window < 40; window++) begin
        start = now + 1;
        board.host_window_from = start + window;
        board.host_window_to = start + window + 2;
        board.host_release = start + 70;
        request = board.read_request(0, 0, board.normal_region());
        request.delay[0] = 8;
        request.delay[1] = 9;
        issue(request);
        request = board.read_request(1, 1, board.mirrored_region(1));
        request.delay[1] = 10;
        issue(request);
        request = board.read_request(1, 0, board.mirrored_region(0));
        request.delay[0] = 11;
        issue(request);
        wait_idle(200, "lockstep and two mirrored reads");
        if (board.read_accept_edges[$] - board.read_accept_edges[$ - 2] != 2)
          $display("bench: the three reads were accepted over %0d cycles",
                   board.read_accept_edges[$] - board.read_accept_edges[$ - 2] + 1);
      end

      // the same three reads with random return times and host windows
      for (int round = 0; round < 40; round++) begin
        start = now + 1;
        board.host_window_from = start + $urandom_range(0, 40);
        board.host_window_to = board.host_window_from + $urandom_range(1, 4);
        board.host_release = start + 80;
        chan = $urandom_range(0, 1);
        request = board.read_request(0, 0, board.normal_region());
        request.delay[0] = $urandom_range(8, 20);
        request.delay[1] = $urandom_range(8, 20);
        issue(request);
        request = board.read_request(1, chan, board.mirrored_region(chan));
        request.delay[chan] = $urandom_range(8, 24);
        issue(request);
        request = board.read_request(1, !chan, board.mirrored_region(!chan));
        request.delay[!chan] = $urandom_range(8, 24);
        issue(request);
        wait_idle(200, "lockstep and two mirrored reads");
      end
      board.host_scripted = 0;

      // lockstep and mirrored reads in any order, across tag 127
      board.host_ready_percent = 70;
      hits = 0;
      for (int i = 0; i < 220 || hits < 3; i++) begin
        chan = $urandom_range(0, 1);
        if (planned_tag == 127) begin
          hits++;
          request = board.read_request(hits == 2, chan, hits == 2 ? board.mirrored_region(chan) : board.normal_region());
        end else if (planned_tag == 126 || $urandom_range(0, 1))
          request = board.read_request(1, chan, board.mirrored_region(chan));
        else
          request = board.read_request(0, 0, board.normal_region());
        issue(request);
      end
      wait_idle(3000, "tag sequence");

      // lockstep on tags 0 and 1 and at once a mirrored read on tag 2, host ready high and stalled
      for (int round = 0; round < 6; round++) begin
        while (planned_tag != 0) begin
          if (planned_tag == 127)
            request = board.read_request(1, 0, REGION_MIRROR_0);
          else
            request = board.read_request(0, 0, board.normal_region());
          issue(request);
        end
        wait_idle(1000, "lines up to tag 127");
        board.host_ready_percent = round < 3 ? 100 : 50;
        if (round >= 3)
          board.host_stall_until = now + 10 + $urandom_range(0, 40);
        issue(board.read_request(0, 0, board.normal_region()));
        chan = round % 2;
        issue(board.read_request(1, chan, board.mirrored_region(chan)));
        for (int i = 0; i < 10; i++) begin
          issue(board.read_request(0, 0, board.normal_region()));
          chan = $urandom_range(0, 1);
          issue(board.read_request(1, chan, board.mirrored_region(chan)));
        end
        wait_idle(1000, "lockstep then mirrored");
      end

      // the same pattern anywhere in the sequence, with short stalls at random
      board.host_ready_percent = 60;
      for (int i = 0; i < 60; i++) begin
        if (i % 8 == 0)
          board.host_stall_until = now + $urandom_range(2, 30);
        issue(board.read_request(0, 0, board.normal_region()));
        chan = $urandom_range(0, 1);
        issue(board.read_request(1, chan, board.mirrored_region(chan)));
        if (i % 4 == 0)
          cycles($urandom_range(0, 40));
      end
      wait_idle(3000, "lockstep then mirrored");

      // With the host stalled, 128 reorder lines and the two entries of the host output stage
      // bound the lines in use. Each case fills the buffer, waits until every return has been
      // read, then offers reads back to back across the last free lines.
      while (planned_tag != 0)
        issue(board.read_request(planned_tag == 127, 0, planned_tag == 127 ? 8'(REGION_MIRROR_0) :
                                                                             board.normal_region()));
      wait_idle(1000, "lines up to tag 127");
      for (int spaced = 0; spaced < 2; spaced++) begin
        reorder_room(64, 0, "LL", 65, "a read that reuses tag 0 behind a failed-device read", spaced);
        reorder_room(0, 128, "MMM", 130, "mirrored reads until every line is busy", spaced);
        reorder_room(63, 0, "MMMMM", 67, "mirrored reads on the last four lines", spaced);
        reorder_room(63, 0, "MLMM", 66, "mirrored, lockstep and mirrored reads on the last four lines", spaced);
        reorder_room(63, 0, "MMLM", 66, "a lockstep read on the last two lines", spaced);
        reorder_room(63, 0, "MMMLM", 66, "a lockstep read with one line left", spaced);
        reorder_room(63, 0, "LLL", 65, "two lockstep reads on the last four lines", spaced);
        reorder_room(0, 126, "LMML", 129, "a lockstep read behind mirrored reads", spaced);
      end
    endtask

    // fill reads: lockstep (the first to a failed-device region) or mirrored on alternate
    // channels; burst: L lockstep, M mirrored on alternate channels, each read that fits taken
    // when offered; spaced: each read of the burst waits for the one before, which leaves a
    // cycle without an acceptance ahead of it
    task reorder_room(int lockstep_fill, int mirrored_fill, string burst, int expected, string case_name, bit spaced);
      int accepted_before;
      int waited;
      int fits;
      int low_before;
      int low_at_limit;
      string what;
      request_t request;
      what = spaced ? {case_name, ", spaced"} : case_name;
      board.host_stall_until = 32'h7fff_ffff;
      accepted_before = board.reads_accepted;
      for (int i = 0; i < lockstep_fill; i++)
        issue(board.read_request(0, 0, i == 0 ? 8'(REGION_FAILED_3) : board.normal_region()));
      for (int i = 0; i < mirrored_fill; i++)
        issue(board.read_request(1, i % 2, board.mirrored_region(i % 2)));
      waited = 0;
      while (board.requests.size() > 0 || !board.phy.idle()) begin
        @(cycle);
        waited++;
        if (waited > 1500)
          give_up("progress", $sformatf("%s: %0d reads of the fill accepted", what, board.reads_accepted - accepted_before));
      end
      cycles(30);
      if (!host_valid)
        fail("host output", $sformatf("%s: no line offered to a host that is not ready", what));
      fits = expected - lockstep_fill - mirrored_fill;
      low_before = board.ready_low_with_valid;
      low_at_limit = -1;
      for (int k = 0; k < burst.len(); k++) begin
        if (spaced && k > 0) begin
          waited = 0;
          while (board.reads_accepted < accepted_before + lockstep_fill + mirrored_fill + k && waited < 20) begin
            @(cycle);
            waited++;
          end
          if (k == fits)
            low_at_limit = board.ready_low_with_valid;
          cycles(1);
        end
        if (burst[k] == "L")
          request = board.read_request(0, 0, board.normal_region());
        else
          request = board.read_request(1, k % 2, board.mirrored_region(k % 2));
        request.delay[0] = 8;
        request.delay[1] = 8;
        issue(request);
      end
      if (low_at_limit < 0) begin
        waited = 0;
        while (board.reads_accepted < accepted_before + expected && waited < 20) begin
          @(cycle);
          waited++;
        end
        low_at_limit = board.ready_low_with_valid;
      end
      if (low_at_limit != low_before)
        fail("reorder room", $sformatf("%s: one of the %0d reads that fit offered and not taken in %0d cycles", what,
                                       fits, low_at_limit - low_before));
      cycles(80);
      $display("bench: %s, %0d reads accepted while the host stalled", what, board.reads_accepted - accepted_before);
      if (board.reads_accepted - accepted_before != expected)
        fail("reorder room", $sformatf("%s: %0d reads accepted while the host stalled, expected %0d", what,
                                       board.reads_accepted - accepted_before, expected));
      if (board.reserved[0] != 0 || board.reserved[1] != 0 || !board.phy.idle())
        fail("bench case", $sformatf("%s: returns still outstanding while the next read waits", what));
      board.host_stall_until = now;
      wait_idle(2000, what);
    endtask

    task test_host();
      int waited;
      start_run();

      // a line in the output stage is offered while the host is not ready
      board.host_scripted = 1;
      board.host_window_from = 0;
      board.host_window_to = 0;
      board.host_release = now + 1000;
      issue(board.read_request(1, 1, board.mirrored_region(1)));
      waited = 0;
      while (!host_valid) begin
        @(cycle);
        waited++;
        if (waited > 100)
          give_up("host output", "host_rd_valid never rose for a line while host_rd_ready was low");
      end
      board.host_scripted = 0;

      // a host that raises ready only after it sees valid
      board.host_reactive = 1;
      wait_idle(100, "reactive host");
      issue_mixed(60, 5);
      wait_idle(2000, "reactive host");
      board.host_reactive = 0;

      // random host ready with mixed traffic and stalls
      board.host_ready_percent = 50;
      board.valid_percent = 80;
      for (int k = 0; k < 5; k++) begin
        issue_mixed(50, 5);
        cycles($urandom_range(20, 80));
        board.host_stall_until = now + $urandom_range(10, 60);
      end
      wait_idle(3000, "random host ready");

      // ready in every other cycle
      board.host_ready_percent = 100;
      board.host_ready_period = 2;
      issue_mixed(80, 5);
      wait_idle(2000, "host ready every other cycle");
      board.host_ready_period = 1;

      // ready held high: one lockstep read per two cycles
      board.valid_percent = 100;
      board.phy.fixed_delay[0] = 30;
      board.phy.fixed_delay[1] = 17;
      for (int i = 0; i < 200; i++) begin
        request_t request;
        request = board.read_request(0, 0, board.normal_region());
        request.group = 6;
        if (i % 4 == 0)
          board.add_error(request, $urandom_range(0, 7), $urandom_range(0, 19), board.nonzero());
        issue(request);
      end
      wait_idle(1500, "host ready high");
      check_throughput(6, 200, 2.0, "host ready held high");
    endtask

    task region_sweep(int count);
      int regions [$];
      int region;
      for (int k = 0; k < count; k++) begin
        region = k == 0 ? 0 : (k == 1 ? 255 : $urandom_range(200, 254));
        regions.push_back(region);
        region_write(region, $urandom());
      end
      foreach (regions[k])
        region_check(regions[k], "region table");
    endtask

    task test_axi();
      axi_op op;
      logic [31:0] value;
      logic [11:0] unmapped [14] = '{12'h008, 12'h00c, 12'h01c, 12'h024, 12'h030, 12'h100, 12'h3fc, 12'h800, 12'ha00,
                                     12'hffc, 12'h001, 12'h012, 12'h402, 12'h7ff};
      logic [3:0] strobes [5] = '{4'h7, 4'h0, 4'h1, 4'h8, 4'he};
      int low_before;
      int gaps_before;
      int start;
      int region;
      start_run();

      // register map, with address and data of some writes offered apart
      axi.skew_percent = 50;
      foreach (unmapped[k])
        reg_expect(unmapped[k], 32'h0, "unmapped read");
      reg_write(12'h008, $urandom(), 2'd2);
      reg_write(12'h800, $urandom(), 2'd2);
      reg_write(12'hffc, $urandom(), 2'd2);
      region_write(0, $urandom());
      region_write(1, board.region_value[1]);
      reg_write(12'h401, $urandom(), 2'd2);
      reg_write(12'h403, $urandom(), 2'd2);
      reg_write(12'h011, $urandom(), 2'd2);
      region_check(0, "unaligned write");
      region_check(1, "unaligned write");
      region_write(220, $urandom());
      foreach (strobes[k])
        reg_write(region_address(220), $urandom(), 2'd2, strobes[k]);
      region_check(220, "partial write");
      reg_write(ID_ADDRESS, $urandom());
      reg_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
      reg_write(STATUS_ADDRESS, $urandom());
      reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after a write");

      // region table
      region_sweep(40);

      // a write and a read offered together: the write is taken first
      op = new();
      op.do_write = 1;
      op.do_read = 1;
      op.write_address = region_address(230);
      op.read_address = region_address(230);
      op.write_data = $urandom();
      axi.submit(op);
      wait_op(op, AXI_LIMIT);
      board.region_value[230] = op.write_data;
      if (op.read_data !== op.write_data || op.write_response !== 2'd0 || op.read_response !== 2'd0)
        fail("axi order", $sformatf("read beside a write returned 0x%08h, written 0x%08h", op.read_data,
                                    op.write_data));

      // responses are held until the master takes them
      axi.stall_percent = 70;
      region_sweep(8);
      reg_expect(ID_ADDRESS, ID_VALUE, "ID with response stalls");
      axi.stall_percent = 0;

      axi.skew_percent = 0;

      // full-rate lookups: a lockstep read and a mirrored write in alternate cycles
      board.phy.fixed_delay[0] = 16;
      board.phy.fixed_delay[1] = 27;
      board.host_ready_percent = 100;
      for (int i = 0; i < 220; i++) begin
        request_t request;
        request = board.read_request(0, 0, board.normal_region());
        if (i % 3 == 0)
          board.add_error(request, $urandom_range(0, 7), $urandom_range(0, 19), board.nonzero());
        issue(request);
        issue_write(1, REGION_MIRROR_0);
      end
      wait_reads(board.reads_accepted + 20, 200, "full-rate traffic");
      for (int k = 0; k < 12; k++) begin
        region = k < 9 ? k + 1 : $urandom_range(200, 254);
        low_before = board.ready_low_with_valid;
        gaps_before = board.request_gaps;
        start = now;
        if (k >= 9)
          region_write(region, $urandom());
        else
          region_check(region, "region read under full-rate lookups");
        if (now - start > 100)
          fail("axi under lookups", $sformatf("region access took %0d cycles", now - start));
        if (board.request_gaps == gaps_before && board.ready_low_with_valid == low_before)
          fail("axi under lookups", "region access done with no cycle free of lookups");
        if (k == 4)
          counter_clear(0);
        if (k == 6)
          log_check("error log under lookups");
      end
      wait_idle(3000, "full-rate traffic");
      log_check("after full-rate traffic");
      board.phy.fixed_delay[0] = 0;
      board.phy.fixed_delay[1] = 0;
      for (int r = 1; r <= 9; r++)
        region_check(r, "regions after traffic");
    endtask

    // resets
    task wait_busy_moment(int limit);
      int waited;
      waited = 0;
      while (!(sch_valid && host_valid && !board.phy.idle())) begin
        @(cycle);
        waited++;
        if (waited > limit)
          give_up("bench reset timing", "no cycle with a request and a line offered and returns pending");
      end
    endtask

    task wait_for_line(int limit);
      int waited;
      waited = 0;
      while (!host_valid) begin
        @(cycle);
        waited++;
        if (waited > limit)
          give_up("bench reset timing", "no line offered to the host");
      end
    endtask

    task wait_op_start(axi_op op);
      int waited;
      waited = 0;
      while (!op.started()) begin
        @(cycle);
        waited++;
        if (waited > AXI_LIMIT)
          give_up("axi progress", "access not started");
      end
    endtask

    // an access to the region table or the error log with a reset in its k-th cycle
    task reset_in_access(bit power, bit core, bit cfg, int kind, int offset);
      axi_op op;
      int region;
      logic [31:0] old_value;
      logic [31:0] new_value;
      longint old_count;
      region = 200 + $urandom_range(0, 50);
      old_value = board.region_value[region];
      new_value = $urandom();
      old_count = board.corrected_low;
      case (kind)
        0: op = axi_op::write_op(region_address(region), new_value, 4'hf);
        1: op = axi_op::read_op(region_address(region));
        2: op = axi_op::write_op(CORRECTED_ADDRESS, $urandom(), 4'hf);
        default: op = axi_op::read_op(CORRECTED_ADDRESS);
      endcase
      axi.submit(op);
      wait_op_start(op);
      cycles(offset);
      reset(power, core, cfg, offset % 2 ? 0.5 : (core_period - 0.03) / core_period);
      wait_op(op, 800);
      if (power) begin
        wait_walk();
        return;
      end
      if (op.cut) begin
        if (kind == 0) begin
          board.region_other[region] = new_value;
          board.region_unsure[region] = 1;
        end
        if (kind == 2 && board.corrected_low == board.corrected_high) begin
          board.corrected_low = 0;
        end
      end else begin
        if (op.do_write && op.write_response !== 2'd0)
          fail("axi across a reset", $sformatf("write answered %0d", op.write_response));
        if (op.do_read && op.read_response !== 2'd0)
          fail("axi across a reset", $sformatf("read answered %0d", op.read_response));
        if (kind == 0)
          board.region_value[region] = new_value;
        if (kind == 1 && op.read_data !== old_value)
          fail("axi across a reset", $sformatf("region %0d read 0x%08h, expected 0x%08h", region, op.read_data,
                                               old_value));
        if (kind == 2) begin
          board.corrected_low = 0;
          board.corrected_high = 0;
        end
        if (kind == 3 && op.read_data !== old_count)
          fail("axi across a reset", $sformatf("CORRECTED read %0d, expected %0d", op.read_data, old_count));
      end
      region_check(region, "region across a reset");
      region_check(region == 250 ? 200 : region + 1, "neighbouring region across a reset");
      counter_check(0, "CORRECTED across a reset");
      if (kind == 2)
        board.corrected_high = board.corrected_low;
    endtask

    task measure_access(int kind, output int length);
      axi_op op;
      case (kind)
        0: op = axi_op::write_op(region_address(251), $urandom(), 4'hf);
        1: op = axi_op::read_op(region_address(251));
        2: op = axi_op::write_op(CORRECTED_ADDRESS, $urandom(), 4'hf);
        default: op = axi_op::read_op(CORRECTED_ADDRESS);
      endcase
      if (kind == 2)
        board.clear_started(0);
      axi.submit(op);
      wait_op(op, AXI_LIMIT);
      if (kind == 0)
        board.region_value[251] = op.write_data;
      if (kind == 2)
        board.clear_finished(0, now);
      length = now - op.start_edge;
    endtask

    // corrected codewords to give the counter a value that a clear changes
    task seed_counter();
      request_t request;
      request = board.read_request(0, 0, board.normal_region());
      for (int c = 0; c < 8; c++)
        board.add_error(request, c, $urandom_range(0, 19), board.nonzero());
      issue(request);
      wait_idle(400, "counter read");
    endtask

    task reset_sweep(bit power, bit core, bit cfg, int kinds);
      int length;
      for (int kind = 0; kind < kinds; kind++) begin
        measure_access(kind, length);
        $display("bench: access kind %0d takes %0d core cycles, reset in each", kind, length);
        for (int offset = 0; offset <= length + 1; offset++) begin
          if (kind >= 2)
            seed_counter();
          reset_in_access(power, core, cfg, kind, offset);
        end
      end
    endtask

    task traffic_reset(bit power, bit core, bit cfg, real fraction);
      issue_mixed(120, 5);
      wait_reads(board.reads_accepted + 30, 600, "traffic before a reset");
      wait_busy_moment(400);
      reset(power, core, cfg, fraction);
      refill_write_lines();
    endtask

    task test_reset_core();
      real fractions [4] = '{0.5, 0.97, 0.3, 0.75};
      request_t request;
      int reads_before;
      start_run();
      board.host_ready_percent = 80;
      for (int k = 0; k < 4; k++) begin
        traffic_reset(0, 1, 0, fractions[k]);
        wait_idle(3000, "traffic after a core reset");
        for (int r = 1; r <= 9; r++)
          region_check(r, "region kept by a core reset");
        log_check("error log kept by a core reset");
      end
      board.host_ready_percent = 100;

      // after a core reset channel 0 wins the first tie between mirrored heads, so the channel 1
      // read on tag 0 loses two slots
      wait_idle(1000, "traffic before a quiet core reset");
      reset(0, 1, 0, 0.5);
      request = board.read_request(1, 1, board.mirrored_region(1));
      request.delay[1] = 9;
      issue(request);
      request = board.read_request(1, 0, board.mirrored_region(0));
      request.delay[0] = 8;
      issue(request);
      wait_idle(200, "mirrored reads after a core reset");
      if (board.tag_arrival[0] != board.tag_arrival[1])
        fail("bench case", "the two mirrored reads after a core reset did not return together");
      else if (board.tag_shown[0] - board.tag_arrival[0] != 13 || board.tag_shown[1] - board.tag_arrival[1] != 14)
        fail("aligner round robin", $sformatf("lines 0 and 1 shown %0d and %0d cycles after their last beats, not 13 and 14",
                                              board.tag_shown[0] - board.tag_arrival[0],
                                              board.tag_shown[1] - board.tag_arrival[1]));

      // right after a core reset a stalled host still bounds the lines in use
      for (int kind = 0; kind < 2; kind++) begin
        reset(0, 1, 0, 0.5);
        board.host_stall_until = now + 400;
        reads_before = board.reads_accepted;
        for (int i = 0; i < 150; i++)
          issue(board.read_request(kind == 0, i % 2, kind == 0 ? board.mirrored_region(i % 2) : board.normal_region()));
        cycles(380);
        if (board.lines_of(kind == 0) * (board.reads_accepted - reads_before) > 130)
          fail("tag reuse", "more lines accepted after a core reset than the reorder buffer and output stage hold");
        wait_idle(3000, "host stall after a core reset");
      end

      reset_sweep(0, 1, 0, 4);
      issue_mixed(40, 5);
    endtask

    // A write offered at a cfg_clk edge is taken at the next one. cfg_rst_n falls in the cycle
    // offset after the offer, and the master is reset with the slave and withdraws the write, so
    // no handshake takes place and the register or region entry must keep its value.
    task reset_in_offer(bit to_region, int offset, bit late);
      axi_op op;
      int region;
      int reset_edge;
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] data;
      string what;
      region = $urandom_range(200, 254);
      if (to_region) begin
        region_write(region, $urandom());
        old_value = board.region_value[region];
        address = region_address(region);
        what = $sformatf("REGION[%0d] write", region);
      end else begin
        if (board.corrected_low == 0)
          seed_counter();
        old_value = board.corrected_low;
        address = CORRECTED_ADDRESS;
        what = "CORRECTED write";
      end
      wait_idle(400, "traffic before a cfg reset in a write offer");
      if (!to_region && board.corrected_low != board.corrected_high)
        give_up("bench case", "CORRECTED not known before a cfg reset in a write offer");

      while (!cfg_edge)
        @(cycle);
      op = axi_op::write_op(address, to_region ? ~old_value : 32'h0, 4'hf);
      axi.submit(op);
      cycles(1 + offset);
      reset_edge = now + 1;
      axi.withdraw_on_reset = 1;
      reset(0, 0, 1, late ? (core_period - 0.03) / core_period : 0.25);
      axi.withdraw_on_reset = 0;
      what = $sformatf("%s with cfg_rst_n %0d cycles after the offer", what, offset);
      if (late)
        what = {what, ", 30 ps before the next edge"};
      else
        what = {what, ", early in the cycle"};
      if (op.start_edge != reset_edge - offset)
        fail("bench case", $sformatf("%s: offered at edge %0d, planned %0d", what, op.start_edge,
                                     reset_edge - offset));
      if (op.write_taken)
        fail("axi write handshake", $sformatf("%s: taken at edge %0d", what, op.write_taken_edge));

      // the next access reads the value back
      reg_read(address, data);
      $display("bench: %s: 0x%08h", what, data);
      if (data !== old_value)
        fail("write offered across a cfg reset", $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address,
                                                           data, old_value));
      if (to_region)
        board.region_value[region] = data;
      else begin
        board.corrected_low = data;
        board.corrected_high = data;
      end
    endtask

    task test_reset_cfg();
      real fractions [3] = '{0.5, 0.97, 0.3};
      int length;
      start_run();
      board.host_ready_percent = 80;
      for (int k = 0; k < 3; k++) begin
        axi_op op;
        issue_mixed(100, 5);
        wait_reads(board.reads_accepted + 20, 600, "traffic before a cfg reset");
        wait_for_line(400);
        op = axi_op::read_op(region_address(k + 1));
        axi.submit(op);
        wait_op_start(op);
        reset(0, 0, 1, fractions[k]);
        wait_op(op, AXI_LIMIT);
        if (!op.cut && op.read_data !== board.region_value[k + 1])
          fail("axi after a cfg reset", $sformatf("region %0d read 0x%08h", k + 1, op.read_data));
        wait_idle(3000, "traffic across a cfg reset");
        for (int r = 1; r <= 9; r++)
          region_check(r, "region kept by a cfg reset");
        log_check("error log kept by a cfg reset");
      end
      board.host_ready_percent = 100;
      reset_sweep(0, 0, 1, 4);

      // a counter write cut by cfg_rst_n while the counter counts in every cycle
      measure_access(2, length);
      for (int offset = 0; offset <= length + 1; offset++)
        cut_counter_write(offset);

      // the first access after a cfg reset is a write with a partial strobe, then one with a full strobe
      region_write(210, $urandom());
      reset(0, 0, 1, 0.5);
      reg_write(region_address(210), $urandom(), 2'd2, 4'h3);
      region_check(210, "partial write after a cfg reset");
      reset(0, 0, 1, 0.97);
      region_write(211, $urandom());
      region_check(211, "full write after a cfg reset");

      // cfg_rst_n early and late in each cycle from the offer of a write to its handshake edge
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < 4; offset++)
          for (int late = 0; late < 2; late++)
            reset_in_offer(kind, offset, late);
    endtask

    task power_check(string what);
      logic [31:0] status;
      int released;
      released = power_edges;
      reg_read(STATUS_ADDRESS, status);
      if (power_edges < 200 && status[0] !== 1'b1)
        fail(what, "STATUS bit 0 clear during the region table walk");
      wait_walk();
      for (int r = 1; r <= 9; r++)
        region_check(r, what);
      log_check(what);
    endtask

    task test_reset_power();
      start_run();
      board.host_ready_percent = 80;

      // power-on reset alone, then all three together
      traffic_reset(1, 0, 0, 0.5);
      power_check("power-on reset clears");
      wait_idle(3000, "traffic after a power-on reset");
      setup_regions();
      traffic_reset(1, 1, 1, 0.97);
      power_check("all resets together clear");
      wait_idle(3000, "traffic after all resets");

      // a partial-strobe write as the first access after a power-on reset, and a full write after the walk
      reset(1, 0, 0, 0.5);
      reg_write(region_address(212), $urandom(), 2'd2, 4'hc);
      wait_walk();
      region_check(212, "partial write after a power-on reset");
      region_write(213, $urandom());
      region_check(213, "full write after a power-on reset");
      setup_regions();

      // power-on reset in each cycle of a region table write
      reset_sweep(1, 0, 0, 1);
      setup_regions();
      issue_mixed(60, 5);
    endtask

    task test_rate();
      start_run();
      board.host_ready_percent = 90;
      issue_mixed(100, 5);
      rate(1);
      reg_expect(STATUS_ADDRESS, 32'h2, "STATUS on clk_b");
      for (int r = 1; r <= 9; r++)
        region_check(r, "region kept by a rate switch");
      log_check("error log kept by a rate switch");
      issue_mixed(150, 5);
      region_sweep(6);
      wait_idle(3000, "traffic on clk_b");
      rate(0);
      reg_expect(STATUS_ADDRESS, 32'h0, "STATUS on clk_a");
      for (int r = 1; r <= 9; r++)
        region_check(r, "region kept by a rate switch");
      issue_mixed(60, 5);
    endtask

    // Error log timing, from the interface. A write takes effect at the edge that raises
    // axi_bvalid for it, and a read returns the value from before the edge that raises axi_rvalid.
    // A slot is counted and captured at the edge that starts cycle 11 after its half-burst, or
    // cycle 12 when a lockstep read waits for a correction unit, and a mismatch at the fourth edge
    // after its acceptance. Each half-line of a mirrored read is a slot of its own.
    localparam int SLOT_EDGE = 10;
    localparam int MISMATCH_EDGE = 4;
    localparam int CASE_DELAY = 24;

    request_t    case_reads [$];
    log_event_t  case_events [$];
    int          write_lag;
    int          read_lag;
    logic [31:0] read_value;

    function bit cfg_at(int e);
      return cfg_edge ^ ((e - now) & 1);
    endfunction

    function int read_waits(request_t request);
      int mode;
      int failed;
      int status [8];
      int position;
      word_t result;
      if (request.mirror)
        return 0;
      mode = board.decode_mode(request.mirror, request.chan, request.region, failed);
      for (int c = 0; c < 8; c++)
        lcp_code::decode(mode, failed, request.word[c], result, status[c], position);
      return board.slots_waiting(mode, status);
    endfunction

    function int case_delay(request_t request);
      return request.mirror ? request.delay[request.chan] : request.delay[0];
    endfunction

    // the two slots of a mirrored read, each with its own counts and capture
    function void mirrored_events(request_t request, logic [6:0] tag, int arrival);
      int mode;
      int failed;
      int status;
      int position;
      word_t result;
      log_event_t entry;
      mode = board.decode_mode(request.mirror, request.chan, request.region, failed);
      for (int h = 0; h < 2; h++) begin
        entry.arrival = arrival + h;
        entry.at = entry.arrival + SLOT_EDGE;
        entry.tag = tag;
        entry.corrected = 0;
        entry.uncorrectable = 0;
        entry.mismatch = 0;
        entry.capture = 0;
        entry.first_error = 0;
        entry.host_edge = h == 1;
        for (int c = 4 * h; c < 4 * h + 4; c++) begin
          lcp_code::decode(mode, failed, request.word[c], result, status, position);
          if (status == CORRECTED)
            entry.corrected++;
          if (status == UNCORRECTABLE)
            entry.uncorrectable++;
          if (status != CLEAN && !entry.capture)
            entry.first_error = {3'b0, 5'(position), 1'b0, 3'(c), request.region, 1'b0, tag, 2'b0,
                                 status == UNCORRECTABLE, 1'b1};
          if (status != CLEAN)
            entry.capture = 1;
        end
        case_events.push_back(entry);
      end
    endfunction

    // edges from the start of an access at the master to the edge that raises axi_bvalid or
    // axi_rvalid for it
    task measure_lag(logic [11:0] address, bit write);
      axi_op op;
      wait_idle(400, "traffic before a timed access");
      op = write ? axi_op::write_op(address, $urandom(), 4'hf) : axi_op::read_op(address);
      axi.submit(op);
      wait_op(op, AXI_LIMIT);
      if (write && op.write_response !== 2'd0)
        fail("axi write response", $sformatf("timed write to 0x%03h answered %0d", address, op.write_response));
      if (!write && op.read_response !== 2'd0)
        fail("axi read response", $sformatf("timed read of 0x%03h answered %0d", address, op.read_response));
      if (write)
        write_lag = bvalid_raised - op.start_edge;
      else
        read_lag = rvalid_raised - op.start_edge;
    endtask

    // Issues case_reads back to back and a write to address (or a read of it), so that
    // axi_bvalid (or axi_rvalid) rises for it at the edge that counts slot (or with slot -1 the
    // mismatch) of read target, moved by shift edges. The events of the reads are left in
    // case_events, and a read's value in read_value.
    task placed_access(logic [11:0] address, bit write, int target, int slot, int shift, output int access_edge);
      axi_op op;
      int lag;
      int offset;
      int accept;
      int start;
      int first_id;
      int count;
      int k;
      bit issued;
      bit submitted;
      log_event_t entry;

      // the target's edge, counted from the first acceptance
      if (slot < 0)
        offset = target + MISMATCH_EDGE;
      else
        offset = target + case_delay(case_reads[target]) + slot + SLOT_EDGE + (read_waits(case_reads[target]) > 0);
      offset += shift;
      lag = write ? write_lag : read_lag;

      // The master starts a write at a cfg_clk edge, and a request is accepted two edges after
      // it is queued.
      accept = now + 3;
      if (!cfg_at(accept + offset))
        accept++;
      while (accept + offset - lag <= now + 1)
        accept += 2;
      access_edge = accept + offset;
      start = access_edge - lag;
      first_id = board.next_read_id;
      count = case_reads.size();
      issued = 0;
      submitted = 0;
      while (!(issued && submitted)) begin
        if (!issued && now == accept - 2) begin
          foreach (case_reads[i])
            issue(case_reads[i]);
          issued = 1;
        end
        if (!submitted && now == start - 1) begin
          op = write ? axi_op::write_op(address, $urandom(), 4'hf) : axi_op::read_op(address);
          axi.submit(op);
          submitted = 1;
        end
        if (!(issued && submitted))
          @(cycle);
      end
      wait_reads(board.reads_accepted + count - (board.next_read_id - first_id), 2 * count + 8,
                 "reads of a timed case");
      for (int i = 0; i < count; i++) begin
        k = board.read_accept_edges[board.read_accept_edges.size() - count + i];
        if (k != accept + i)
          fail("bench case", $sformatf("read %0d of a timed case accepted at edge %0d, planned %0d", i, k, accept + i));
      end

      // events by the edge that counts them
      case_events.delete();
      foreach (board.expected[i]) begin
        k = board.expected[i].read_id - first_id;
        if (k < 0 || k >= count)
          continue;
        if (case_reads[k].mirror) begin
          mirrored_events(case_reads[k], board.expected[i].tag, accept + k + case_delay(case_reads[k]));
          continue;
        end
        entry.arrival = accept + k + case_reads[k].delay[0] + board.expected[i].index;
        entry.at = entry.arrival + SLOT_EDGE + (read_waits(case_reads[k]) > 0);
        entry.tag = board.expected[i].tag;
        entry.corrected = board.expected[i].corrected_low;
        entry.uncorrectable = board.expected[i].uncorrectable_low;
        entry.mismatch = 0;
        entry.capture = board.expected[i].events > 0;
        entry.first_error = board.expected[i].first_error;
        entry.host_edge = 1;
        case_events.push_back(entry);
      end
      for (int i = 0; i < count; i++)
        if (board.reads.exists(first_id + i) && board.reads[first_id + i].mismatch) begin
          entry.arrival = -1;
          entry.at = accept + i + MISMATCH_EDGE;
          entry.tag = 0;
          entry.corrected = 0;
          entry.uncorrectable = 0;
          entry.mismatch = 1;
          entry.capture = 0;
          entry.first_error = 0;
          entry.host_edge = 0;
          case_events.push_back(entry);
        end

      wait_op(op, AXI_LIMIT);
      if (write) begin
        if (op.write_response !== 2'd0)
          fail("axi write response", $sformatf("timed write to 0x%03h answered %0d", address, op.write_response));
        if (bvalid_raised != access_edge)
          fail("bench case", $sformatf("axi_bvalid raised at edge %0d for a write planned at edge %0d", bvalid_raised,
                                       access_edge));
      end else begin
        if (op.read_response !== 2'd0)
          fail("axi read response", $sformatf("timed read of 0x%03h answered %0d", address, op.read_response));
        if (rvalid_raised != access_edge)
          fail("bench case", $sformatf("axi_rvalid raised at edge %0d for a read planned at edge %0d", rvalid_raised,
                                       access_edge));
        read_value = op.read_data;
      end
      wait_idle(400, "reads of a timed case");

      // with the host ready and nothing waiting, host_rd_valid rises for a line at its slot's edge
      foreach (case_events[i]) begin
        if (!case_events[i].host_edge)
          continue;
        k = board.tag_shown[case_events[i].tag] - 1 - case_events[i].arrival;
        if (board.tag_arrival[case_events[i].tag] != case_events[i].arrival)
          fail("bench case", $sformatf("line %0d returned at edge %0d, planned %0d", case_events[i].tag,
                                       board.tag_arrival[case_events[i].tag], case_events[i].arrival));
        else if (k != case_events[i].at - case_events[i].arrival)
          fail("error log timing", $sformatf("host_rd_valid rose for line %0d %0d edges after its half-burst, not %0d",
                                             case_events[i].tag, k, case_events[i].at - case_events[i].arrival));
      end
    endtask

    // a counter written at write_edge holds that edge's increment and every later one
    function longint counter_after(int which, int write_edge);
      longint total;
      total = 0;
      foreach (case_events[i])
        if (case_events[i].at >= write_edge)
          total += which == 0 ? case_events[i].corrected :
                   (which == 1 ? case_events[i].uncorrectable : case_events[i].mismatch);
      return total;
    endfunction

    // a capture at the edge of a FIRST_ERROR write stands, with bit 0 set
    function logic [31:0] first_error_after(logic [31:0] held, int write_edge);
      logic [31:0] value;
      int low;
      int high;
      int found;
      value = held;
      low = write_edge;
      high = write_edge;
      foreach (case_events[i])
        if (case_events[i].capture) begin
          low = case_events[i].at < low ? case_events[i].at : low;
          high = case_events[i].at > high ? case_events[i].at : high;
        end
      for (int e = low; e <= high; e++) begin
        found = -1;
        foreach (case_events[i])
          if (case_events[i].capture && case_events[i].at == e)
            found = i;
        if (found >= 0 && (value[0] !== 1'b1 || e == write_edge))
          value = case_events[found].first_error;
        else if (e == write_edge)
          value[0] = 1'b0;
      end
      return value;
    endfunction

    function string relative(int offset);
      string text;
      text = $sformatf("%0d", offset);
      return offset > 0 ? {"+", text} : text;
    endfunction

    function string placement(int shift);
      case (shift)
        -1:      return "one edge before";
        0:       return "at the edge of";
        1:       return "one edge after";
        default: return "two edges after";
      endcase
    endfunction

    // the events of a case from the write, and the moves of the write that would explain a value
    function string counter_detail(int which, int write_edge, logic [31:0] data);
      string text;
      string moves;
      int amount;
      text = "; counts at";
      foreach (case_events[i]) begin
        amount = which == 0 ? case_events[i].corrected :
                 (which == 1 ? case_events[i].uncorrectable : case_events[i].mismatch);
        if (amount > 0)
          text = {text, $sformatf(" %s (%0d)", relative(case_events[i].at - write_edge), amount)};
      end
      text = {text, " edges from the write"};
      moves = "";
      for (int s = -3; s <= 3; s++)
        if (s != 0 && counter_after(which, write_edge + s) == data)
          moves = {moves, " ", relative(s)};
      return moves == "" ? text : {text, ", and the value is that of a write moved by", moves};
    endfunction

    function string capture_detail(logic [31:0] held, int write_edge, logic [31:0] data);
      string text;
      string moves;
      text = $sformatf(", held 0x%08h; captures at", held);
      foreach (case_events[i])
        if (case_events[i].capture)
          text = {text, $sformatf(" %s (0x%08h)", relative(case_events[i].at - write_edge),
                                  case_events[i].first_error)};
      text = {text, " edges from the write"};
      moves = "";
      for (int s = -3; s <= 3; s++)
        if (s != 0 && first_error_after(held, write_edge + s) === data)
          moves = {moves, " ", relative(s)};
      return moves == "" ? text : {text, ", and the value is that of a write moved by", moves};
    endfunction

    // which = 0 CORRECTED, 1 UNCORRECTABLE, 2 MISMATCH
    task counter_write_case(int which, int target, int slot, int shift, string what);
      logic [11:0] address;
      logic [31:0] data;
      longint expected;
      int write_edge;
      address = CORRECTED_ADDRESS + 12'(4 * which);
      measure_lag(address, 1);
      placed_access(address, 1, target, slot, shift, write_edge);
      expected = counter_after(which, write_edge);
      reg_read(address, data);
      $display("bench: %s, written %s the count: %0d", what, placement(shift), data);
      if (data != expected)
        fail("error log counter write", $sformatf("%s, written %s the count: 0x%03h reads %0d, expected %0d%s", what,
                                                  placement(shift), address, data, expected,
                                                  counter_detail(which, write_edge, data)));

      // the model goes on from the value read
      case (which)
        0: begin
          board.corrected_low = data;
          board.corrected_high = data;
        end
        1: begin
          board.uncorrectable_low = data;
          board.uncorrectable_high = data;
        end
        default: begin
          board.mismatch_low = data;
          board.mismatch_high = data;
        end
      endcase
      board.clear_pending[which] = 0;
      board.clear_done_edge[which] = write_edge;
    endtask

    task first_error_write_case(int target, int slot, int shift, string what);
      logic [31:0] held;
      logic [31:0] data;
      logic [31:0] expected;
      int write_edge;
      measure_lag(FIRST_ERROR_ADDRESS, 1);
      first_error_clear();
      if (!board.first_kept_known)
        give_up("bench case", "FIRST_ERROR not known before a timed clear");
      held = board.first_kept;
      placed_access(FIRST_ERROR_ADDRESS, 1, target, slot, shift, write_edge);
      foreach (case_events[i])
        if (case_events[i].capture && case_events[i].first_error[31:1] == held[31:1])
          fail("bench case", $sformatf("%s: a capture has the fields already held", what));
      expected = first_error_after(held, write_edge);
      reg_read(FIRST_ERROR_ADDRESS, data);
      $display("bench: %s, cleared %s the capture: 0x%08h", what, placement(shift), data);
      if (data !== expected)
        fail("first error clear", $sformatf("%s, cleared %s the capture: FIRST_ERROR 0x%08h, expected 0x%08h%s", what,
                                            placement(shift), data, expected,
                                            capture_detail(held, write_edge, data)));

      // the model goes on from the value read
      board.first_kept_known = 1;
      board.first_kept = data & 32'hffff_fffe;
      board.first_state = data[0] ? 1 : 0;
      board.first_value = data;
      board.first_mask = 32'hffff_ffff;
      board.first_arrival = now;
    endtask

    // a lockstep read of a normal region, codeword c corrected for kinds[c] = 1 and
    // uncorrectable for 2
    function request_t case_read(int delay, int kinds [8]);
      request_t request;
      request = board.read_request(0, 0, board.normal_region());
      for (int c = 0; c < 8; c++)
        if (kinds[c] > 0)
          board.spoil(request, c, kinds[c]);
      request.delay[0] = delay;
      request.delay[1] = delay;
      return request;
    endfunction

    task counter_timing(int shift);
      // CORRECTED: two reads counted at four edges in a row, 1, 2, 1 and 2 codewords
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, '{1, 0, 0, 0, 0, 1, 1, 0}));
      case_reads.push_back(case_read(CASE_DELAY + 1, '{0, 0, 1, 0, 1, 0, 0, 1}));
      counter_write_case(0, 0, 1, shift, "CORRECTED, step of two");

      // CORRECTED: a slot of four, which waits for the correction units, then 1 and 2 codewords
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, '{1, 1, 1, 1, 0, 0, 1, 0}));
      case_reads.push_back(case_read(CASE_DELAY + 8, '{0, 1, 0, 1, 0, 0, 0, 0}));
      counter_write_case(0, 0, 0, shift, "CORRECTED, step of four");

      // UNCORRECTABLE: as the first CORRECTED case
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, '{0, 2, 0, 0, 2, 0, 0, 2}));
      case_reads.push_back(case_read(CASE_DELAY + 1, '{0, 0, 2, 0, 0, 2, 2, 0}));
      counter_write_case(1, 0, 1, shift, "UNCORRECTABLE, step of two");

      // UNCORRECTABLE: as the second CORRECTED case
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, '{2, 2, 2, 2, 0, 0, 2, 0}));
      case_reads.push_back(case_read(CASE_DELAY + 8, '{0, 2, 0, 2, 0, 0, 0, 0}));
      counter_write_case(1, 0, 0, shift, "UNCORRECTABLE, step of four");

      // MISMATCH: four lockstep reads of a mirrored region accepted back to back
      case_reads.delete();
      for (int k = 0; k < 4; k++)
        case_reads.push_back(board.read_request(0, 0, REGION_MIRROR_0));
      foreach (case_reads[k]) begin
        case_reads[k].delay[0] = CASE_DELAY + k;
        case_reads[k].delay[1] = CASE_DELAY + k;
      end
      counter_write_case(2, 1, -1, shift, "MISMATCH, step of one");
    endtask

    // CORRECTED read placed against the 2 of the first CORRECTED case
    task read_timing(int shift);
      longint base;
      longint expected;
      int read_edge;
      string detail;
      wait_idle(400, "traffic before a timed read");
      if (board.corrected_low != board.corrected_high)
        give_up("bench case", "CORRECTED not known before a timed read");
      base = board.corrected_low;
      measure_lag(CORRECTED_ADDRESS, 0);
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, '{1, 0, 0, 0, 0, 1, 1, 0}));
      case_reads.push_back(case_read(CASE_DELAY + 1, '{0, 0, 1, 0, 1, 0, 0, 1}));
      placed_access(CORRECTED_ADDRESS, 0, 0, 1, shift, read_edge);
      expected = base + counted_before(read_edge);
      $display("bench: CORRECTED, step of two, read %s the count: %0d", placement(shift), read_value);
      if (read_value != expected) begin
        detail = $sformatf("; %0d before the case, counts at", base);
        foreach (case_events[i])
          if (case_events[i].corrected > 0)
            detail = {detail, $sformatf(" %s (%0d)", relative(case_events[i].at - read_edge),
                                        case_events[i].corrected)};
        detail = {detail, " edges from the edge that raised axi_rvalid"};
        for (int s = -3; s <= 3; s++)
          if (s != 0 && base + counted_before(read_edge + s) == read_value)
            detail = {detail, $sformatf(", the value of a read moved by %s", relative(s))};
        fail("error log read sampling", $sformatf("CORRECTED, step of two, read %s the count: %0d, expected %0d%s",
                                                  placement(shift), read_value, expected, detail));
      end
    endtask

    function longint counted_before(int read_edge);
      longint total;
      total = 0;
      foreach (case_events[i])
        if (case_events[i].at < read_edge)
          total += case_events[i].corrected;
      return total;
    endfunction

    function request_t mirrored_case_read(int delay, int kinds [8]);
      request_t request;
      bit chan;
      chan = $urandom_range(0, 1);
      request = board.read_request(1, chan, board.mirrored_region(chan));
      for (int c = 0; c < 8; c++)
        if (kinds[c] > 0)
          board.spoil(request, c, kinds[c]);
      request.delay[0] = delay;
      request.delay[1] = delay;
      return request;
    endfunction

    // both half-lines of one mirrored read with events, written at the edge of each
    task mirrored_timing();
      int kinds [8];
      for (int half = 0; half < 2; half++) begin
        case_reads.delete();
        case_reads.push_back(mirrored_case_read(CASE_DELAY, '{1, 0, 1, 0, 1, 1, 0, 1}));
        counter_write_case(0, 0, half, 0, half ? "CORRECTED, mirrored, second half-line" :
                                                 "CORRECTED, mirrored, first half-line");
      end
      for (int half = 0; half < 2; half++) begin
        kinds = '{0, 0, 0, 0, 0, 0, 0, 0};
        kinds[$urandom_range(0, 3)] = $urandom_range(1, 2);
        kinds[$urandom_range(4, 7)] = $urandom_range(1, 2);
        case_reads.delete();
        case_reads.push_back(mirrored_case_read(CASE_DELAY, kinds));
        first_error_write_case(0, half, 0, half ? "FIRST_ERROR, mirrored, second half-line" :
                                                  "FIRST_ERROR, mirrored, first half-line");
      end
    endtask

    // Three lockstep reads with tags out of sequence, the second also to a mirrored region. Each
    // tag is out of sequence whether the sequence goes on from the expected lines or from the
    // tag given.
    task sequence_timing(int target, int shift);
      int offsets [3] = '{3, 66, 36};
      case_reads.delete();
      case_reads.push_back(board.read_request(0, 0, board.normal_region()));
      case_reads.push_back(board.read_request(0, 0, REGION_MIRROR_0));
      case_reads.push_back(board.read_request(0, 0, board.normal_region()));
      foreach (case_reads[k]) begin
        case_reads[k].tag_forced = 1;
        case_reads[k].tag = 7'(planned_tag + offsets[k]);
        case_reads[k].delay[0] = CASE_DELAY + k;
        case_reads[k].delay[1] = CASE_DELAY + k;
      end
      counter_write_case(2, target, -1, shift, target ? "MISMATCH, tag out of sequence and region mismatch" :
                                                        "MISMATCH, tag out of sequence");
    endtask

    task first_error_timing(int shift);
      int lowest;
      int kinds [8];

      // captures at three edges in a row, one codeword each
      kinds = '{0, 0, 0, 0, 0, 0, 0, 0};
      kinds[$urandom_range(0, 3)] = 1;
      kinds[$urandom_range(4, 7)] = 2;
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, kinds));
      case_reads.push_back(case_read(CASE_DELAY + 1, '{0, 0, 0, 1, 0, 0, 0, 0}));
      first_error_write_case(0, 1, shift, "FIRST_ERROR, one codeword");

      // the same with two codewords in the middle slot, of which the lower is captured
      lowest = $urandom_range(4, 6);
      kinds = '{0, 0, 0, 0, 0, 0, 0, 0};
      kinds[$urandom_range(0, 3)] = 1;
      kinds[lowest] = $urandom_range(1, 2);
      kinds[$urandom_range(lowest + 1, 7)] = $urandom_range(1, 2);
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, kinds));
      case_reads.push_back(case_read(CASE_DELAY + 1, '{0, 2, 0, 0, 0, 0, 0, 0}));
      first_error_write_case(0, 1, shift, "FIRST_ERROR, two codewords");

      // three codewords of a slot that waits, then one in the next slot
      case_reads.delete();
      case_reads.push_back(case_read(CASE_DELAY, '{0, 1, 2, 1, 0, 0, 1, 0}));
      first_error_write_case(0, 0, shift, "FIRST_ERROR, three codewords");
    endtask

    // Each write is placed against an event and one edge to either side. A FIRST_ERROR write
    // also follows the last capture of its case by one edge, where a write that also acted an
    // edge early would have let that capture stand.
    task error_log_timing();
      int kinds [8];
      board.host_ready_percent = 100;
      axi.stall_percent = 0;
      axi.skew_percent = 0;
      for (int shift = -1; shift <= 1; shift++)
        counter_timing(shift);
      for (int shift = -1; shift <= 1; shift++)
        read_timing(shift);
      mirrored_timing();
      for (int target = 0; target < 2; target++)
        for (int shift = 0; shift <= 1; shift++)
          sequence_timing(target, shift);
      for (int shift = -1; shift <= 2; shift++)
        first_error_timing(shift);

      // a capture after these clears is taken again
      first_error_clear();
      kinds = '{0, 0, 1, 0, 0, 0, 0, 0};
      first_error_single(case_read(0, kinds), "first error after the timed clears");
    endtask

    // CORRECTED after a write cut by cfg_rst_n: the value of no write, or of a restart at one edge
    // of the write's window, which ends when the synchronized reset has reached the slave
    task cut_counter_write(int offset);
      axi_op op;
      request_t request;
      longint base;
      longint total;
      logic [31:0] data;
      int first;
      int last;
      int counted;
      bit allowed;
      string outcome;
      string detail;
      wait_idle(400, "traffic before a cut counter write");
      if (board.corrected_low != board.corrected_high)
        give_up("bench case", "CORRECTED not known before a cut counter write");
      base = board.corrected_low;
      board.released_arrival.delete();
      board.released_corrected.delete();
      board.record_releases = 1;

      // one or two corrected codewords in every slot, one slot an edge
      for (int i = 0; i < 24; i++) begin
        request = board.read_request(0, 0, board.normal_region());
        for (int h = 0; h < 2; h++)
          board.spoil_slot(request, h, $urandom_range(1, 2), 0);
        request.delay[0] = 8;
        request.delay[1] = 8;
        issue(request);
      end
      cycles(24);

      bvalid_raised = -1;
      op = axi_op::write_op(CORRECTED_ADDRESS, $urandom(), 4'hf);
      axi.submit(op);
      wait_op_start(op);
      first = op.start_edge + 1;
      cycles(offset);
      last = now + 5;
      reset(0, 0, 1, offset % 2 ? 0.5 : (core_period - 0.03) / core_period);
      wait_op(op, 800);
      wait_idle(1000, "reads across a cut counter write");
      board.record_releases = 0;
      reg_read(CORRECTED_ADDRESS, data);

      total = 0;
      counted = 0;
      foreach (board.released_arrival[i]) begin
        total += board.released_corrected[i];
        if (board.released_arrival[i] + SLOT_EDGE >= first && board.released_arrival[i] + SLOT_EDGE <= last)
          counted++;
      end
      if (counted == 0)
        fail("bench case", "no count in the window of a cut counter write");
      if (!op.cut) begin
        first = bvalid_raised;
        last = bvalid_raised;
        if (op.write_response !== 2'd0)
          fail("axi write response", $sformatf("counter write across a cfg reset answered %0d", op.write_response));
      end
      allowed = op.cut && data == base + total;
      detail = allowed ? "no write" : "";
      for (int e = first; e <= last; e++)
        if (!allowed && data == restart_value(e)) begin
          allowed = 1;
          detail = $sformatf("a restart %0d edges after the start", e - op.start_edge);
        end
      outcome = op.cut ? "cut" : "answered";
      $display("bench: CORRECTED write with cfg_rst_n %0d cycles after its start, %s: %0d, %s", offset, outcome,
               data, detail);
      if (!allowed) begin
        detail = op.cut ? $sformatf("%0d with no write, or a restart at edge %0d to %0d:", base + total, first, last) :
                          $sformatf("a restart at edge %0d:", first);
        for (int e = first; e <= last; e++)
          detail = {detail, $sformatf(" %0d", restart_value(e))};
        fail("counter write cut by cfg_rst_n",
             $sformatf("CORRECTED with cfg_rst_n %0d cycles after the write's start: %0d, expected %s", offset, data,
                       detail));
      end

      // the model goes on from the value read
      board.corrected_low = data;
      board.corrected_high = data;
      board.clear_done_edge[0] = now;
    endtask

    function longint restart_value(int e);
      longint total;
      total = 0;
      foreach (board.released_arrival[i])
        if (board.released_arrival[i] + SLOT_EDGE >= e)
          total += board.released_corrected[i];
      return total;
    endfunction

    // core resets in the cycles after a write's acceptance; the cut write is lost and the next
    // ones are driven whole
    task reset_in_write();
      int accepted;
      for (int offset = 0; offset <= 5; offset++)
        for (int mirror = 1; mirror >= 0; mirror--) begin
          wait_idle(400, "traffic before a reset in a write");
          offer_lines(board.lines_of(mirror));
          wait_queued(board.lines_of(mirror), 32);
          accepted = board.writes_accepted;
          issue(board.write_request(mirror, mirror ? board.mirrored_region(offset % 2) : board.normal_region()));
          wait_writes(accepted + 1, 32, "write before a core reset");
          cycles(offset);
          reset(0, 1, 0, 0.5);
          issue_write(1, board.mirrored_region(0));
          issue_write(0, board.normal_region());
          issue(board.read_request(1, 1, board.mirrored_region(1)));
          wait_idle(400, "writes after a reset in a write");
        end

      // Inside the block a write offered while the pin falls may still be accepted in the two
      // cycles before the synchronized reset, and that must not reach the DFI either.
      for (int offset = 0; offset <= 4; offset++) begin
        wait_idle(400, "traffic before a reset in a waiting write");
        issue(board.write_request(1, board.mirrored_region(offset % 2)));
        cycles(4);
        offer_lines(1);
        cycles(offset);
        reset(0, 1, 0, 0.5);
        refill_write_lines();
        issue_write(0, board.normal_region());
        wait_idle(400, "writes after a reset in a waiting write");
      end
    endtask

    task test_directed();
      start_run();
      error_log_timing();
      reset_in_write();
    endtask

    task run(string test_name);
      case (test_name)
        "workload":    test_workload();
        "code":        test_code();
        "mirror":      test_mirror();
        "writes":      test_writes();
        "tags":        test_tags();
        "host":        test_host();
        "axi":         test_axi();
        "reset_core":  test_reset_core();
        "reset_cfg":   test_reset_cfg();
        "reset_power": test_reset_power();
        "rate":        test_rate();
        "directed":    test_directed();
        default:       give_up("run", {"unknown test ", test_name});
      endcase
      wait_idle(2000, "end of run");
      log_check("end of run");
    endtask

  endclass

endpackage
