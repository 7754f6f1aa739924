package lcp_gf_pkg;

  // x^8 + x^4 + x^3 + x^2 + 1 without the x^8 term
  localparam logic [7:0] FIELD_REMAINDER = 8'h1D;

  localparam int LOCKSTEP_SYMBOLS = 20;
  localparam int CHANNEL_SYMBOLS = 10;

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (FIELD_REMAINDER & {8{value[7]}});
  endfunction

  // product of two variable elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (term & {8{b[i]}});
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++)
      value = gf_times_alpha(value);
    return value;
  endfunction

  // a^254 by square and multiply, 0 for 0
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] square;
    result = 8'h01;
    square = a;
    for (int i = 0; i < 8; i++) begin
      if (((254 >> i) & 1) != 0)
        result = gf_mul(result, square);
      square = gf_mul(square, square);
    end
    return result;
  endfunction

  // Multiplication by a constant is linear over the bits. Row b of the matrix (bits 8b+7:8b)
  // marks the input bits that sum to output bit b.
  function automatic logic [63:0] gf_matrix(input logic [7:0] constant);
    logic [63:0] matrix;
    logic [7:0]  column;
    matrix = '0;
    column = constant;
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 8; b++)
        matrix[8 * b + i] = column[b];
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  function automatic logic [7:0] gf_apply(input logic [63:0] matrix, input logic [7:0] value);
    logic [7:0] result;
    for (int b = 0; b < 8; b++)
      result[b] = ^(matrix[8 * b +: 8] & value);
    return result;
  endfunction

  // multipliers alpha^p for the location compares
  function automatic logic [LOCKSTEP_SYMBOLS-1:0][63:0] position_matrices();
    logic [LOCKSTEP_SYMBOLS-1:0][63:0] matrices;
    for (int p = 0; p < LOCKSTEP_SYMBOLS; p++)
      matrices[p] = gf_matrix(gf_alpha_power(p));
    return matrices;
  endfunction

  // alpha^f for a failed device field of five bits, 0 above 19
  function automatic logic [31:0][7:0] failed_alpha_table();
    logic [31:0][7:0] table_value;
    table_value = '0;
    for (int f = 0; f < LOCKSTEP_SYMBOLS; f++)
      table_value[f] = gf_alpha_power(f);
    return table_value;
  endfunction

  // inverses of alpha^p + alpha^f by position and failed device, 0 where p = f or f > 19
  function automatic logic [LOCKSTEP_SYMBOLS-1:0][31:0][7:0] erasure_inverse_table();
    logic [LOCKSTEP_SYMBOLS-1:0][31:0][7:0] table_value;
    table_value = '0;
    for (int p = 0; p < LOCKSTEP_SYMBOLS; p++)
      for (int f = 0; f < LOCKSTEP_SYMBOLS; f++)
        table_value[p][f] = gf_inverse(gf_alpha_power(p) ^ gf_alpha_power(f));
    return table_value;
  endfunction

  // S0..S3 of one channel's ten symbols in local positions: row 8j+b over input bit 8q+i
  function automatic logic [31:0][79:0] channel_syndrome_matrix();
    logic [31:0][79:0] matrix;
    logic [63:0]       symbol_matrix;
    matrix = '0;
    for (int j = 0; j < 4; j++) begin
      for (int q = 0; q < CHANNEL_SYMBOLS; q++) begin
        symbol_matrix = gf_matrix(gf_alpha_power(q * j));
        for (int b = 0; b < 8; b++)
          for (int i = 0; i < 8; i++)
            matrix[8 * j + b][8 * q + i] = symbol_matrix[8 * b + i];
      end
    end
    return matrix;
  endfunction

  // DFI index of bit b of the symbol of device d in codeword c of a half-burst
  function automatic int dfi_bit(input int codeword, input int device, input int bit_index);
    return 40 * (2 * codeword + bit_index / 4) + 4 * (device % 10) + bit_index % 4;
  endfunction

  // device of data symbol i of a lockstep codeword
  function automatic int data_device(input int symbol);
    return (symbol < 8) ? symbol : symbol + 2;
  endfunction

  function automatic int lockstep_check_device(input int check);
    return (check < 2) ? 8 + check : 16 + check;
  endfunction

  // Each check symbol is the sum over the data symbols of d_p L_k(alpha^p), with L_k
  // the Lagrange basis polynomial of check k over the check positions. This is the
  // inverse of the Vandermonde system that sets every syndrome to zero.
  function automatic logic [7:0] lockstep_check_coefficient(input int check, input int position);
    logic [7:0] numerator;
    logic [7:0] denominator;
    logic [7:0] node;
    logic [7:0] other;
    numerator = 8'h01;
    denominator = 8'h01;
    node = gf_alpha_power(lockstep_check_device(check));
    for (int m = 0; m < 4; m++) begin
      if (m != check) begin
        other = gf_alpha_power(lockstep_check_device(m));
        numerator = gf_mul(numerator, gf_alpha_power(position) ^ other);
        denominator = gf_mul(denominator, node ^ other);
      end
    end
    return gf_mul(numerator, gf_inverse(denominator));
  endfunction

  // same for the two local checks at q = 8 and 9 of a mirrored half-codeword
  function automatic logic [7:0] channel_check_coefficient(input int check, input int position);
    logic [7:0] node;
    logic [7:0] other;
    node = gf_alpha_power(8 + check);
    other = gf_alpha_power(9 - check);
    return gf_mul(gf_alpha_power(position) ^ other, gf_inverse(node ^ other));
  endfunction

  // check bit 8k+b over data bit 8i+t
  function automatic logic [31:0][127:0] lockstep_check_matrix();
    logic [31:0][127:0] matrix;
    logic [63:0]        symbol_matrix;
    matrix = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        symbol_matrix = gf_matrix(lockstep_check_coefficient(k, data_device(i)));
        for (int b = 0; b < 8; b++)
          for (int t = 0; t < 8; t++)
            matrix[8 * k + b][8 * i + t] = symbol_matrix[8 * b + t];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0][63:0] channel_check_matrix();
    logic [15:0][63:0] matrix;
    logic [63:0]       symbol_matrix;
    matrix = '0;
    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < 8; q++) begin
        symbol_matrix = gf_matrix(channel_check_coefficient(k, q));
        for (int b = 0; b < 8; b++)
          for (int t = 0; t < 8; t++)
            matrix[8 * k + b][8 * q + t] = symbol_matrix[8 * b + t];
      end
    end
    return matrix;
  endfunction

endpackage
