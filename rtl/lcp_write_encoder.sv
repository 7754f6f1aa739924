module lcp_write_encoder
  import lcp_gf_pkg::*;
(
  input  logic         mirror,
  input  logic [127:0] data,
  output logic [159:0] codeword
);

  localparam logic [31:0][127:0] LOCKSTEP_MATRIX = lockstep_check_matrix();
  localparam logic [15:0][63:0] CHANNEL_MATRIX = channel_check_matrix();

  // lockstep checks at 8, 9, 18 and 19
  logic [31:0] lockstep_check;

  always_comb begin
    for (int k = 0; k < 32; k++)
      lockstep_check[k] = ^(data & LOCKSTEP_MATRIX[k]);
  end

  // local checks of a mirrored half-codeword
  logic [15:0] channel_check;

  always_comb begin
    for (int k = 0; k < 16; k++)
      channel_check[k] = ^(data[63:0] & CHANNEL_MATRIX[k]);
  end

  // a mirrored half-codeword goes to both channels
  always_comb begin
    codeword[63:0] = data[63:0];
    if (mirror) begin
      codeword[79:64] = channel_check;
      codeword[143:80] = data[63:0];
      codeword[159:144] = channel_check;
    end else begin
      codeword[79:64] = lockstep_check[15:0];
      codeword[143:80] = data[127:64];
      codeword[159:144] = lockstep_check[31:16];
    end
  end

endmodule
