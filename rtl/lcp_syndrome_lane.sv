module lcp_syndrome_lane
  import lcp_gf_pkg::*;
(
  input  logic         clk,
  input  logic         advance,
  input  logic [159:0] received,
  output logic [31:0]  channel_syndrome,
  output logic         nonzero_next,
  output logic [31:0]  syndrome,
  output logic [127:0] data
);

  localparam logic [31:0][79:0] PARTIAL_MATRIX = channel_syndrome_matrix();

  // per-channel sums in local positions, so that a mirrored half-codeword can use them
  logic [31:0]  partial_next [2];
  logic [31:0]  partial [2];
  logic [127:0] data_next;
  logic [127:0] data_e3;
  logic [31:0]  syndrome_next;

  always_comb begin
    for (int channel = 0; channel < 2; channel++)
      for (int k = 0; k < 32; k++)
        partial_next[channel][k] = ^(received[80 * channel +: 80] & PARTIAL_MATRIX[k]);
  end

  always_comb begin
    for (int i = 0; i < 16; i++)
      data_next[8 * i +: 8] = received[8 * data_device(i) +: 8];
  end

  // first levels at E3
  always_ff @(posedge clk) begin
    if (advance) begin
      partial <= partial_next;
      data_e3 <= data_next;
    end
  end

  assign channel_syndrome = {partial[1][15:0], partial[0][15:0]};

  // channel 1 sits at positions 10 to 19
  localparam logic [63:0] SHIFT_S1 = gf_matrix(gf_alpha_power(10));
  localparam logic [63:0] SHIFT_S2 = gf_matrix(gf_alpha_power(20));
  localparam logic [63:0] SHIFT_S3 = gf_matrix(gf_alpha_power(30));

  assign syndrome_next[7:0] = partial[0][7:0] ^ partial[1][7:0];
  assign syndrome_next[15:8] = partial[0][15:8] ^ gf_apply(SHIFT_S1, partial[1][15:8]);
  assign syndrome_next[23:16] = partial[0][23:16] ^ gf_apply(SHIFT_S2, partial[1][23:16]);
  assign syndrome_next[31:24] = partial[0][31:24] ^ gf_apply(SHIFT_S3, partial[1][31:24]);

  assign nonzero_next = |syndrome_next;

  // syndromes and raw codeword at E4
  always_ff @(posedge clk) begin
    if (advance) begin
      syndrome <= syndrome_next;
      data <= data_e3;
    end
  end

endmodule
