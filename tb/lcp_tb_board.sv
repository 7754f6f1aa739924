package lcp_tb_board;

  import lcp_tb_code::*;
  import lcp_tb_log::*;
  import lcp_tb_phy::*;

  // regions set up by every run, the rest stay normal after the walk
  localparam int REGION_FAILED_3 = 1;
  localparam int REGION_FAILED_12 = 2;
  localparam int REGION_MIRROR_0 = 3;
  localparam int REGION_MIRROR_1 = 4;
  localparam int REGION_RESERVED = 5;
  localparam int REGION_FAILED_25 = 6;
  localparam int REGION_FAILED_0 = 7;
  localparam int REGION_FAILED_19 = 8;
  localparam int REGION_MIRROR_1B = 9;

  // the design's CORRECTION_UNITS, which the bench cannot read
  localparam int CORRECTION_UNITS = 2;

  typedef struct {
    bit          write;
    bit          mirror;
    bit          chan;
    bit          tag_forced;
    logic [6:0]  tag;
    logic [7:0]  region;
    word_t       word [8];
    bit          isolated;
    bit          first_error_probe;
    int          group;
    int          delay [2];
  } request_t;

  typedef struct {
    logic [6:0]  tag;
    line_t       data;
    logic [1:0]  status;
    int          read_id;
    int          index;
    bit          last;
    bit          first_known;
    int          corrected_low;
    int          corrected_high;
    int          uncorrectable_low;
    int          uncorrectable_high;
    int          events;
    logic [31:0] first_error;
    int          shown;
    int          group;
  } expect_line_t;

  typedef struct {
    bit          mirror;
    bit          mismatch;
    int          accept;
    int          arrival [2];
    int          last_beat;
    bit          isolated;
    int          waits;
  } read_t;

  typedef struct {
    int          accept;
    int          read_id;
  } pending_mismatch_t;

  class lcp_board;

    phy_model          phy;

    // requests
    request_t          requests [$];
    bit                presenting;
    int                valid_percent;
    logic [6:0]        sequence_tag;
    int                next_read_id;
    read_t             reads [int];
    int                reads_accepted;
    int                writes_accepted;
    int                last_write_accept;
    int                ready_low_with_valid;
    int                request_gaps;
    int                write_accept_edges [$];
    int                read_accept_edges [$];

    // reserved return buffer entries, counted from the pins
    int                reserved [2];
    int                delivered_edges [2][$];

    // host read side
    expect_line_t      expected [$];
    int                host_stall_until;
    bit                host_drops [int];
    int                host_ready_percent;
    int                host_ready_period;
    bit                host_scripted;
    int                host_window_from;
    int                host_window_to;
    int                host_release;
    bit                host_reactive;
    bit                host_waiting;
    int                lines_taken;
    int                event_lines_released;
    int                group_first [int];
    int                group_last [int];
    int                group_lines [int];
    realtime           group_offered [int];
    realtime           group_finished [int];
    int                latency_max;
    int                latency_samples;
    int                tag_arrival [128];
    int                tag_shown [128];
    bit                record_releases;
    int                released_arrival [$];
    int                released_corrected [$];
    int                timed_group;
    int                timed_arrival [$];
    int                timed_shown [$];

    // host write side
    line_t             offer_lines [$];
    bit                offering;
    int                offer_percent;
    line_t             queued [$];
    bit                write_port_live;
    int                taken_now;

    // dfi writes expected by cycle
    half_t             write_expect0 [int];
    half_t             write_expect1 [int];
    int                write_bursts;

    // region table and error log as seen from the ports
    logic [31:0]       region_value [256];
    logic [31:0]       region_other [256];
    bit                region_unsure [256];
    longint            corrected_low;
    longint            corrected_high;
    longint            uncorrectable_low;
    longint            uncorrectable_high;
    longint            mismatch_low;
    longint            mismatch_high;
    pending_mismatch_t mismatch_pending [$];
    int                clear_done_edge [3];
    bit                clear_pending [3];
    int                first_state;
    logic [31:0]       first_value;
    logic [31:0]       first_mask;
    int                first_arrival;
    logic [31:0]       first_kept;
    bit                first_kept_known;

    function new();
      phy = new();
      presenting = 0;
      valid_percent = 100;
      next_read_id = 0;
      reads_accepted = 0;
      writes_accepted = 0;
      last_write_accept = -10;
      ready_low_with_valid = 0;
      request_gaps = 0;
      event_lines_released = 0;
      host_stall_until = 0;
      host_ready_percent = 100;
      host_ready_period = 1;
      host_scripted = 0;
      host_reactive = 0;
      host_waiting = 0;
      lines_taken = 0;
      latency_max = 0;
      latency_samples = 0;
      record_releases = 0;
      timed_group = -1;
      offering = 0;
      offer_percent = 100;
      write_port_live = 0;
      write_bursts = 0;
      for (int r = 0; r < 256; r++) begin
        region_value[r] = '0;
        region_other[r] = '0;
        region_unsure[r] = 0;
      end
      for (int k = 0; k < 3; k++) begin
        clear_done_edge[k] = -1;
        clear_pending[k] = 0;
      end
      reset_core_state();
      clear_log();
    endfunction

    function void reset_core_state();
      sequence_tag = 0;
      reserved[0] = 0;
      reserved[1] = 0;
      delivered_edges[0].delete();
      delivered_edges[1].delete();
      presenting = 0;
      offering = 0;
      last_write_accept = -10;
    endfunction

    function void clear_log();
      corrected_low = 0;
      corrected_high = 0;
      uncorrectable_low = 0;
      uncorrectable_high = 0;
      mismatch_low = 0;
      mismatch_high = 0;
      mismatch_pending.delete();
      first_state = 0;
      first_value = 0;
      first_mask = 0;
      first_arrival = 0;
      first_kept = 0;
      first_kept_known = 1;
    endfunction

    // a lockstep read needs lines t and t+1, a mirrored read line t
    function int lines_of(bit mirror);
      return mirror ? 1 : 2;
    endfunction

    function bit uses_channel(bit mirror, bit chan, int channel);
      return !mirror || chan == channel;
    endfunction

    function bit idle();
      return requests.size() == 0 && expected.size() == 0 && phy.idle() && write_expect0.size() == 0;
    endfunction

    function int region_mode(logic [7:0] region);
      return region_value[region][1:0];
    endfunction

    // the region entry decides the decoding; a disagreeing read is decoded as requested
    function bit disagrees(bit read, bit mirror, bit chan, logic [7:0] region);
      logic [31:0] entry;
      entry = region_value[region];
      if (mirror != (entry[1:0] == 2'd2))
        return 1;
      return read && mirror && chan != entry[16];
    endfunction

    function int decode_mode(bit mirror, bit chan, logic [7:0] region, output int failed);
      logic [31:0] entry;
      entry = region_value[region];
      failed = entry[12:8];
      if (mirror)
        return DECODE_MIRRORED;
      if (!disagrees(1, mirror, chan, region) && entry[1:0] == 2'd1 && entry[12:8] <= 19)
        return DECODE_FAILED;
      return DECODE_NORMAL;
    endfunction

    // A codeword asks for a correction unit when its syndrome is nonzero or its region is in
    // failed-device mode, and a lockstep slot with more requests than units waits one cycle.
    function int slots_waiting(int mode, int status [8]);
      int requests;
      int waits;
      waits = 0;
      for (int h = 0; h < 2; h++) begin
        requests = 0;
        for (int c = 4 * h; c < 4 * h + 4; c++)
          if (mode == DECODE_FAILED || status[c] != CLEAN)
            requests++;
        if (requests > CORRECTION_UNITS)
          waits++;
      end
      return waits;
    endfunction

    // request port, cycle n
    function void present(int n, output bit valid, output bit write, output bit mirror, output bit chan,
                          output logic [6:0] tag, output logic [7:0] region);
      request_t head;
      bit fits;
      valid = 0;
      write = $urandom_range(0, 1);
      mirror = $urandom_range(0, 1);
      chan = $urandom_range(0, 1);
      tag = $urandom();
      region = $urandom();
      if (requests.size() == 0) begin
        presenting = 0;
        return;
      end
      head = requests[0];
      fits = 1;
      if (!head.write)
        for (int c = 0; c < 2; c++)
          if (uses_channel(head.mirror, head.chan, c) && !phy.can_take(c, n))
            fits = 0;
      if (!presenting && (!fits || $urandom_range(1, 100) > valid_percent))
        return;
      presenting = 1;
      valid = 1;
      if (!group_offered.exists(head.group))
        group_offered[head.group] = $realtime;
      write = head.write;
      mirror = head.mirror;
      chan = head.write || !head.mirror ? $urandom_range(0, 1) : head.chan;
      tag = head.write ? $urandom() : (head.tag_forced ? head.tag : sequence_tag);
      region = head.region;
    endfunction

    function int free_lower_bound(int channel, int edge_count);
      int recent;
      recent = 0;
      for (int i = 0; i < delivered_edges[channel].size(); i++)
        if (delivered_edges[channel][i] > edge_count - 3)
          recent++;
      return 64 - reserved[channel] - recent;
    endfunction

    function bit line_busy(logic [6:0] tag);
      for (int i = 2; i < expected.size(); i++)
        if (expected[i].tag == tag)
          return 1;
      return 0;
    endfunction

    // request port, edge e: the ready rule and the acceptance
    function void sch_edge(int e, bit valid, bit ready, bit write, bit mirror, bit chan, logic [6:0] tag,
                           logic [7:0] region);
      taken_now = 0;
      if (valid && !ready)
        ready_low_with_valid++;
      if (!valid)
        request_gaps++;
      if (ready) begin
        if (write) begin
          if (queued.size() < lines_of(mirror))
            fail("write ready rule", $sformatf("ready for a %s write with %0d lines queued",
                                               mirror ? "mirrored" : "lockstep", queued.size()));
          if (e - last_write_accept < 2)
            fail("write ready rule", "ready for a write in the cycle after an accepted write");
        end else begin
          for (int c = 0; c < 2; c++)
            if (uses_channel(mirror, chan, c) && free_lower_bound(c, e) < 2)
              fail("read ready rule", $sformatf("ready for a read with at most %0d free entries on channel %0d",
                                                free_lower_bound(c, e), c));
          for (int k = 0; k < lines_of(mirror); k++)
            if (line_busy(sequence_tag + k))
              fail("read ready rule", $sformatf("ready for a read on line %0d, which the host has not released",
                                                7'(sequence_tag + k)));
        end
      end
      if (!(valid && ready))
        return;
      if (requests.size() == 0) begin
        fail("bench request model", "acceptance with no request queued");
        return;
      end
      presenting = 0;
      if (requests[0].write)
        accept_write(e, requests.pop_front());
      else
        accept_read(e, requests.pop_front(), tag);
    endfunction

    function void accept_write(int e, request_t request);
      half_t first0;
      half_t first1;
      half_t second0;
      half_t second1;
      line_t line;
      writes_accepted++;
      last_write_accept = e;
      write_accept_edges.push_back(e);
      if (queued.size() < lines_of(request.mirror)) begin
        queued.delete();
        return;
      end
      line = queued.pop_front();
      taken_now = 1;
      if (request.mirror) begin
        first0 = lcp_code::mirrored_write(line, 0);
        second0 = lcp_code::mirrored_write(line, 1);
        first1 = first0;
        second1 = second0;
      end else begin
        lcp_code::lockstep_write(line, first0, first1);
        line = queued.pop_front();
        taken_now = 2;
        lcp_code::lockstep_write(line, second0, second1);
      end
      if (write_expect0.exists(e + 3) || write_expect0.exists(e + 4))
        fail("write timing", $sformatf("the write accepted at edge %0d needs a DFI cycle already in use", e));
      write_expect0[e + 3] = first0;
      write_expect1[e + 3] = first1;
      write_expect0[e + 4] = second0;
      write_expect1[e + 4] = second1;
      if (disagrees(0, request.mirror, 0, request.region)) begin
        pending_mismatch_t entry;
        entry.accept = e;
        entry.read_id = -1;
        mismatch_pending.push_back(entry);
        mismatch_high++;
      end
    endfunction

    function void accept_read(int e, request_t request, logic [6:0] tag);
      int id;
      int mode;
      int failed;
      int status [8];
      int position [8];
      word_t result [8];
      word_t words [4];
      half_t halves [2][2];
      bit mismatch;
      bit out_of_sequence;
      read_t read;

      id = next_read_id++;
      reads_accepted++;
      read_accept_edges.push_back(e);
      mode = decode_mode(request.mirror, request.chan, request.region, failed);
      mismatch = disagrees(1, request.mirror, request.chan, request.region);
      out_of_sequence = tag != sequence_tag;
      if (region_unsure[request.region])
        fail("bench request model", $sformatf("read of region %0d whose entry is not settled", request.region));
      for (int c = 0; c < 8; c++)
        lcp_code::decode(mode, failed, request.word[c], result[c], status[c], position[c]);
      read.waits = request.mirror ? 0 : slots_waiting(mode, status);

      // return bursts
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 4; c++)
          words[c] = request.word[4 * h + c];
        for (int channel = 0; channel < 2; channel++)
          halves[channel][h] = lcp_code::half_from_words(words, channel, request.mirror);
      end
      for (int channel = 0; channel < 2; channel++) begin
        if (uses_channel(request.mirror, request.chan, channel)) begin
          phy.take(channel, id, halves[channel][0], halves[channel][1], e, request.delay[channel]);
          reserved[channel] += 2;
          if (reserved[channel] > 64)
            fail("read ready rule", $sformatf("more than 64 return buffer entries reserved on channel %0d", channel));
        end
      end

      // expected lines
      for (int k = 0; k < lines_of(request.mirror); k++) begin
        expect_line_t line;
        int first_codeword;
        int codewords;
        line.tag = sequence_tag + k;
        line.read_id = id;
        line.index = k;
        line.last = k == lines_of(request.mirror) - 1;
        line.shown = -1;
        line.group = request.group;
        line.first_known = request.first_error_probe;
        line.corrected_low = 0;
        line.uncorrectable_low = 0;
        line.events = 0;
        line.first_error = 0;
        line.status = 0;
        first_codeword = request.mirror ? 0 : 4 * k;
        codewords = request.mirror ? 8 : 4;
        if (request.mirror) begin
          for (int c = 0; c < 4; c++)
            words[c] = result[c];
          line.data[255:0] = lcp_code::mirrored_half_line(words);
          for (int c = 0; c < 4; c++)
            words[c] = result[4 + c];
          line.data[511:256] = lcp_code::mirrored_half_line(words);
        end else begin
          for (int c = 0; c < 4; c++)
            words[c] = result[4 * k + c];
          line.data = lcp_code::lockstep_line(words);
        end
        for (int c = first_codeword; c < first_codeword + codewords; c++) begin
          if (status[c] > line.status)
            line.status = status[c];
          if (status[c] == CORRECTED)
            line.corrected_low++;
          if (status[c] == UNCORRECTABLE)
            line.uncorrectable_low++;
          if (status[c] != CLEAN && line.events == 0)
            line.first_error = {3'b0, 5'(position[c]), 1'b0, 3'(c - first_codeword), request.region,
                                1'b0, line.tag, 2'b0, status[c] == UNCORRECTABLE, 1'b1};
          if (status[c] != CLEAN)
            line.events++;
        end
        line.corrected_high = line.corrected_low;
        line.uncorrectable_high = line.uncorrectable_low;
        if (mismatch || out_of_sequence)
          line.status = UNCORRECTABLE;
        corrected_high += line.corrected_high;
        uncorrectable_high += line.uncorrectable_high;
        expected.push_back(line);
      end

      read.mirror = request.mirror;
      read.mismatch = mismatch || out_of_sequence;
      read.accept = e;
      read.arrival[0] = -1;
      read.arrival[1] = -1;
      read.last_beat = -1;
      read.isolated = request.isolated;
      reads[id] = read;
      if (mismatch || out_of_sequence) begin
        pending_mismatch_t entry;
        entry.accept = e;
        entry.read_id = id;
        mismatch_pending.push_back(entry);
        mismatch_high++;
      end
      sequence_tag += lines_of(request.mirror);
    endfunction

    // dfi read pins for cycle n
    function void phy_drive(int n, output bit valid [2], output half_t data [2]);
      int id;
      int half;
      bit stale;
      for (int channel = 0; channel < 2; channel++) begin
        phy.drive(channel, n, valid[channel], data[channel], id, half, stale);
        if (id < 0 || stale)
          continue;
        if (!reads.exists(id)) begin
          fail("bench phy model", $sformatf("return of unknown read %0d", id));
          continue;
        end
        delivered_edges[channel].push_back(n);
        while (delivered_edges[channel].size() > 4)
          void'(delivered_edges[channel].pop_front());
        reserved[channel]--;
        begin
          int index;
          index = reads[id].mirror ? 0 : half;
          if (reads[id].arrival[index] < n)
            reads[id].arrival[index] = n;
          if (reads[id].last_beat < n)
            reads[id].last_beat = n;
        end
      end
    endfunction

    // a scripted host is ready in one window and again from its release; a reactive one only
    // raises ready after it has seen valid
    function bit host_ready(int n);
      if (host_scripted)
        return (n >= host_window_from && n < host_window_to) || n >= host_release;
      if (host_reactive)
        return host_waiting;
      if (n < host_stall_until || host_drops.exists(n) || n % host_ready_period != 0)
        return 0;
      return $urandom_range(1, 100) <= host_ready_percent;
    endfunction

    // host read port, edge e
    function void host_rd_edge(int e, bit valid, bit ready, logic [6:0] tag, line_t data, logic [1:0] status);
      expect_line_t line;
      host_waiting = valid === 1'b1 && !ready;
      if (valid !== 1'b1)
        return;
      if (expected.size() == 0) begin
        fail("host line", $sformatf("line with tag %0d shown with none expected", tag));
        return;
      end
      line = expected[0];
      if (tag !== line.tag || status !== line.status || data !== line.data) begin
        string detail;
        detail = $sformatf("tag %0d status %0d, expected tag %0d status %0d", tag, status, line.tag, line.status);
        for (int w = 0; w < 8; w++)
          if (data[64 * w +: 64] !== line.data[64 * w +: 64]) begin
            detail = {detail, $sformatf("; data bits %0d+: %h, expected %h", 64 * w, data[64 * w +: 64],
                                        line.data[64 * w +: 64])};
            break;
          end
        fail("host line", detail);
      end
      if (line.shown < 0) begin
        expected[0].shown = e;
        tag_shown[line.tag] = e;
        if (reads.exists(line.read_id))
          tag_arrival[line.tag] = reads[line.read_id].arrival[line.index];
        if (line.group == timed_group && reads.exists(line.read_id)) begin
          timed_arrival.push_back(reads[line.read_id].arrival[line.index]);
          timed_shown.push_back(e);
        end
        if (line.last && reads.exists(line.read_id)) begin
          int latency;
          latency = e - reads[line.read_id].last_beat;
          if (reads[line.read_id].last_beat < 0 || latency < 1)
            fail("host line", $sformatf("line %0d shown before its data was on the DFI pins", line.tag));
          else if (reads[line.read_id].isolated) begin
            int wanted;
            wanted = 11 + reads[line.read_id].waits;
            latency_samples++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency != wanted)
              fail("read latency", $sformatf("line %0d of a read alone shown %0d cycles after its last beat, not %0d",
                                             line.tag, latency, wanted));
          end
        end
      end
      if (!ready)
        return;
      void'(expected.pop_front());
      lines_taken++;
      line_released(e, line);
      if (!group_first.exists(line.group)) begin
        group_first[line.group] = e;
        group_lines[line.group] = 0;
      end
      group_last[line.group] = e;
      group_finished[line.group] = $realtime;
      group_lines[line.group]++;
    endfunction

    // error log bounds once a line has left
    function void line_released(int e, expect_line_t line);
      int arrival;
      arrival = reads[line.read_id].arrival[line.index];
      if (record_releases) begin
        released_arrival.push_back(arrival);
        released_corrected.push_back(line.corrected_low);
      end
      if (!clear_pending[0] && arrival > clear_done_edge[0])
        corrected_low += line.corrected_low;
      if (!clear_pending[1] && arrival > clear_done_edge[1])
        uncorrectable_low += line.uncorrectable_low;
      if (line.index == 0 && reads[line.read_id].mismatch)
        mismatch_proven(line.read_id);
      if (line.events > 0) begin
        event_lines_released++;
        first_kept_known = 0;
      end
      if (line.events > 0 && first_state == 0 && line.first_known) begin
        first_state = 1;
        first_value = line.first_error;
        first_mask = 32'h1f7f_f7f3;
        first_arrival = arrival;
      end else if (line.events > 0 && (first_state == 0 || (first_state == 1 && arrival <= first_arrival)))
        first_state = 2;
      if (line.last)
        reads.delete(line.read_id);
    endfunction

    function void mismatch_proven(int read_id);
      foreach (mismatch_pending[i])
        if (mismatch_pending[i].read_id == read_id) begin
          if (!clear_pending[2] && mismatch_pending[i].accept > clear_done_edge[2])
            mismatch_low++;
          mismatch_pending.delete(i);
          return;
        end
    endfunction

    // a mismatched write has been looked up well within 16 cycles
    function void edge_housekeeping(int e);
      for (int i = mismatch_pending.size() - 1; i >= 0; i--)
        if (mismatch_pending[i].read_id < 0 && e >= mismatch_pending[i].accept + 16) begin
          if (!clear_pending[2] && mismatch_pending[i].accept > clear_done_edge[2])
            mismatch_low++;
          mismatch_pending.delete(i);
        end
    endfunction

    // host write port
    function void host_wr_drive(int n, output bit valid, output line_t data);
      valid = 0;
      data = {16{$urandom()}};
      if (offer_lines.size() == 0) begin
        offering = 0;
        return;
      end
      if (!offering && $urandom_range(1, 100) > offer_percent)
        return;
      offering = 1;
      valid = 1;
      data = offer_lines[0];
    endfunction

    function void host_wr_edge(int e, bit valid, bit ready, bit live);
      int count;
      count = queued.size() + taken_now;
      if (ready === 1'b1)
        write_port_live = live;
      if (live && write_port_live && ready !== 1'b1 && count < 4)
        fail("host write ready", $sformatf("host_wr_ready low with %0d lines queued", count));
      if (!(valid && ready === 1'b1))
        return;
      if (count - taken_now + 1 > 4)
        fail("host write ready", "a fifth line accepted into the write queue");
      offering = 0;
      queued.push_back(offer_lines.pop_front());
    endfunction

    function void dfi_write_edge(int e, bit en0, bit en1, half_t data0, half_t data1);
      bit wanted;
      half_t expect0;
      half_t expect1;
      wanted = write_expect0.exists(e);
      if (en0 !== wanted || en1 !== wanted)
        fail("dfi write", $sformatf("wrdata_en %b %b, expected %b", en0, en1, wanted));
      if (!wanted)
        return;
      expect0 = write_expect0[e];
      expect1 = write_expect1[e];
      if (en0 === 1'b1 && en1 === 1'b1 && (data0 !== expect0 || data1 !== expect1))
        fail("dfi write", $sformatf("wrdata differs on channel %s", data0 !== expect0 ? "0" : "1"));
      write_bursts++;
      write_expect0.delete(e);
      write_expect1.delete(e);
    endfunction

    // core reset or power-on reset asserted at its pin
    function void core_reset(int e);
      foreach (expected[i])
        if (expected[i].events > 0) begin
          first_kept_known = 0;
          if (first_state == 0)
            first_state = 2;
        end
      expected.delete();
      reads.delete();
      phy.make_stale();
      queued.delete();
      write_expect0.delete();
      write_expect1.delete();
      mismatch_pending.delete();
      write_port_live = 0;
      reset_core_state();
    endfunction

    function void power_reset();
      for (int r = 0; r < 256; r++) begin
        region_value[r] = '0;
        region_unsure[r] = 0;
      end
      clear_log();
      for (int k = 0; k < 3; k++) begin
        clear_done_edge[k] = -1;
        clear_pending[k] = 0;
      end
    endfunction

    // error log clear: index 0 corrected, 1 uncorrectable, 2 mismatch
    function void clear_started(int which);
      longint in_flight;
      in_flight = 0;
      foreach (expected[i])
        in_flight += (which == 0) ? expected[i].corrected_high : expected[i].uncorrectable_high;
      clear_pending[which] = 1;
      if (which == 0) begin
        corrected_low = 0;
        corrected_high = in_flight;
      end else if (which == 1) begin
        uncorrectable_low = 0;
        uncorrectable_high = in_flight;
      end else begin
        mismatch_low = 0;
        mismatch_high = mismatch_pending.size();
      end
    endfunction

    // counters: 0 corrected, 1 uncorrectable, 2 mismatch
    function longint counter_low(int which);
      return which == 0 ? corrected_low : (which == 1 ? uncorrectable_low : mismatch_low);
    endfunction

    function longint counter_high(int which);
      return which == 0 ? corrected_high : (which == 1 ? uncorrectable_high : mismatch_high);
    endfunction

    function void clear_finished(int which, int e);
      clear_pending[which] = 0;
      clear_done_edge[which] = e;
    endfunction

    function void first_error_cleared();
      first_state = 0;
      foreach (expected[i])
        if (expected[i].events > 0)
          first_state = 2;
    endfunction

    function logic [127:0] random_data();
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function request_t read_request(bit mirror, bit chan, logic [7:0] region);
      request_t request;
      request.write = 0;
      request.mirror = mirror;
      request.chan = chan;
      request.tag_forced = 0;
      request.tag = 0;
      request.region = region;
      request.isolated = 0;
      request.first_error_probe = 0;
      request.group = 0;
      request.delay[0] = 0;
      request.delay[1] = 0;
      for (int c = 0; c < 8; c++) begin
        request.word[c] = '0;
        if (mirror)
          request.word[c][79:0] = lcp_code::encode_mirrored(random_data());
        else
          request.word[c] = lcp_code::encode_lockstep(random_data());
      end
      return request;
    endfunction

    function request_t write_request(bit mirror, logic [7:0] region);
      request_t request;
      request = read_request(mirror, 0, region);
      request.write = 1;
      return request;
    endfunction

    function symbol_t nonzero();
      return 8'($urandom_range(1, 255));
    endfunction

    // distinct random positions, none of them in the exclusion list
    function void pick_positions(int count, int symbols, int excluded, output int positions [4]);
      int candidate;
      bit clash;
      for (int k = 0; k < count; k++) begin
        do begin
          candidate = $urandom_range(0, symbols - 1);
          clash = candidate == excluded;
          for (int m = 0; m < k; m++)
            if (positions[m] == candidate)
              clash = 1;
        end while (clash);
        positions[k] = candidate;
      end
    endfunction

    function void add_error(inout request_t request, input int c, input int position, input symbol_t value);
      request.word[c][8 * position +: 8] ^= value;
    endfunction

    // symbol errors at distinct random positions of codeword c
    function void spoil(inout request_t request, input int c, input int symbols);
      int positions [4];
      pick_positions(symbols, request.mirror ? 10 : 20, -1, positions);
      for (int k = 0; k < symbols; k++)
        add_error(request, c, positions[k], nonzero());
    endfunction

    // the first count codewords of slot h in error, one of them uncorrectable when asked
    function void spoil_slot(inout request_t request, input int h, input int count, input bit uncorrectable);
      int first;
      first = $urandom_range(0, 3);
      for (int k = 0; k < count; k++)
        spoil(request, 4 * h + (first + k) % 4, (uncorrectable && k == 0) ? 2 : 1);
    endfunction

    // the bench's decoder must agree with what was injected
    function void expect_outcome(request_t request, int wanted, string what);
      int mode;
      int failed;
      int status;
      int position;
      word_t result;
      mode = decode_mode(request.mirror, request.chan, request.region, failed);
      for (int c = 0; c < 8; c++) begin
        lcp_code::decode(mode, failed, request.word[c], result, status, position);
        if (wanted >= 0 && status != wanted)
          fail("bench code", $sformatf("%s: codeword %0d decodes to status %0d, injected for %0d", what, c, status,
                                       wanted));
      end
    endfunction

    function logic [31:0] entry(int mode, int failed, bit healthy);
      logic [31:0] value;
      value = $urandom() & 32'hfffe_e0fc;
      value[1:0] = 2'(mode);
      value[12:8] = 5'(failed);
      value[16] = healthy;
      return value;
    endfunction

    // traffic keeps to regions 10 to 199, register tests use 200 to 255
    function logic [7:0] normal_region();
      logic [7:0] region;
      do
        region = 8'($urandom_range(10, 199));
      while (region_value[region][1:0] != 2'd0 || region_unsure[region]);
      return region;
    endfunction

    function logic [7:0] mirrored_region(bit chan);
      if (chan)
        return $urandom_range(0, 1) ? 8'(REGION_MIRROR_1) : 8'(REGION_MIRROR_1B);
      return 8'(REGION_MIRROR_0);
    endfunction

    // traffic mixes
    function request_t mixed_request(int error_percent);
      request_t request;
      int kind;
      int positions [4];
      bit chan;
      kind = $urandom_range(0, 9);
      chan = $urandom_range(0, 1);
      case (kind)
        4:       request = read_request(0, 0, $urandom_range(0, 1) ? 8'(REGION_FAILED_3) : 8'(REGION_FAILED_12));
        5, 6:    request = read_request(1, chan, mirrored_region(chan));
        7:       request = write_request(0, normal_region());
        8:       request = write_request(1, mirrored_region(chan));
        9:       request = read_request(0, 0, 8'(REGION_RESERVED));
        default: request = read_request(0, 0, normal_region());
      endcase
      if (!request.write)
        for (int c = 0; c < 8; c++)
          if ($urandom_range(1, 100) <= error_percent) begin
            pick_positions(1, request.mirror ? 10 : 20, -1, positions);
            add_error(request, c, positions[0], nonzero());
          end
      return request;
    endfunction

    // traffic in which some lockstep slots wait for a correction unit
    function request_t unit_request();
      request_t request;
      bit chan;
      chan = $urandom_range(0, 1);
      case ($urandom_range(0, 9))
        0, 1, 2: begin
          request = read_request(0, 0, normal_region());
          for (int h = 0; h < 2; h++)
            spoil_slot(request, h, $urandom_range(0, 4), $urandom_range(0, 7) == 0);
        end
        3: begin
          request = read_request(0, 0, $urandom_range(0, 1) ? 8'(REGION_FAILED_3) : 8'(REGION_FAILED_0));
          for (int c = 0; c < 8; c++)
            if ($urandom_range(0, 1))
              spoil(request, c, 1);
        end
        4, 5: begin
          request = read_request(1, chan, mirrored_region(chan));
          for (int c = 0; c < 8; c++)
            if ($urandom_range(0, 3) == 0)
              spoil(request, c, 1);
        end
        6:       request = write_request(0, normal_region());
        7:       request = write_request(1, mirrored_region(chan));
        default: request = read_request(0, 0, normal_region());
      endcase
      return request;
    endfunction

    function void report(logic sch_ready, logic host_valid, logic wr_ready, bit axi_busy);
      $display("bench state: %0d requests queued (presenting %b), %0d lines expected (front tag %0d, shown %0d)",
               requests.size(), presenting, expected.size(),
               expected.size() > 0 ? expected[0].tag : 0,
               expected.size() > 0 ? expected[0].shown : 0);
      $display("bench state: returns pending %0d %0d, write lines offered %0d queued %0d, sequence tag %0d",
               phy.pending[0].size(), phy.pending[1].size(), offer_lines.size(),
               queued.size(), sequence_tag);
      $display("bench state: sch_req_ready %b host_rd_valid %b host_wr_ready %b axi busy %b", sch_ready, host_valid,
               wr_ready, axi_busy);
    endfunction

    function void group_figures(int group, output int lines, output int span);
      lines = 0;
      span = 0;
      if (!group_lines.exists(group))
        return;
      lines = group_lines[group];
      span = group_last[group] - group_first[group] + 1;
    endfunction

    // when a group's first request was offered and its last line taken
    function void group_times(int group, output realtime offered, output realtime finished);
      offered = group_offered.exists(group) ? group_offered[group] : 0;
      finished = group_finished.exists(group) ? group_finished[group] : 0;
    endfunction

  endclass

endpackage
