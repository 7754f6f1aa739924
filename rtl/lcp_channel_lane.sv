module lcp_channel_lane
  import lcp_gf_pkg::*;
(
  input  logic        clk_e4,
  input  logic        clk_e5,
  input  logic        clk_e6,
  input  logic        clk_e7,
  input  logic        advance,
  input  logic        channel,
  input  logic [31:0] channel_syndrome,
  input  logic [63:0] received,
  output logic [63:0] corrected,
  output logic        error_corrected,
  output logic        error_uncorrectable,
  output logic [3:0]  position
);

  // syndromes of the channel read, at E4
  logic [7:0] syndrome0_e4;
  logic [7:0] syndrome1_e4;

  always_ff @(posedge clk_e4) begin
    if (advance) begin
      syndrome0_e4 <= channel ? channel_syndrome[23:16] : channel_syndrome[7:0];
      syndrome1_e4 <= channel ? channel_syndrome[31:24] : channel_syndrome[15:8];
    end
  end

  logic [7:0] syndrome0_e5;
  logic [7:0] syndrome1_e5;

  always_ff @(posedge clk_e5) begin
    syndrome0_e5 <= syndrome0_e4;
    syndrome1_e5 <= syndrome1_e4;
  end

  localparam logic [LOCKSTEP_SYMBOLS-1:0][63:0] POSITION_STEP = position_matrices();

  // location against alpha^q
  logic [9:0] location_next;
  logic       nonzero;

  always_comb begin
    for (int q = 0; q < CHANNEL_SYMBOLS; q++)
      location_next[q] = (syndrome0_e5 != 8'h00) & (syndrome1_e5 == gf_apply(POSITION_STEP[q], syndrome0_e5));
  end

  assign nonzero = (syndrome0_e5 != 8'h00) | (syndrome1_e5 != 8'h00);

  logic [9:0] location_e6;
  logic [7:0] value_e6;
  logic       corrected_e6;
  logic       uncorrectable_e6;

  always_ff @(posedge clk_e6) begin
    location_e6 <= location_next;
    value_e6 <= syndrome0_e5;
    corrected_e6 <= |location_next;
    uncorrectable_e6 <= nonzero & ~(|location_next);
  end

  logic [3:0] located_position;

  always_comb begin
    located_position = 4'd0;
    for (int q = 0; q < CHANNEL_SYMBOLS; q++)
      located_position = located_position | (4'(q) & {4{location_e6[q]}});
  end

  logic [9:0] location_e7;
  logic [7:0] value_e7;

  always_ff @(posedge clk_e7) begin
    location_e7 <= location_e6;
    value_e7 <= value_e6;
    error_corrected <= corrected_e6;
    error_uncorrectable <= uncorrectable_e6;
    position <= located_position;
  end

  // data symbols only; the checks at q = 8 and 9 are not returned
  always_comb begin
    for (int q = 0; q < 8; q++)
      corrected[8 * q +: 8] = received[8 * q +: 8] ^ (value_e7 & {8{location_e7[q]}});
  end

endmodule
