module lcp_correction_unit
  import lcp_gf_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable_e5,
  input  logic        enable_e6,
  input  logic        enable_e7,
  input  logic [31:0] syndrome,
  input  logic        erasure,
  input  logic [4:0]  failed,
  output logic [19:0] error_location,
  output logic [7:0]  error_value,
  output logic [7:0]  erasure_value,
  output logic        error_corrected,
  output logic        error_uncorrectable,
  output logic [4:0]  position
);

  localparam logic [31:0][7:0] FAILED_ALPHA = failed_alpha_table();
  localparam logic [LOCKSTEP_SYMBOLS-1:0][31:0][7:0] ERASURE_INVERSE = erasure_inverse_table();
  localparam logic [LOCKSTEP_SYMBOLS-1:0][63:0] POSITION_STEP = position_matrices();

  // erasure-adjusted syndromes
  logic [7:0] alpha_failed;
  logic [7:0] adjusted [3];
  logic [7:0] locator_next [4];
  logic [7:0] inverse_next [LOCKSTEP_SYMBOLS];

  assign alpha_failed = FAILED_ALPHA[failed];

  always_comb begin
    for (int j = 0; j < 3; j++)
      adjusted[j] = syndrome[8 * (j + 1) +: 8] ^ gf_mul(alpha_failed, syndrome[8 * j +: 8]);
  end

  // location works on T with an erasure and on S without
  always_comb begin
    for (int j = 0; j < 3; j++)
      locator_next[j] = erasure ? adjusted[j] : syndrome[8 * j +: 8];
    locator_next[3] = erasure ? 8'h00 : syndrome[31:24];
  end

  always_comb begin
    for (int p = 0; p < LOCKSTEP_SYMBOLS; p++)
      inverse_next[p] = ERASURE_INVERSE[p][failed];
  end

  // Each stage is clocked only when it holds a codeword that this unit serves, since only
  // those results are selected downstream.
  logic clk_e5;
  logic clk_e6;
  logic clk_e7;

  lcp_icg u_gate_e5 (
    .clk         (clk),
    .enable      (enable_e5),
    .test_enable (test_enable),
    .gated_clk   (clk_e5)
  );

  lcp_icg u_gate_e6 (
    .clk         (clk),
    .enable      (enable_e6),
    .test_enable (test_enable),
    .gated_clk   (clk_e6)
  );

  lcp_icg u_gate_e7 (
    .clk         (clk),
    .enable      (enable_e7),
    .test_enable (test_enable),
    .gated_clk   (clk_e7)
  );

  logic [7:0] locator [4];
  logic [7:0] inverse_table [LOCKSTEP_SYMBOLS];
  logic [7:0] syndrome0_e5;
  logic       syndrome_zero_e5;
  logic       erasure_e5;
  logic [4:0] failed_e5;

  always_ff @(posedge clk_e5) begin
    locator <= locator_next;
    inverse_table <= inverse_next;
    syndrome0_e5 <= syndrome[7:0];
    syndrome_zero_e5 <= (syndrome == 32'h0);
    erasure_e5 <= erasure;
    failed_e5 <= failed;
  end

  // location against alpha^p for every position
  logic [19:0] match;
  logic [19:0] location_next;
  logic        located;
  logic        erasure_only;
  logic        corrected_next;
  logic [7:0]  selected_inverse;

  always_comb begin
    for (int p = 0; p < LOCKSTEP_SYMBOLS; p++) begin
      match[p] = (locator[1] == gf_apply(POSITION_STEP[p], locator[0]))
               & (locator[2] == gf_apply(POSITION_STEP[p], locator[1]))
               & (erasure_e5 | (locator[3] == gf_apply(POSITION_STEP[p], locator[2])))
               & ~(erasure_e5 & (failed_e5 == 5'(p)));
    end
  end

  assign location_next = match & {20{locator[0] != 8'h00}};
  assign located = |location_next;
  assign erasure_only = erasure_e5 & (locator[0] == 8'h00) & (locator[1] == 8'h00) & (locator[2] == 8'h00);
  assign corrected_next = ~syndrome_zero_e5 & (located | erasure_only);

  always_comb begin
    selected_inverse = erasure_e5 ? 8'h00 : 8'h01;
    for (int p = 0; p < LOCKSTEP_SYMBOLS; p++)
      selected_inverse = selected_inverse | (inverse_table[p] & {8{erasure_e5 & location_next[p]}});
  end

  logic [19:0] location_e6;
  logic [7:0]  locator0_e6;
  logic [7:0]  syndrome0_e6;
  logic [7:0]  inverse_e6;
  logic        erasure_e6;
  logic [4:0]  failed_e6;
  logic        corrected_e6;
  logic        uncorrectable_e6;

  always_ff @(posedge clk_e6) begin
    location_e6 <= location_next;
    locator0_e6 <= locator[0];
    syndrome0_e6 <= syndrome0_e5;
    inverse_e6 <= selected_inverse;
    erasure_e6 <= erasure_e5;
    failed_e6 <= failed_e5;
    corrected_e6 <= corrected_next;
    uncorrectable_e6 <= ~syndrome_zero_e5 & ~corrected_next;
  end

  // error values; without an erasure the inverse is 1 and e_p is S0
  logic [7:0] value_next;
  logic [4:0] located_position;

  assign value_next = gf_mul(locator0_e6, inverse_e6);

  always_comb begin
    located_position = 5'd0;
    for (int p = 0; p < LOCKSTEP_SYMBOLS; p++)
      located_position = located_position | (5'(p) & {5{location_e6[p]}});
  end

  always_ff @(posedge clk_e7) begin
    error_location <= location_e6;
    error_value <= value_next;
    erasure_value <= (syndrome0_e6 ^ value_next) & {8{erasure_e6 & corrected_e6}};
    error_corrected <= corrected_e6;
    error_uncorrectable <= uncorrectable_e6;
    position <= (|location_e6) ? located_position : failed_e6 & {5{corrected_e6}};
  end

endmodule
