`timescale 1ns/1ps

module decode_tb;

  parameter int CORRECTION_UNITS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %s", what);
    end
  endfunction

  typedef struct packed {
    logic [159:0] word;
    logic [1:0]   status;
    logic [4:0]   position;
  } decoded_t;

  localparam int NORMAL = 0;
  localparam int FAILED = 1;
  localparam int MIRRORED = 2;

  // field arithmetic from log tables, apart from the package's shift and add
  class codec;

    static int exp_table [510];
    static int log_table [256];

    static function automatic void build_field();
      int value;
      value = 1;
      for (int i = 0; i < 255; i++) begin
        exp_table[i] = value;
        exp_table[i + 255] = value;
        log_table[value] = i;
        value = value << 1;
        if ((value & 256) != 0)
          value = value ^ 'h11D;
      end
    endfunction

    static function automatic int mul(input int a, input int b);
      if (a == 0 || b == 0)
        return 0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function automatic int divide(input int a, input int b);
      if (a == 0)
        return 0;
      return exp_table[log_table[a] - log_table[b] + 255];
    endfunction

    static function automatic int alpha(input int power);
      return exp_table[power % 255];
    endfunction

    static function automatic int symbol(input logic [159:0] word, input int p);
      return int'(word[8 * p +: 8]);
    endfunction

    static function automatic int syndrome(input logic [159:0] word, input int size, input int j);
      int total;
      total = 0;
      for (int p = 0; p < size; p++)
        total = total ^ mul(symbol(word, p), alpha(p * j));
      return total;
    endfunction

    // decoding rules, written out as in the decoding table
    static function automatic decoded_t reference_decode(input logic [159:0] word, input int mode, input int failed_device);
      decoded_t result;
      int s [4];
      int t [3];
      int size;
      int count;
      bit any;
      result.word = word;
      result.status = 2'd2;
      result.position = 5'd0;
      size = (mode == MIRRORED) ? 10 : 20;
      count = (mode == MIRRORED) ? 2 : 4;
      any = 0;
      for (int j = 0; j < count; j++) begin
        s[j] = syndrome(word, size, j);
        any = any | (s[j] != 0);
      end
      if (!any) begin
        result.status = 2'd0;
        return result;
      end
      if (mode == FAILED) begin
        for (int j = 0; j < 3; j++)
          t[j] = s[j + 1] ^ mul(alpha(failed_device), s[j]);
        if (t[0] == 0 && t[1] == 0 && t[2] == 0 && s[0] != 0) begin
          result.word[8 * failed_device +: 8] = word[8 * failed_device +: 8] ^ 8'(s[0]);
          result.status = 2'd1;
          result.position = 5'(failed_device);
          return result;
        end
        if (t[0] != 0) begin
          for (int p = 0; p < 20; p++) begin
            if (p != failed_device && t[1] == mul(alpha(p), t[0]) && t[2] == mul(alpha(p), t[1])) begin
              int error;
              error = divide(t[0], alpha(p) ^ alpha(failed_device));
              result.word[8 * p +: 8] = word[8 * p +: 8] ^ 8'(error);
              result.word[8 * failed_device +: 8] = word[8 * failed_device +: 8] ^ 8'(s[0] ^ error);
              result.status = 2'd1;
              result.position = 5'(p);
              return result;
            end
          end
        end
        return result;
      end
      if (s[0] != 0) begin
        for (int p = 0; p < size; p++) begin
          bit hit;
          hit = 1;
          for (int j = 0; j + 1 < count; j++)
            hit = hit & (s[j + 1] == mul(alpha(p), s[j]));
          if (hit) begin
            result.word[8 * p +: 8] = word[8 * p +: 8] ^ 8'(s[0]);
            result.status = 2'd1;
            result.position = 5'(p);
            return result;
          end
        end
      end
      return result;
    endfunction

    // codewords from and to the DFI beats: bit j of a symbol is DQ 4k+j of beat 2c, bit 4+j of beat 2c+1
    static function automatic int dq_index(input int c, input int k, input int b);
      return 40 * (2 * c + (b >= 4 ? 1 : 0)) + 4 * k + (b % 4);
    endfunction

    static function automatic logic [319:0] pack_channel(input logic [319:0] words, input logic [319:0] background);
      logic [319:0] bits;
      bits = background;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 10; k++)
          for (int b = 0; b < 8; b++)
            bits[dq_index(c, k, b)] = words[80 * c + 8 * k + b];
      return bits;
    endfunction

    static function automatic logic [319:0] unpack_channel(input logic [319:0] bits);
      logic [319:0] words;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 10; k++)
          for (int b = 0; b < 8; b++)
            words[80 * c + 8 * k + b] = bits[dq_index(c, k, b)];
      return words;
    endfunction

    static function automatic logic [319:0] random_bits();
      logic [319:0] bits;
      for (int i = 0; i < 10; i++)
        bits[32 * i +: 32] = $urandom;
      return bits;
    endfunction

    static function automatic int device_of(input int i);
      return (i < 8) ? i : i + 2;
    endfunction

    // sum over k of x_k alpha^(nodes[k] j) = rhs[j] for j < count
    static function automatic void solve_linear(input int count, input int nodes [4], input int rhs [4], output int solution [4]);
      int matrix [4][5];
      for (int j = 0; j < count; j++) begin
        for (int k = 0; k < count; k++)
          matrix[j][k] = alpha(nodes[k] * j);
        matrix[j][count] = rhs[j];
      end
      for (int column = 0; column < count; column++) begin
        int pivot;
        int scale;
        pivot = column;
        while (matrix[pivot][column] == 0)
          pivot++;
        for (int k = 0; k <= count; k++) begin
          int swap;
          swap = matrix[column][k];
          matrix[column][k] = matrix[pivot][k];
          matrix[pivot][k] = swap;
        end
        scale = divide(1, matrix[column][column]);
        for (int k = 0; k <= count; k++)
          matrix[column][k] = mul(scale, matrix[column][k]);
        for (int r = 0; r < count; r++) begin
          int factor;
          factor = matrix[r][column];
          if (r != column && factor != 0)
            for (int k = 0; k <= count; k++)
              matrix[r][k] = matrix[r][k] ^ mul(factor, matrix[column][k]);
        end
      end
      solution = '{0, 0, 0, 0};
      for (int k = 0; k < count; k++)
        solution[k] = matrix[k][count];
    endfunction

    // encoding by solving the syndrome equations for the checks, for building test words
    static function automatic logic [159:0] encode_reference(input logic [127:0] data, input bit mirror);
      logic [159:0] word;
      int checks [4];
      int count;
      int rhs [4];
      int solution [4];
      word = '0;
      if (mirror) begin
        word[63:0] = data[63:0];
        checks = '{8, 9, 0, 0};
        count = 2;
      end else begin
        for (int i = 0; i < 16; i++)
          word[8 * device_of(i) +: 8] = data[8 * i +: 8];
        checks = '{8, 9, 18, 19};
        count = 4;
      end
      rhs = '{0, 0, 0, 0};
      for (int j = 0; j < count; j++)
        rhs[j] = syndrome(word, mirror ? 10 : 20, j);
      solve_linear(count, checks, rhs, solution);
      for (int k = 0; k < count; k++)
        word[8 * checks[k] +: 8] = 8'(solution[k]);
      return word;
    endfunction

  endclass

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_value();
    return 1 + ($urandom % 255);
  endfunction

  // decoder under test
  logic         slot_valid;
  logic         slot_mirror;
  logic         slot_channel;
  logic         slot_half;
  logic [6:0]   slot_tag;
  logic [7:0]   slot_region;
  logic         slot_erasure;
  logic [4:0]   slot_failed;
  logic         slot_mismatch;
  logic [319:0] slot_data0;
  logic [319:0] slot_data1;
  logic         hold;
  logic         line_valid;
  logic         line_mirror;
  logic         line_half;
  logic [6:0]   line_tag;
  logic [7:0]   line_region;
  logic [511:0] line_data;
  logic [1:0]   line_status;
  logic [3:0]   event_corrected;
  logic [3:0]   event_uncorrectable;
  logic [19:0]  event_position;

  lcp_decode #(
    .CORRECTION_UNITS (CORRECTION_UNITS)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (1'b0),
    .slot_valid          (slot_valid),
    .slot_mirror         (slot_mirror),
    .slot_channel        (slot_channel),
    .slot_half           (slot_half),
    .slot_tag            (slot_tag),
    .slot_region         (slot_region),
    .slot_erasure        (slot_erasure),
    .slot_failed         (slot_failed),
    .slot_mismatch       (slot_mismatch),
    .slot_data0          (slot_data0),
    .slot_data1          (slot_data1),
    .hold                (hold),
    .line_valid          (line_valid),
    .line_mirror         (line_mirror),
    .line_half           (line_half),
    .line_tag            (line_tag),
    .line_region         (line_region),
    .line_data           (line_data),
    .line_status         (line_status),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_position      (event_position)
  );

  // one slot and what must come out of it
  typedef struct packed {
    logic         mirror;
    logic         channel;
    logic         half;
    logic [6:0]   tag;
    logic [7:0]   region;
    logic         erasure;
    logic [4:0]   failed;
    logic         mismatch;
    logic [319:0] data0;
    logic [319:0] data1;
    logic [511:0] line;
    logic [1:0]   status;
    logic [3:0]   corrected;
    logic [3:0]   uncorrectable;
    logic [19:0]  position;
    logic [2:0]   requests;
    logic [15:0]  group;
  } slot_t;

  slot_t pending [$];
  slot_t expected [$];
  int    sent_edge [$];
  int    group_checks [string];
  string group_names [int];
  int    edge_count = 0;
  int    idle_percent = 0;
  int    two_round_slots = 0;
  int    hold_cycles = 0;

  function automatic int group_index(input string name);
    foreach (group_names[i])
      if (group_names[i] == name)
        return i;
    group_names[group_names.size()] = name;
    return group_names.size() - 1;
  endfunction

  // words hold four codewords; mirrored words use bits 79:0 of each
  function automatic slot_t make_slot(input string name, input bit mirror, input bit channel, input bit erasure,
                                      input int failed_device, input bit mismatch, input logic [639:0] words,
                                      input logic [639:0] decoded_words, input logic [7:0] statuses,
                                      input logic [19:0] positions);
    slot_t slot;
    logic [319:0] half0;
    logic [319:0] half1;
    int requests;
    slot.mirror = mirror;
    slot.channel = channel;
    slot.half = $urandom % 2;
    slot.tag = 7'($urandom);
    slot.region = 8'($urandom);
    slot.erasure = erasure;
    slot.failed = 5'(failed_device);
    slot.mismatch = mismatch;
    slot.group = 16'(group_index(name));
    for (int c = 0; c < 4; c++) begin
      if (mirror) begin
        half0[80 * c +: 80] = words[160 * c +: 80];
        half1[80 * c +: 80] = words[160 * c +: 80];
      end else begin
        half0[80 * c +: 80] = words[160 * c +: 80];
        half1[80 * c +: 80] = words[160 * c + 80 +: 80];
      end
    end
    if (mirror) begin
      slot.data0 = channel ? codec::random_bits() : codec::pack_channel(half0, '0);
      slot.data1 = channel ? codec::pack_channel(half1, '0) : codec::random_bits();
    end else begin
      slot.data0 = codec::pack_channel(half0, '0);
      slot.data1 = codec::pack_channel(half1, '0);
    end
    slot.line = 'x;
    requests = 0;
    for (int c = 0; c < 4; c++) begin
      logic [159:0] fixed;
      fixed = decoded_words[160 * c +: 160];
      if (mirror) begin
        for (int i = 0; i < 8; i++)
          slot.line[64 * c + 8 * i +: 8] = fixed[8 * i +: 8];
      end else begin
        for (int i = 0; i < 16; i++)
          slot.line[128 * c + 8 * i +: 8] = fixed[8 * codec::device_of(i) +: 8];
        if (erasure || codec::syndrome(words[160 * c +: 160], 20, 0) != 0 || codec::syndrome(words[160 * c +: 160], 20, 1) != 0
            || codec::syndrome(words[160 * c +: 160], 20, 2) != 0 || codec::syndrome(words[160 * c +: 160], 20, 3) != 0)
          requests++;
      end
      slot.corrected[c] = (statuses[2 * c +: 2] == 2'd1);
      slot.uncorrectable[c] = (statuses[2 * c +: 2] == 2'd2);
      slot.position[5 * c +: 5] = positions[5 * c +: 5];
    end
    slot.requests = 3'(requests);
    if (mismatch || slot.uncorrectable != 0)
      slot.status = 2'd2;
    else if (slot.corrected != 0)
      slot.status = 2'd1;
    else
      slot.status = 2'd0;
    return slot;
  endfunction

  // expectations from the rules above
  function automatic void add_slot(input string name, input bit mirror, input bit channel, input bit erasure,
                                   input int failed_device, input bit mismatch, input logic [639:0] words);
    logic [639:0] decoded_words;
    logic [7:0]   statuses;
    logic [19:0]  positions;
    for (int c = 0; c < 4; c++) begin
      decoded_t result;
      result = codec::reference_decode(words[160 * c +: 160], mirror ? MIRRORED : (erasure ? FAILED : NORMAL), failed_device);
      decoded_words[160 * c +: 160] = result.word;
      statuses[2 * c +: 2] = result.status;
      positions[5 * c +: 5] = result.position;
    end
    pending.push_back(make_slot(name, mirror, channel, erasure, failed_device, mismatch, words, decoded_words,
                                statuses, positions));
  endfunction

  // a codeword with errors added at the given positions
  function automatic logic [159:0] with_errors(input bit mirror, input int count, input int positions [4],
                                              input int values [4]);
    logic [159:0] word;
    word = codec::encode_reference(random_data(), mirror);
    for (int e = 0; e < count; e++)
      word[8 * positions[e] +: 8] = word[8 * positions[e] +: 8] ^ 8'(values[e]);
    return word;
  endfunction

  function automatic logic [159:0] clean_word(input bit mirror);
    int none [4];
    none = '{0, 0, 0, 0};
    return with_errors(mirror, 0, none, none);
  endfunction

  // distinct random positions, none equal to avoid
  function automatic void pick_positions(input int count, input int size, input int avoid, output int positions [4]);
    int taken [20];
    positions = '{0, 0, 0, 0};
    foreach (taken[i])
      taken[i] = 0;
    if (avoid >= 0)
      taken[avoid] = 1;
    for (int e = 0; e < count; e++) begin
      int p;
      do
        p = $urandom % size;
      while (taken[p] != 0);
      taken[p] = 1;
      positions[e] = p;
    end
  endfunction

  // expected outcome of a constructed case against the reference's decision
  function automatic void expect_outcome(input string name, input logic [159:0] original, input logic [159:0] word,
                                         input int mode, input int failed_device, input int outcome);
    decoded_t result;
    result = codec::reference_decode(word, mode, failed_device);
    if (outcome == 1)
      check(result.status == 2'd1 && result.word == original, {name, ": reference does not correct"});
    else if (outcome == 2)
      check(result.status == 2'd2 && result.word == word, {name, ": reference does not refuse"});
    else
      check(result.status == 2'd0 && result.word == original, {name, ": reference not clean"});
  endfunction

  // directed cases
  task automatic directed_cases();
    logic [639:0] words;
    int positions [4];
    int values [4];

    // every single-symbol error position, normal mode, in every codeword of a slot
    for (int p = 0; p < 20; p++) begin
      for (int round = 0; round < 4; round++) begin
        for (int c = 0; c < 4; c++) begin
          positions = '{p, 0, 0, 0};
          values = '{(round == 0) ? 1 << (p % 8) : (round == 1) ? 255 : random_value(), 0, 0, 0};
          words[160 * c +: 160] = with_errors(0, (c == round) || (round >= 2) ? 1 : 0, positions, values);
        end
        add_slot("normal single", 0, 0, 0, 0, 0, words);
      end
    end

    // clean slots
    for (int n = 0; n < 8; n++) begin
      for (int c = 0; c < 4; c++)
        words[160 * c +: 160] = clean_word(0);
      add_slot("normal clean", 0, 0, 0, 0, 0, words);
    end

    // two and three symbol errors
    for (int n = 0; n < 64; n++) begin
      for (int c = 0; c < 4; c++) begin
        logic [159:0] original;
        int count;
        count = 2 + (($urandom % 2) & (n >= 32 ? 1 : 0));
        pick_positions(count, 20, -1, positions);
        values = '{random_value(), random_value(), random_value(), 0};
        if (n % 8 == 0)
          values[count - 1] = (count == 2) ? values[0] : values[0] ^ values[1];
        if (values[count - 1] == 0)
          values[count - 1] = 1;
        original = codec::encode_reference(random_data(), 0);
        words[160 * c +: 160] = original;
        for (int e = 0; e < count; e++)
          words[160 * c + 8 * positions[e] +: 8] = words[160 * c + 8 * positions[e] +: 8] ^ 8'(values[e]);
        expect_outcome("normal multiple", original, words[160 * c +: 160], NORMAL, 0, 2);
      end
      add_slot("normal multiple", 0, 0, 0, 0, 0, words);
    end

    // failed device 3 and an equal error on device 12, so that S0 = 0
    for (int n = 0; n < 16; n++) begin
      for (int c = 0; c < 4; c++) begin
        logic [159:0] original;
        int value;
        value = (n == 0) ? 1 : (n == 1) ? 255 : random_value();
        original = codec::encode_reference(random_data(), 0);
        words[160 * c +: 160] = original;
        words[160 * c + 8 * 3 +: 8] = words[160 * c + 8 * 3 +: 8] ^ 8'(value);
        words[160 * c + 8 * 12 +: 8] = words[160 * c + 8 * 12 +: 8] ^ 8'(value);
        check(codec::syndrome(words[160 * c +: 160], 20, 0) == 0, "device 3 and 12: S0 is not zero");
        expect_outcome("device 3 and 12", original, words[160 * c +: 160], FAILED, 3, 1);
      end
      add_slot("failed 3 equal 12", 0, 0, 1, 3, 0, words);
    end

    // every failed device: alone, with no error, with one more error anywhere, with two more
    for (int f = 0; f < 20; f++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int n = 0; n < 4; n++) begin
          for (int c = 0; c < 4; c++) begin
            logic [159:0] original;
            original = codec::encode_reference(random_data(), 0);
            words[160 * c +: 160] = original;
            if (kind == 1 || kind == 2 || (kind == 3 && n % 2 == 0))
              words[160 * c + 8 * f +: 8] = words[160 * c + 8 * f +: 8] ^ 8'(random_value());
            if (kind >= 2) begin
              pick_positions(kind - 1, 20, f, positions);
              for (int e = 0; e < kind - 1; e++)
                words[160 * c + 8 * positions[e] +: 8] = words[160 * c + 8 * positions[e] +: 8] ^ 8'(random_value());
            end
            expect_outcome("failed device", original, words[160 * c +: 160], FAILED, f, (kind == 0) ? 0 : (kind == 3) ? 2 : 1);
          end
          add_slot(kind == 0 ? "failed none" : kind == 1 ? "failed alone" : kind == 2 ? "failed and one" : "failed and two",
                   0, 0, 1, f, 0, words);
        end
      end
    end

    // three further errors whose T looks like one error at f itself
    for (int n = 0; n < 20; n++) begin
      for (int c = 0; c < 4; c++) begin
        logic [159:0] original;
        int rhs [4];
        int solution [4];
        pick_positions(3, 20, n, positions);
        rhs = '{1, codec::alpha(n), codec::alpha(2 * n), 0};
        codec::solve_linear(3, positions, rhs, solution);
        original = codec::encode_reference(random_data(), 0);
        words[160 * c +: 160] = original;
        words[160 * c + 8 * n +: 8] = words[160 * c + 8 * n +: 8] ^ 8'(random_value());
        for (int e = 0; e < 3; e++)
          words[160 * c + 8 * positions[e] +: 8] = words[160 * c + 8 * positions[e] +: 8]
            ^ 8'(codec::divide(solution[e], codec::alpha(positions[e]) ^ codec::alpha(n)));
        expect_outcome("T at the failed device", original, words[160 * c +: 160], FAILED, n, 2);
      end
      add_slot("T at the failed device", 0, 0, 1, n, 0, words);
    end

    // the other positions with each failed device, one slot position at a time
    for (int f = 0; f < 20; f += 3) begin
      for (int p = 0; p < 20; p++) begin
        if (p == f)
          continue;
        for (int c = 0; c < 4; c++) begin
          positions = '{p, f, 0, 0};
          values = '{random_value(), (c % 2 == 0) ? random_value() : 0, 0, 0};
          words[160 * c +: 160] = with_errors(0, 2, positions, values);
        end
        add_slot("failed and one at p", 0, 0, 1, f, 0, words);
      end
    end

    // mirrored single errors at every local position, both channels, both halves
    for (int channel = 0; channel < 2; channel++) begin
      for (int q = 0; q < 10; q++) begin
        for (int round = 0; round < 2; round++) begin
          for (int c = 0; c < 4; c++) begin
            positions = '{q, 0, 0, 0};
            values = '{(round == 0) ? 1 << (c * 2 + channel) % 8 : random_value(), 0, 0, 0};
            words[160 * c +: 160] = with_errors(1, 1, positions, values);
          end
          add_slot("mirrored single", 1, channel, 0, 0, 0, words);
        end
      end
    end

    // mirrored clean and double errors
    for (int n = 0; n < 32; n++) begin
      for (int c = 0; c < 4; c++) begin
        pick_positions((n < 8) ? 0 : 2, 10, -1, positions);
        values = '{random_value(), random_value(), 0, 0};
        words[160 * c +: 160] = with_errors(1, (n < 8) ? 0 : 2, positions, values);
      end
      add_slot("mirrored double", 1, n % 2, 0, 0, 0, words);
    end

    // mismatch: decoded data, uncorrectable line
    for (int n = 0; n < 16; n++) begin
      bit mirror;
      mirror = n % 2;
      for (int c = 0; c < 4; c++) begin
        positions = '{$urandom % (mirror ? 10 : 20), 0, 0, 0};
        values = '{random_value(), 0, 0, 0};
        words[160 * c +: 160] = with_errors(mirror, (c < 2) ? 1 : 0, positions, values);
      end
      add_slot("mismatch", mirror, (n / 2) % 2, 0, 0, 1, words);
    end
  endtask

  // a random mix, sent back to back
  task automatic random_cases(input int count);
    logic [639:0] words;
    int positions [4];
    int values [4];
    for (int n = 0; n < count; n++) begin
      int kind;
      bit mirror;
      bit erasure;
      int f;
      kind = $urandom % 6;
      mirror = (kind == 5);
      erasure = (kind >= 3 && kind <= 4);
      f = $urandom % 20;
      for (int c = 0; c < 4; c++) begin
        int errors;
        errors = ($urandom % 4 == 0) ? 0 : ($urandom % 5 == 0) ? 2 + $urandom % 2 : 1;
        pick_positions(errors, mirror ? 10 : 20, -1, positions);
        values = '{random_value(), random_value(), random_value(), 0};
        words[160 * c +: 160] = with_errors(mirror, errors, positions, values);
      end
      add_slot("random", mirror, $urandom % 2, erasure, f, ($urandom % 16) == 0, words);
    end
  endtask

  // reference model vectors, four codewords of one mode per slot
  logic [335:0] decode_vectors [4096];
  logic [291:0] encode_vectors [1024];

  task automatic vector_cases();
    logic [639:0] words;
    logic [639:0] decoded_words;
    logic [7:0]   statuses;
    logic [19:0]  positions;
    int           filled;
    int           mode;
    int           failed_device;
    int           mirrored_channel;
    $readmemh("tests/cases/decode_vectors.hex", decode_vectors);
    check(!$isunknown(decode_vectors[0]) && !$isunknown(decode_vectors[4095]), "decode vectors not read");
    if ($isunknown(decode_vectors[0]) || $isunknown(decode_vectors[4095]))
      return;
    filled = 0;
    mirrored_channel = 0;
    for (int v = 0; v <= 4096; v++) begin
      int vector_mode;
      int vector_failed;
      if (v < 4096) begin
        vector_mode = int'(decode_vectors[v][335:332]);
        vector_failed = int'(decode_vectors[v][331:324]);
      end
      if (filled > 0 && (v == 4096 || filled == 4 || vector_mode != mode || vector_failed != failed_device)) begin
        bit erasure;
        for (int c = filled; c < 4; c++) begin
          words[160 * c +: 160] = clean_word(mode == MIRRORED);
          decoded_words[160 * c +: 160] = words[160 * c +: 160];
          statuses[2 * c +: 2] = 2'd0;
          positions[5 * c +: 5] = 5'd0;
        end
        erasure = (mode == FAILED) && (failed_device < 20);
        pending.push_back(make_slot("vectors", mode == MIRRORED, 1'(mirrored_channel), erasure,
                                    erasure ? failed_device : 0, 0, words, decoded_words, statuses, positions));
        mirrored_channel = mirrored_channel ^ (mode == MIRRORED ? 1 : 0);
        filled = 0;
      end
      if (v == 4096)
        break;
      begin
        logic [159:0] received;
        logic [159:0] wanted;
        int status;
        decoded_t result;
        received = decode_vectors[v][323:164];
        wanted = decode_vectors[v][163:4];
        status = int'(decode_vectors[v][3:0]);
        mode = vector_mode;
        failed_device = vector_failed;
        result = codec::reference_decode(received, (mode == MIRRORED) ? MIRRORED : (mode == FAILED && failed_device < 20) ? FAILED : NORMAL,
                                  failed_device);
        check(result.word == wanted && int'(result.status) == status, $sformatf("vector %0d: testbench rules differ from the model", v));
        words[160 * filled +: 160] = received;
        decoded_words[160 * filled +: 160] = wanted;
        statuses[2 * filled +: 2] = 2'(status);
        positions[5 * filled +: 5] = result.position;
        filled++;
      end
    end
  endtask

  // slot driver; a slot is never presented in the cycle after hold
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (hold)
      hold_cycles <= hold_cycles + 1;
    if (rst || hold || pending.size() == 0 || ($urandom % 100) < idle_percent) begin
      slot_valid <= 1'b0;
      slot_mirror <= 1'($urandom);
      slot_erasure <= 1'($urandom);
      slot_data0 <= codec::random_bits();
      slot_data1 <= codec::random_bits();
    end else begin
      slot_t slot;
      slot = pending.pop_front();
      slot_valid <= 1'b1;
      slot_mirror <= slot.mirror;
      slot_channel <= slot.channel;
      slot_half <= slot.half;
      slot_tag <= slot.tag;
      slot_region <= slot.region;
      slot_erasure <= slot.erasure;
      slot_failed <= slot.failed;
      slot_mismatch <= slot.mismatch;
      slot_data0 <= slot.data0;
      slot_data1 <= slot.data1;
      expected.push_back(slot);
      sent_edge.push_back(edge_count + 1);
      if (int'(slot.requests) > CORRECTION_UNITS)
        two_round_slots <= two_round_slots + 1;
    end
  end

  // line monitor, after the edge has settled
  always @(negedge clk) begin
    if (!rst && CORRECTION_UNITS == 4)
      if (hold)
        check(0, "hold with four units");
    if (!rst && line_valid) begin
      if (expected.size() == 0) begin
        check(0, "line with no slot");
      end else begin
        slot_t slot;
        int sent;
        string name;
        bit ok;
        slot = expected.pop_front();
        sent = sent_edge.pop_front();
        name = group_names[int'(slot.group)];
        ok = (line_mirror == slot.mirror) && (line_half == slot.half) && (line_tag == slot.tag)
           && (line_region == slot.region);
        ok = ok && (slot.mirror ? line_data[255:0] == slot.line[255:0] : line_data == slot.line);
        ok = ok && (line_status == slot.status) && (event_corrected == slot.corrected)
           && (event_uncorrectable == slot.uncorrectable);
        for (int c = 0; c < 4; c++)
          if (slot.corrected[c])
            ok = ok && (event_position[5 * c +: 5] == slot.position[5 * c +: 5]);
        if (CORRECTION_UNITS == 4)
          ok = ok && (edge_count - sent == 6);
        if (!ok) begin
          $display("  %s: mirror %0d erasure %0d f %0d status %0d/%0d corrected %b/%b uncorrectable %b/%b edges %0d",
                   name, slot.mirror, slot.erasure, slot.failed, line_status, slot.status, event_corrected,
                   slot.corrected, event_uncorrectable, slot.uncorrectable, edge_count - sent);
          for (int c = 0; c < 4; c++)
            if (line_data[128 * c +: 128] !== slot.line[128 * c +: 128])
              $display("    bits %0d: %h, expected %h", 128 * c, line_data[128 * c +: 128], slot.line[128 * c +: 128]);
        end
        check(ok, {"decode ", name});
        if (group_checks.exists(name))
          group_checks[name] = group_checks[name] + 1;
        else
          group_checks[name] = 1;
      end
    end
  end

  // encoder on its own
  logic         encoder_mirror;
  logic [127:0] encoder_data;
  logic [159:0] encoder_codeword;

  lcp_write_encoder encoder (
    .mirror   (encoder_mirror),
    .data     (encoder_data),
    .codeword (encoder_codeword)
  );

  task automatic encoder_cases();
    for (int n = 0; n < 512; n++) begin
      bit mirror;
      bit ok;
      logic [159:0] reference;
      mirror = n % 2;
      encoder_mirror = mirror;
      encoder_data = random_data();
      if (n < 32)
        encoder_data = (n < 16) ? '0 : '1;
      #0.1;
      ok = 1;
      for (int j = 0; j < (mirror ? 2 : 4); j++)
        ok = ok && (codec::syndrome(encoder_codeword, mirror ? 10 : 20, j) == 0);
      if (mirror) begin
        ok = ok && (encoder_codeword[63:0] == encoder_data[63:0]) && (encoder_codeword[159:80] == encoder_codeword[79:0]);
      end else begin
        for (int i = 0; i < 16; i++)
          ok = ok && (encoder_codeword[8 * codec::device_of(i) +: 8] == encoder_data[8 * i +: 8]);
      end
      reference = codec::encode_reference(encoder_data, mirror);
      if (mirror)
        ok = ok && (encoder_codeword[79:0] == reference[79:0]);
      else
        ok = ok && (encoder_codeword == reference);
      check(ok, $sformatf("encoder, mirror %0d, data %h", mirror, encoder_data));
    end

    $readmemh("tests/cases/encode_vectors.hex", encode_vectors);
    check(!$isunknown(encode_vectors[0]) && !$isunknown(encode_vectors[1023]), "encode vectors not read");
    if ($isunknown(encode_vectors[0]) || $isunknown(encode_vectors[1023]))
      return;
    for (int v = 0; v < 1024; v++) begin
      bit mirror;
      mirror = (encode_vectors[v][291:288] == 4'd2);
      encoder_mirror = mirror;
      encoder_data = encode_vectors[v][287:160];
      #0.1;
      if (mirror)
        check(encoder_codeword[79:0] == encode_vectors[v][79:0], $sformatf("encode vector %0d", v));
      else
        check(encoder_codeword == encode_vectors[v][159:0], $sformatf("encode vector %0d", v));
    end
  endtask

  // write path: queue, accept and DFI timing
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [511:0] host_wr_data;
  logic [2:0]   lines_queued;
  logic         write_accept;
  logic         write_mirror;
  logic [319:0] dfi0_wrdata;
  logic [319:0] dfi1_wrdata;
  logic         wrdata_en;

  lcp_write_path write_path (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_data  (host_wr_data),
    .lines_queued  (lines_queued),
    .write_accept  (write_accept),
    .write_mirror  (write_mirror),
    .dfi0_wrdata   (dfi0_wrdata),
    .dfi1_wrdata   (dfi1_wrdata),
    .wrdata_en     (wrdata_en)
  );

  typedef struct packed {
    logic         mirror;
    logic [511:0] line;
    logic         second;
    int           due;
  } burst_t;

  logic [511:0] host_lines [$];
  burst_t       bursts [$];
  int           queued_model = 0;
  int           writes_left = 0;
  int           writes_done = 0;
  bit           write_traffic = 0;

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32 * i +: 32] = $urandom;
    return line;
  endfunction

  // the model follows lines_queued edge by edge
  always @(posedge clk) begin
    if (rst || !write_traffic) begin
      host_wr_valid <= 1'b0;
      write_accept <= 1'b0;
    end else begin
      bit mirror;
      bit accept;
      int need;
      check(int'(lines_queued) == queued_model, $sformatf("lines_queued %0d, expected %0d", lines_queued, queued_model));
      check(host_wr_ready == (queued_model < 4), $sformatf("host_wr_ready %0d with %0d lines queued", host_wr_ready, queued_model));
      if (host_wr_valid && host_wr_ready) begin
        host_lines.push_back(host_wr_data);
        queued_model++;
      end
      if (write_accept)
        queued_model -= write_mirror ? 1 : 2;
      mirror = $urandom % 2;
      need = mirror ? 1 : 2;
      accept = (writes_left > 0) && !write_accept && (queued_model >= need) && ($urandom % 3 != 0);
      write_accept <= accept;
      write_mirror <= mirror;
      if (accept) begin
        burst_t burst;
        writes_left--;
        burst.mirror = mirror;
        burst.line = host_lines.pop_front();
        burst.second = 0;
        burst.due = edge_count + 1 + 3;
        bursts.push_back(burst);
        if (!mirror)
          burst.line = host_lines.pop_front();
        burst.second = 1;
        burst.due = edge_count + 1 + 4;
        bursts.push_back(burst);
      end
      if (!host_wr_valid || host_wr_ready) begin
        host_wr_valid <= ($urandom % 4 != 0);
        host_wr_data <= random_line();
      end
    end
  end

  // DFI side, after the edge
  always @(negedge clk) begin
    if (!rst && write_traffic) begin
      bit due;
      due = (bursts.size() > 0) && (bursts[0].due == edge_count);
      check(wrdata_en == due, $sformatf("wrdata_en %0d at edge %0d", wrdata_en, edge_count));
      if (due && wrdata_en) begin
        burst_t burst;
        logic [319:0] words0;
        logic [319:0] words1;
        bit ok;
        burst = bursts.pop_front();
        words0 = codec::unpack_channel(dfi0_wrdata);
        words1 = codec::unpack_channel(dfi1_wrdata);
        ok = 1;
        for (int c = 0; c < 4; c++) begin
          logic [159:0] word;
          if (burst.mirror) begin
            word = {80'h0, words0[80 * c +: 80]};
            ok = ok && (words1[80 * c +: 80] == words0[80 * c +: 80]);
            ok = ok && (codec::syndrome(word, 10, 0) == 0) && (codec::syndrome(word, 10, 1) == 0);
            ok = ok && (word[63:0] == burst.line[256 * burst.second + 64 * c +: 64]);
          end else begin
            word = {words1[80 * c +: 80], words0[80 * c +: 80]};
            for (int j = 0; j < 4; j++)
              ok = ok && (codec::syndrome(word, 20, j) == 0);
            for (int i = 0; i < 16; i++)
              ok = ok && (word[8 * codec::device_of(i) +: 8] == burst.line[128 * c + 8 * i +: 8]);
          end
        end
        check(ok, $sformatf("write burst, mirror %0d, half %0d", burst.mirror, burst.second));
        writes_done++;
      end
    end
  end

  // sequence
  initial begin
    int limit;
    codec::build_field();
    slot_valid = 1'b0;
    write_accept = 1'b0;
    host_wr_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    encoder_cases();

    directed_cases();
    random_cases(400);
    vector_cases();
    limit = edge_count + 20 * (pending.size() + 10);
    while (pending.size() != 0 && edge_count <= limit)
      @(posedge clk);
    repeat (12) @(posedge clk);
    check(pending.size() == 0 && expected.size() == 0, $sformatf("slots left: %0d unsent, %0d without a line", pending.size(), expected.size()));
    check(two_round_slots == hold_cycles, $sformatf("%0d hold cycles for %0d slots needing two rounds", hold_cycles, two_round_slots));

    // the same stream with gaps
    idle_percent = 40;
    random_cases(200);
    limit = edge_count + 20 * (pending.size() + 10);
    while (pending.size() != 0 && edge_count <= limit)
      @(posedge clk);
    repeat (12) @(posedge clk);
    check(pending.size() == 0 && expected.size() == 0, "slots left after the stream with gaps");

    writes_left = 300;
    write_traffic = 1;
    limit = edge_count + 5000;
    while (writes_left != 0 && edge_count <= limit)
      @(posedge clk);
    repeat (8) @(posedge clk);
    check(writes_left == 0 && bursts.size() == 0, $sformatf("writes left: %0d, bursts left: %0d", writes_left, bursts.size()));
    check(writes_done == 600, $sformatf("%0d write half-bursts seen", writes_done));

    foreach (group_checks[name])
      $display("  %s: %0d lines", name, group_checks[name]);
    $display("  %0d slots took two rounds of the units", two_round_slots);
    $display("CORRECTION_UNITS=%0d %0d passed, %0d failed", CORRECTION_UNITS, passed, failed);
    $finish;
  end

endmodule
