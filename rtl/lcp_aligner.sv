module lcp_aligner (
  input  logic       clk,
  input  logic       rst,
  input  logic       buffered0,
  input  logic       buffered1,
  output logic       read_enable0,
  output logic       read_enable1,
  input  logic       head_valid0,
  input  logic       head_mirror0,
  input  logic [6:0] head_tag0,
  input  logic [7:0] head_region0,
  input  logic       head_erasure0,
  input  logic [4:0] head_failed0,
  input  logic       head_mismatch0,
  input  logic       head_valid1,
  input  logic       head_mirror1,
  input  logic [6:0] head_tag1,
  input  logic [7:0] head_region1,
  input  logic       head_erasure1,
  input  logic [4:0] head_failed1,
  input  logic       head_mismatch1,
  output logic       queue_pop0,
  output logic       queue_pop1,
  input  logic       hold,
  output logic       slot_valid,
  output logic       slot_mirror,
  output logic       slot_channel,
  output logic       slot_half,
  output logic [6:0] slot_tag,
  output logic [7:0] slot_region,
  output logic       slot_erasure,
  output logic [4:0] slot_failed,
  output logic       slot_mismatch
);

  logic half0;
  logic half1;
  logic last_mirrored;
  logic lockstep_ready;
  logic mirrored_ready0;
  logic mirrored_ready1;
  logic issue_lockstep;
  logic issue_mirrored0;
  logic issue_mirrored1;
  logic issue;

  // readiness of the queue heads
  assign lockstep_ready = head_valid0 && head_valid1 && !head_mirror0 && !head_mirror1 && buffered0 && buffered1;
  assign mirrored_ready0 = head_valid0 && head_mirror0 && buffered0;
  assign mirrored_ready1 = head_valid1 && head_mirror1 && buffered1;

  // two lockstep heads are always the same read, so their tags are not compared
  assign issue_lockstep = !hold && lockstep_ready;
  assign issue_mirrored0 = !hold && mirrored_ready0 && (!mirrored_ready1 || last_mirrored);
  assign issue_mirrored1 = !hold && mirrored_ready1 && (!mirrored_ready0 || !last_mirrored);
  assign issue = issue_lockstep || issue_mirrored0 || issue_mirrored1;

  assign read_enable0 = issue_lockstep || issue_mirrored0;
  assign read_enable1 = issue_lockstep || issue_mirrored1;

  // a read leaves its queue with its second half-burst
  assign queue_pop0 = read_enable0 && half0;
  assign queue_pop1 = read_enable1 && half1;

  always_ff @(posedge clk) begin
    if (rst) begin
      half0 <= 1'b0;
      half1 <= 1'b0;
    end else begin
      half0 <= half0 ^ read_enable0;
      half1 <= half1 ^ read_enable1;
    end
  end

  // round robin between mirrored heads, channel 0 first after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      last_mirrored <= 1'b1;
    end else if (issue_mirrored0) begin
      last_mirrored <= 1'b0;
    end else if (issue_mirrored1) begin
      last_mirrored <= 1'b1;
    end
  end

  // slot registers, loaded at the return buffer read; in a hold cycle nothing
  // is issued and the decoder sees a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_mirror <= 1'b0;
      slot_channel <= 1'b0;
      slot_half <= 1'b0;
      slot_tag <= 7'd0;
      slot_region <= 8'd0;
      slot_erasure <= 1'b0;
      slot_failed <= 5'd0;
      slot_mismatch <= 1'b0;
    end else begin
      slot_valid <= issue;
      if (issue_mirrored1) begin
        slot_mirror <= 1'b1;
        slot_channel <= 1'b1;
        slot_half <= half1;
        slot_tag <= head_tag1;
        slot_region <= head_region1;
        slot_erasure <= head_erasure1;
        slot_failed <= head_failed1;
        slot_mismatch <= head_mismatch1;
      end else if (issue) begin
        slot_mirror <= issue_mirrored0;
        slot_channel <= 1'b0;
        slot_half <= half0;
        slot_tag <= issue_mirrored0 ? head_tag0 : head_tag0 + {6'd0, half0};
        slot_region <= head_region0;
        slot_erasure <= head_erasure0;
        slot_failed <= head_failed0;
        slot_mismatch <= head_mismatch0;
      end
    end
  end

  // synthesis translate_off
  // the check waits until this unit's reset has acted, which from a random start can take
  // both synchronizer stages
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The reset terms stand in the antecedent, which takes their values from before the edge. A
  // disable iff would see them after it, and so judge the edge at which a random start's
  // reset first acts.
  lockstep_heads_agree: assert property (@(posedge clk) reset_seen && !rst && issue_lockstep |-> (half0 == half1) && (head_tag0 == head_tag1));
  // synthesis translate_on

endmodule
