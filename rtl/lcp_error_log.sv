module lcp_error_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_phase,
  input  logic        line_valid,
  input  logic        line_mirror,
  input  logic        line_half,
  input  logic [6:0]  line_tag,
  input  logic [7:0]  line_region,
  input  logic [3:0]  event_corrected,
  input  logic [3:0]  event_uncorrectable,
  input  logic [19:0] event_position,
  input  logic        mismatch_event,
  input  logic        clear_corrected,
  input  logic        clear_uncorrectable,
  input  logic        clear_mismatch,
  input  logic        clear_first_error,
  output logic [31:0] corrected_count,
  output logic [31:0] uncorrectable_count,
  output logic [31:0] mismatch_count,
  output logic [31:0] first_error
);

  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;
  logic [2:0]  corrected_sum;
  logic [2:0]  uncorrectable_sum;
  logic        found;
  logic [1:0]  codeword;
  logic        codeword_uncorrectable;
  logic [4:0]  codeword_position;

  logic [2:0]  corrected_step;
  logic [2:0]  uncorrectable_step;
  logic        mismatch_step;
  logic        capture;
  logic        capture_uncorrectable;
  logic [6:0]  capture_tag;
  logic [7:0]  capture_region;
  logic [2:0]  capture_codeword;
  logic [4:0]  capture_position;

  logic        apply_clear_corrected;
  logic        apply_clear_uncorrectable;
  logic        apply_clear_mismatch;
  logic        apply_clear_first_error;
  logic [32:0] corrected_total;
  logic [32:0] uncorrectable_total;
  logic [32:0] mismatch_total;

  logic        first_valid;
  logic        first_uncorrectable;
  logic [6:0]  first_tag;
  logic [7:0]  first_region;
  logic [2:0]  first_codeword;
  logic [4:0]  first_position;

  // codeword events of the slot
  assign corrected = event_corrected & {4{line_valid}};
  assign uncorrectable = event_uncorrectable & {4{line_valid}};

  assign corrected_sum = {2'd0, corrected[0]} + {2'd0, corrected[1]} + {2'd0, corrected[2]} + {2'd0, corrected[3]};
  assign uncorrectable_sum = {2'd0, uncorrectable[0]} + {2'd0, uncorrectable[1]} + {2'd0, uncorrectable[2]} + {2'd0, uncorrectable[3]};

  // lowest codeword with an event
  always_comb begin
    found = 1'b0;
    codeword = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (corrected[index] || uncorrectable[index]) begin
        found = 1'b1;
        codeword = 2'(index);
      end
    end
  end

  assign codeword_uncorrectable = uncorrectable[codeword];
  assign codeword_position = uncorrectable[codeword] ? 5'd0 : event_position[5*codeword +: 5];

  // input stage, one cycle after the decoder outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_step <= 3'd0;
      uncorrectable_step <= 3'd0;
      mismatch_step <= 1'b0;
      capture <= 1'b0;
    end else begin
      corrected_step <= corrected_sum;
      uncorrectable_step <= uncorrectable_sum;
      mismatch_step <= mismatch_event;
      capture <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      capture_uncorrectable <= codeword_uncorrectable;
      capture_tag <= line_tag;
      capture_region <= line_region;
      capture_codeword <= {line_mirror && line_half, codeword};
      capture_position <= codeword_position;
    end
  end

  // a clear from the cfg side is applied once, in the core cycle that ends with its edge
  assign apply_clear_corrected = clear_corrected && axi_phase;
  assign apply_clear_uncorrectable = clear_uncorrectable && axi_phase;
  assign apply_clear_mismatch = clear_mismatch && axi_phase;
  assign apply_clear_first_error = clear_first_error && axi_phase;

  // saturating counters, restarted by a clear with the step of its cycle
  assign corrected_total = {1'b0, corrected_count} + {30'd0, corrected_step};
  assign uncorrectable_total = {1'b0, uncorrectable_count} + {30'd0, uncorrectable_step};
  assign mismatch_total = {1'b0, mismatch_count} + {32'd0, mismatch_step};

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_count <= 32'd0;
    end else if (apply_clear_corrected) begin
      corrected_count <= {29'd0, corrected_step};
    end else if (corrected_total[32]) begin
      corrected_count <= 32'hffff_ffff;
    end else begin
      corrected_count <= corrected_total[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uncorrectable_count <= 32'd0;
    end else if (apply_clear_uncorrectable) begin
      uncorrectable_count <= {29'd0, uncorrectable_step};
    end else if (uncorrectable_total[32]) begin
      uncorrectable_count <= 32'hffff_ffff;
    end else begin
      uncorrectable_count <= uncorrectable_total[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_count <= 32'd0;
    end else if (apply_clear_mismatch) begin
      mismatch_count <= {31'd0, mismatch_step};
    end else if (mismatch_total[32]) begin
      mismatch_count <= 32'hffff_ffff;
    end else begin
      mismatch_count <= mismatch_total[31:0];
    end
  end

  // first error since the last clear, kept when captured in the cycle of the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else if (capture) begin
      first_valid <= 1'b1;
    end else if (apply_clear_first_error) begin
      first_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_uncorrectable <= 1'b0;
      first_tag <= 7'd0;
      first_region <= 8'd0;
      first_codeword <= 3'd0;
      first_position <= 5'd0;
    end else if (capture && (!first_valid || apply_clear_first_error)) begin
      first_uncorrectable <= capture_uncorrectable;
      first_tag <= capture_tag;
      first_region <= capture_region;
      first_codeword <= capture_codeword;
      first_position <= capture_position;
    end
  end

  assign first_error = {3'd0, first_position, 1'b0, first_codeword, first_region, 1'b0, first_tag, 2'd0, first_uncorrectable, first_valid};

endmodule
