module lcp_decode
  import lcp_gf_pkg::*;
#(
  parameter int CORRECTION_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         slot_valid,
  input  logic         slot_mirror,
  input  logic         slot_channel,
  input  logic         slot_half,
  input  logic [6:0]   slot_tag,
  input  logic [7:0]   slot_region,
  input  logic         slot_erasure,
  input  logic [4:0]   slot_failed,
  input  logic         slot_mismatch,
  input  logic [319:0] slot_data0,
  input  logic [319:0] slot_data1,
  output logic         hold,
  output logic         line_valid,
  output logic         line_mirror,
  output logic         line_half,
  output logic [6:0]   line_tag,
  output logic [7:0]   line_region,
  output logic [511:0] line_data,
  output logic [1:0]   line_status,
  output logic [3:0]   event_corrected,
  output logic [3:0]   event_uncorrectable,
  output logic [19:0]  event_position
);

  localparam int UNITS = CORRECTION_UNITS;

  typedef struct packed {
    logic       valid;
    logic       mirror;
    logic       channel;
    logic       half;
    logic [6:0] tag;
    logic [7:0] region;
    logic       erasure;
    logic [4:0] failed;
    logic       mismatch;
  } slot_t;

  typedef struct packed {
    logic [19:0] location;
    logic [7:0]  value;
    logic [7:0]  erasure_value;
    logic        corrected;
    logic        uncorrectable;
    logic [4:0]  position;
  } correction_t;

  slot_t slot_in;

  assign slot_in.valid = slot_valid;
  assign slot_in.mirror = slot_mirror;
  assign slot_in.channel = slot_channel;
  assign slot_in.half = slot_half;
  assign slot_in.tag = slot_tag;
  assign slot_in.region = slot_region;
  assign slot_in.erasure = slot_erasure;
  assign slot_in.failed = slot_failed;
  assign slot_in.mismatch = slot_mismatch;

  // codewords from the DFI beats
  logic [159:0] received [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < CHANNEL_SYMBOLS; d++) begin
        for (int b = 0; b < 8; b++) begin
          received[c][8 * d + b] = slot_data0[dfi_bit(c, d, b)];
          received[c][8 * (d + 10) + b] = slot_data1[dfi_bit(c, d, b)];
        end
      end
    end
  end

  // E3 and E4 stand still for one cycle when a slot needs two rounds of the units
  logic  advance;
  slot_t slot_e3;
  slot_t slot_e4;

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_e3 <= slot_in;
      slot_e4 <= slot_e3;
    end
    if (rst) begin
      slot_e3.valid <= 1'b0;
      slot_e4.valid <= 1'b0;
    end
  end

  // syndromes
  logic [31:0]  channel_syndrome [4];
  logic [3:0]   nonzero_next;
  logic [31:0]  syndrome [4];
  logic [127:0] data_e4 [4];

  for (genvar c = 0; c < 4; c++) begin : g_syndrome
    lcp_syndrome_lane u_syndrome (
      .clk              (clk),
      .advance          (advance),
      .received         (received[c]),
      .channel_syndrome (channel_syndrome[c]),
      .nonzero_next     (nonzero_next[c]),
      .syndrome         (syndrome[c]),
      .data             (data_e4[c])
    );
  end

  // unit allocation
  logic [31:0] unit_syndrome [UNITS];
  correction_t unit_result [UNITS];
  correction_t codeword_result [4];
  logic        partial_e7;
  logic [UNITS-1:0] unit_enable_e5;
  logic [UNITS-1:0] unit_enable_e6;
  logic [UNITS-1:0] unit_enable_e7;

  if (UNITS == 4) begin : g_static

    assign advance = 1'b1;
    assign hold = 1'b0;
    assign partial_e7 = 1'b0;
    assign unit_enable_e5 = '1;
    assign unit_enable_e6 = '1;
    assign unit_enable_e7 = '1;

    for (genvar c = 0; c < 4; c++) begin : g_codeword
      assign unit_syndrome[c] = syndrome[c];
      assign codeword_result[c] = unit_result[c];
    end

  end else begin : g_shared

    logic [3:0] request_next;
    logic [2:0] request_count;
    logic       two_rounds_next;
    logic [3:0] request_e4;
    logic       two_rounds_e4;
    logic       second_e4;
    logic       freeze;

    assign request_next = (nonzero_next | {4{slot_e3.erasure}}) & {4{slot_e3.valid & ~slot_e3.mirror}};

    always_comb begin
      request_count = 3'd0;
      for (int c = 0; c < 4; c++)
        request_count = request_count + 3'(request_next[c]);
    end

    assign two_rounds_next = (request_count > 3'(UNITS));

    assign freeze = slot_e4.valid & two_rounds_e4 & ~second_e4;
    assign advance = ~freeze;

    // the aligner leaves a gap in the cycle after hold, and that gap is the slot dropped by the freeze
    assign hold = two_rounds_next & ~freeze;

    always_ff @(posedge clk) begin
      if (advance) begin
        request_e4 <= request_next;
        two_rounds_e4 <= two_rounds_next;
      end
      second_e4 <= freeze;
      if (rst)
        second_e4 <= 1'b0;
    end

    // synthesis translate_off
    // the check waits until this unit's reset has acted, which from a random start can take
    // both synchronizer stages
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst)
        reset_seen <= 1'b1;
      if (reset_seen && !rst && freeze)
        assert (!slot_valid);
    end
    // synthesis translate_on

    // lowest-numbered requests first, the rest in the second round
    logic [1:0] request_rank [4];
    logic [3:0] first_round;
    logic [3:0] eligible;
    logic [1:0] rank [4];
    logic [3:0] served;

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        request_rank[c] = 2'd0;
        for (int k = 0; k < c; k++)
          request_rank[c] = request_rank[c] + 2'(request_e4[k]);
        first_round[c] = request_e4[c] & (request_rank[c] < 2'(UNITS));
      end
    end

    assign eligible = second_e4 ? request_e4 & ~first_round : request_e4;

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        rank[c] = 2'd0;
        for (int k = 0; k < c; k++)
          rank[c] = rank[c] + 2'(eligible[k]);
        served[c] = eligible[c] & (rank[c] < 2'(UNITS));
      end
    end

    always_comb begin
      for (int u = 0; u < UNITS; u++) begin
        unit_syndrome[u] = 32'h0;
        for (int c = 0; c < 4; c++)
          unit_syndrome[u] = unit_syndrome[u] | (syndrome[c] & {32{served[c] & (rank[c] == 2'(u))}});
      end
    end

    logic [3:0] served_e5;
    logic [3:0] served_e6;
    logic [3:0] served_e7;
    logic [3:0] requested_e5;
    logic [3:0] requested_e6;
    logic [3:0] requested_e7;
    logic [1:0] unit_of_e5 [4];
    logic [1:0] unit_of_e6 [4];
    logic [1:0] unit_of_e7 [4];
    logic       partial_e5;
    logic       partial_e6;

    always_ff @(posedge clk) begin
      served_e5 <= served;
      served_e6 <= served_e5;
      served_e7 <= served_e6;
      requested_e5 <= request_e4;
      requested_e6 <= requested_e5;
      requested_e7 <= requested_e6;
      unit_of_e5 <= rank;
      unit_of_e6 <= unit_of_e5;
      unit_of_e7 <= unit_of_e6;
      partial_e5 <= freeze;
      partial_e6 <= partial_e5;
      partial_e7 <= partial_e6;
    end

    // a unit's stage takes an edge only for a codeword that the unit serves
    always_comb begin
      unit_enable_e5 = '0;
      unit_enable_e6 = '0;
      unit_enable_e7 = '0;
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < UNITS; u++) begin
          unit_enable_e5[u] = unit_enable_e5[u] | (served[c] & (rank[c] == 2'(u)));
          unit_enable_e6[u] = unit_enable_e6[u] | (served_e5[c] & (unit_of_e5[c] == 2'(u)));
          unit_enable_e7[u] = unit_enable_e7[u] | (served_e6[c] & (unit_of_e6[c] == 2'(u)));
        end
      end
    end

    // results of the first round wait one cycle for the second
    correction_t selected [4];
    correction_t early [4];

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        selected[c] = '0;
        for (int u = 0; u < UNITS; u++)
          if (unit_of_e7[c] == 2'(u))
            selected[c] = unit_result[u];
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++)
        if (partial_e7 && served_e7[c])
          early[c] <= selected[c];
    end

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        if (served_e7[c])
          codeword_result[c] = selected[c];
        else if (requested_e7[c])
          codeword_result[c] = early[c];
        else
          codeword_result[c] = '0;
      end
    end

  end

  // correction units
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    lcp_correction_unit u_correction (
      .clk                 (clk),
      .test_enable         (test_enable),
      .enable_e5           (unit_enable_e5[u]),
      .enable_e6           (unit_enable_e6[u]),
      .enable_e7           (unit_enable_e7[u]),
      .syndrome            (unit_syndrome[u]),
      .erasure             (slot_e4.erasure),
      .failed              (slot_e4.failed),
      .error_location      (unit_result[u].location),
      .error_value         (unit_result[u].value),
      .erasure_value       (unit_result[u].erasure_value),
      .error_corrected     (unit_result[u].corrected),
      .error_uncorrectable (unit_result[u].uncorrectable),
      .position            (unit_result[u].position)
    );
  end

  // slot and raw data through E5 to E7
  slot_t        slot_e5;
  slot_t        slot_e6;
  slot_t        slot_e7;
  logic [127:0] data_e5 [4];
  logic [127:0] data_e6 [4];
  logic [127:0] data_e7 [4];

  always_ff @(posedge clk) begin
    slot_e5 <= slot_e4;
    slot_e6 <= slot_e5;
    slot_e7 <= slot_e6;
    data_e5 <= data_e4;
    data_e6 <= data_e5;
    data_e7 <= data_e6;
    if (rst) begin
      slot_e5.valid <= 1'b0;
      slot_e6.valid <= 1'b0;
      slot_e7.valid <= 1'b0;
    end
  end

  // channel lanes for mirrored half-bursts
  logic [63:0] lane_received [4];
  logic [63:0] lane_corrected [4];
  logic [3:0]  lane_corrected_flag;
  logic [3:0]  lane_uncorrectable_flag;
  logic [3:0]  lane_position [4];

  // The lanes' results are used only for a mirrored slot at E7, so each lane stage is
  // clocked only when a mirrored slot enters it, valid or not.
  logic lane_clk_e4;
  logic lane_clk_e5;
  logic lane_clk_e6;
  logic lane_clk_e7;

  lcp_icg u_lane_gate_e4 (
    .clk         (clk),
    .enable      (advance && slot_e3.mirror),
    .test_enable (test_enable),
    .gated_clk   (lane_clk_e4)
  );

  lcp_icg u_lane_gate_e5 (
    .clk         (clk),
    .enable      (slot_e4.mirror),
    .test_enable (test_enable),
    .gated_clk   (lane_clk_e5)
  );

  lcp_icg u_lane_gate_e6 (
    .clk         (clk),
    .enable      (slot_e5.mirror),
    .test_enable (test_enable),
    .gated_clk   (lane_clk_e6)
  );

  lcp_icg u_lane_gate_e7 (
    .clk         (clk),
    .enable      (slot_e6.mirror),
    .test_enable (test_enable),
    .gated_clk   (lane_clk_e7)
  );

  for (genvar c = 0; c < 4; c++) begin : g_lane
    assign lane_received[c] = slot_e7.channel ? data_e7[c][127:64] : data_e7[c][63:0];

    lcp_channel_lane u_lane (
      .clk_e4              (lane_clk_e4),
      .clk_e5              (lane_clk_e5),
      .clk_e6              (lane_clk_e6),
      .clk_e7              (lane_clk_e7),
      .advance             (advance),
      .channel             (slot_e3.channel),
      .channel_syndrome    (channel_syndrome[c]),
      .received            (lane_received[c]),
      .corrected           (lane_corrected[c]),
      .error_corrected     (lane_corrected_flag[c]),
      .error_uncorrectable (lane_uncorrectable_flag[c]),
      .position            (lane_position[c])
    );
  end

  // corrected line
  logic [19:0]  failed_device;
  logic [511:0] lockstep_data;
  logic [511:0] data_next;
  logic [3:0]   corrected_next;
  logic [3:0]   uncorrectable_next;
  logic [19:0]  position_next;
  logic [1:0]   status_next;

  always_comb begin
    for (int d = 0; d < LOCKSTEP_SYMBOLS; d++)
      failed_device[d] = (slot_e7.failed == 5'(d));
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        lockstep_data[128 * c + 8 * i +: 8] = data_e7[c][8 * i +: 8]
          ^ (codeword_result[c].value & {8{codeword_result[c].location[data_device(i)]}})
          ^ (codeword_result[c].erasure_value & {8{failed_device[data_device(i)]}});
      end
    end
  end

  always_comb begin
    data_next = lockstep_data;
    if (slot_e7.mirror) begin
      for (int c = 0; c < 4; c++)
        data_next[64 * c +: 64] = lane_corrected[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (slot_e7.mirror) begin
        corrected_next[c] = lane_corrected_flag[c];
        uncorrectable_next[c] = lane_uncorrectable_flag[c];
        position_next[5 * c +: 5] = {1'b0, lane_position[c]};
      end else begin
        corrected_next[c] = codeword_result[c].corrected;
        uncorrectable_next[c] = codeword_result[c].uncorrectable;
        position_next[5 * c +: 5] = codeword_result[c].position;
      end
    end
  end

  always_comb begin
    if (slot_e7.mismatch || (|uncorrectable_next))
      status_next = 2'd2;
    else if (|corrected_next)
      status_next = 2'd1;
    else
      status_next = 2'd0;
  end

  // outputs at E8
  logic line_ready;

  assign line_ready = slot_e7.valid & ~partial_e7;

  always_ff @(posedge clk) begin
    line_valid <= line_ready;
    line_mirror <= slot_e7.mirror;
    line_half <= slot_e7.half;
    line_tag <= slot_e7.tag;
    line_region <= slot_e7.region;
    line_data <= data_next;
    line_status <= status_next & {2{line_ready}};
    event_corrected <= corrected_next & {4{line_ready}};
    event_uncorrectable <= uncorrectable_next & {4{line_ready}};
    event_position <= position_next;
    if (rst) begin
      line_valid <= 1'b0;
      line_status <= 2'd0;
      event_corrected <= 4'd0;
      event_uncorrectable <= 4'd0;
    end
  end

endmodule
