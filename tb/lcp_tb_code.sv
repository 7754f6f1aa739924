package lcp_tb_code;

  typedef logic [7:0]   symbol_t;
  typedef logic [159:0] word_t;
  typedef logic [319:0] half_t;
  typedef logic [511:0] line_t;

  localparam int CLEAN = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;

  localparam int DECODE_NORMAL = 0;
  localparam int DECODE_FAILED = 1;
  localparam int DECODE_MIRRORED = 2;

  // class methods rather than package functions, so that the simulator compiles each one once
  class lcp_code;

    // field tables
    static symbol_t exp_table [0:509];
    static int      log_table [0:255];
    static bit      tables_built = 0;

    static function void build_tables();
      symbol_t value;
      value = 8'h01;
      for (int n = 0; n < 255; n++) begin
        exp_table[n] = value;
        exp_table[n + 255] = value;
        log_table[value] = n;
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
      end
      log_table[0] = 0;
      tables_built = 1;
    endfunction

    static function symbol_t alpha(int n);
      if (!tables_built)
        build_tables();
      return exp_table[n % 255];
    endfunction

    static function symbol_t gf_mul(symbol_t a, symbol_t b);
      if (!tables_built)
        build_tables();
      if (a == 0 || b == 0)
        return 8'h00;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function symbol_t gf_div(symbol_t a, symbol_t b);
      if (!tables_built)
        build_tables();
      if (a == 0 || b == 0)
        return 8'h00;
      return exp_table[log_table[a] + 255 - log_table[b]];
    endfunction

    static function symbol_t get_symbol(word_t word, int position);
      return word[8 * position +: 8];
    endfunction

    // a lockstep data symbol i stands at position i below 8 and i + 2 above
    static function int data_position(int i);
      return (i < 8) ? i : i + 2;
    endfunction

    static function symbol_t syndrome(word_t word, int symbols, int j);
      symbol_t sum;
      sum = 8'h00;
      for (int p = 0; p < symbols; p++)
        sum ^= gf_mul(word[8 * p +: 8], alpha(p * j));
      return sum;
    endfunction

    // Gaussian elimination over the field, for the check symbols
    static function void solve_checks(int size, input symbol_t matrix [4][4], input symbol_t rhs [4], output symbol_t x [4]);
      symbol_t factor;
      symbol_t swap;
      int pivot;
      for (int col = 0; col < size; col++) begin
        pivot = col;
        while (matrix[pivot][col] == 0)
          pivot++;
        for (int k = 0; k < size; k++) begin
          swap = matrix[col][k];
          matrix[col][k] = matrix[pivot][k];
          matrix[pivot][k] = swap;
        end
        swap = rhs[col];
        rhs[col] = rhs[pivot];
        rhs[pivot] = swap;
        factor = gf_div(8'h01, matrix[col][col]);
        for (int k = 0; k < size; k++)
          matrix[col][k] = gf_mul(matrix[col][k], factor);
        rhs[col] = gf_mul(rhs[col], factor);
        for (int row = 0; row < size; row++) begin
          if (row != col && matrix[row][col] != 0) begin
            factor = matrix[row][col];
            for (int k = 0; k < size; k++)
              matrix[row][k] ^= gf_mul(matrix[col][k], factor);
            rhs[row] ^= gf_mul(rhs[col], factor);
          end
        end
      end
      for (int k = 0; k < 4; k++)
        x[k] = (k < size) ? rhs[k] : 8'h00;
    endfunction

    // encoders
    static function word_t encode_lockstep(logic [127:0] data);
      int checks [4] = '{8, 9, 18, 19};
      symbol_t matrix [4][4];
      symbol_t rhs [4];
      symbol_t x [4];
      word_t word;
      word = '0;
      for (int i = 0; i < 16; i++)
        word[8 * data_position(i) +: 8] = data[8 * i +: 8];
      for (int j = 0; j < 4; j++) begin
        rhs[j] = syndrome(word, 20, j);
        for (int k = 0; k < 4; k++)
          matrix[j][k] = alpha(checks[k] * j);
      end
      solve_checks(4, matrix, rhs, x);
      for (int k = 0; k < 4; k++)
        word[8 * checks[k] +: 8] = x[k];
      return word;
    endfunction

    static function logic [79:0] encode_mirrored(logic [63:0] data);
      symbol_t matrix [4][4];
      symbol_t rhs [4];
      symbol_t x [4];
      word_t word;
      word = '0;
      word[63:0] = data;
      for (int j = 0; j < 4; j++) begin
        rhs[j] = (j < 2) ? syndrome(word, 10, j) : 8'h00;
        for (int k = 0; k < 4; k++)
          matrix[j][k] = (j < 2 && k < 2) ? alpha((8 + k) * j) : 8'h00;
      end
      solve_checks(2, matrix, rhs, x);
      word[64 +: 8] = x[0];
      word[72 +: 8] = x[1];
      return word[79:0];
    endfunction

    // decoder, by the rules of the specification's decoding table
    static function void decode(int mode, int failed, word_t received, output word_t result, output int status,
                                   output int position);
      symbol_t s [4];
      symbol_t t [3];
      symbol_t error_p;
      symbol_t error_f;
      int found;
      int symbols;
      result = received;
      status = UNCORRECTABLE;
      position = 0;
      symbols = (mode == DECODE_MIRRORED) ? 10 : 20;
      if (mode == DECODE_MIRRORED)
        result[159:80] = '0;
      for (int j = 0; j < 4; j++)
        s[j] = syndrome(result, symbols, j);

      if (mode == DECODE_MIRRORED) begin
        if (s[0] == 0 && s[1] == 0) begin
          status = CLEAN;
          return;
        end
        if (s[0] == 0)
          return;
        for (int q = 0; q < 10; q++) begin
          if (s[1] == gf_mul(alpha(q), s[0])) begin
            result[8 * q +: 8] ^= s[0];
            status = CORRECTED;
            position = q;
            return;
          end
        end
        return;
      end

      if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) begin
        status = CLEAN;
        return;
      end

      if (mode == DECODE_FAILED && failed <= 19) begin
        for (int j = 0; j < 3; j++)
          t[j] = s[j + 1] ^ gf_mul(alpha(failed), s[j]);
        if (t[0] == 0 && t[1] == 0 && t[2] == 0) begin
          if (s[0] != 0) begin
            result[8 * failed +: 8] ^= s[0];
            status = CORRECTED;
            position = failed;
          end
          return;
        end
        if (t[0] == 0)
          return;
        found = -1;
        for (int p = 0; p < 20; p++)
          if (p != failed && t[1] == gf_mul(alpha(p), t[0]) && t[2] == gf_mul(alpha(p), t[1]))
            found = p;
        if (found < 0)
          return;
        error_p = gf_div(t[0], alpha(found) ^ alpha(failed));
        error_f = s[0] ^ error_p;
        result[8 * found +: 8] ^= error_p;
        result[8 * failed +: 8] ^= error_f;
        status = CORRECTED;
        position = found;
        return;
      end

      if (s[0] == 0)
        return;
      for (int p = 0; p < 20; p++) begin
        if (s[1] == gf_mul(alpha(p), s[0]) && s[2] == gf_mul(alpha(p), s[1]) && s[3] == gf_mul(alpha(p), s[2])) begin
          result[8 * p +: 8] ^= s[0];
          status = CORRECTED;
          position = p;
          return;
        end
      end
    endfunction

    // DFI mapping: symbol bit j is DQ 4k+j of beat 2c, bit 4+j that of beat 2c+1
    static function half_t half_from_words(word_t words [4], int channel, bit mirrored);
      half_t half;
      symbol_t value;
      int device;
      half = '0;
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 10; k++) begin
          device = mirrored ? k : 10 * channel + k;
          value = words[c][8 * device +: 8];
          half[40 * (2 * c) + 4 * k +: 4] = value[3:0];
          half[40 * (2 * c + 1) + 4 * k +: 4] = value[7:4];
        end
      end
      return half;
    endfunction

    static function line_t lockstep_line(word_t words [4]);
      line_t line;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 16; i++)
          line[128 * c + 8 * i +: 8] = words[c][8 * data_position(i) +: 8];
      return line;
    endfunction

    static function logic [255:0] mirrored_half_line(word_t words [4]);
      logic [255:0] half_line;
      for (int c = 0; c < 4; c++)
        half_line[64 * c +: 64] = words[c][63:0];
      return half_line;
    endfunction

    // write bursts, a line per half-burst for lockstep and a half-line for mirrored
    static function void lockstep_write(line_t line, output half_t channel0, output half_t channel1);
      word_t words [4];
      for (int c = 0; c < 4; c++)
        words[c] = encode_lockstep(line[128 * c +: 128]);
      channel0 = half_from_words(words, 0, 0);
      channel1 = half_from_words(words, 1, 0);
    endfunction

    static function half_t mirrored_write(line_t line, int h);
      word_t words [4];
      for (int c = 0; c < 4; c++) begin
        words[c] = '0;
        words[c][79:0] = encode_mirrored(line[256 * h + 64 * c +: 64]);
      end
      return half_from_words(words, 0, 1);
    endfunction

  endclass

endpackage
