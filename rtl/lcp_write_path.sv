module lcp_write_path
  import lcp_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [511:0] host_wr_data,
  output logic [2:0]   lines_queued,
  input  logic         write_accept,
  input  logic         write_mirror,
  output logic [319:0] dfi0_wrdata,
  output logic [319:0] dfi1_wrdata,
  output logic         wrdata_en
);

  // line queue
  logic [511:0] queue [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         push;
  logic [2:0]   taken;

  assign push = host_wr_valid & host_wr_ready;
  assign taken = write_accept ? (write_mirror ? 3'd1 : 3'd2) : 3'd0;

  // One gate per entry. The host's valid is a port, so each gate opens on registered
  // state alone, while the entry is the next to be written and the queue has room.
  logic [3:0] queue_clk;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    lcp_icg u_gate (
      .clk         (clk),
      .enable      (host_wr_ready && write_pointer == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (queue_clk[entry])
    );

    logic [511:0] stored;

    always_ff @(posedge queue_clk[entry]) begin
      if (push && write_pointer == 2'(entry))
        stored <= host_wr_data;
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer + 2'(push);
    read_pointer <= read_pointer + taken[1:0];
    lines_queued <= lines_queued + 3'(push) - taken;
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      lines_queued <= 3'd0;
    end
  end

  assign host_wr_ready = ~lines_queued[2];

  // synthesis translate_off
  // the checks wait until this unit's reset has acted, which from a random start can take
  // both synchronizer stages
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && write_accept)
      assert (lines_queued >= (write_mirror ? 3'd1 : 3'd2));
  end
  // synthesis translate_on

  // accepted write, then its two half-bursts
  logic       pending_valid;
  logic       pending_mirror;
  logic [1:0] pending_entry;
  logic       read_valid;
  logic       read_mirror;
  logic       read_half;
  logic [1:0] read_entry;

  always_ff @(posedge clk) begin
    pending_valid <= write_accept;
    pending_mirror <= write_mirror;
    pending_entry <= read_pointer;
    if (rst)
      pending_valid <= 1'b0;
  end

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && write_accept)
      assert (!pending_valid);
  end
  // synthesis translate_on

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      read_valid <= 1'b1;
      read_mirror <= pending_mirror;
      read_half <= 1'b0;
      read_entry <= pending_entry;
    end else if (read_valid && !read_half) begin
      read_half <= 1'b1;
    end else begin
      read_valid <= 1'b0;
    end
    if (rst)
      read_valid <= 1'b0;
  end

  // Taken entries are free for the host from the next cycle, and the host can write the
  // first of them one cycle after acceptance. Each line is therefore copied out of the
  // queue at the last edge before it can change: the first line one edge after
  // acceptance, the second line of a lockstep write one edge later.
  logic [511:0] line;
  logic         line_load;
  logic [1:0]   line_entry;

  assign line_load = pending_valid | (read_valid & ~read_half & ~read_mirror);
  assign line_entry = pending_valid ? pending_entry : read_entry + 2'd1;

  logic line_clk;

  lcp_icg u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (line_load)
      line <= queue[line_entry];
  end

  // encoders, one codeword of the half-burst each
  logic [127:0] encoder_data [4];
  logic [159:0] codeword [4];

  for (genvar c = 0; c < 4; c++) begin : g_encoder
    assign encoder_data[c][127:64] = line[128 * c + 64 +: 64];
    assign encoder_data[c][63:0] = !read_mirror ? line[128 * c +: 64] : read_half ? line[256 + 64 * c +: 64] : line[64 * c +: 64];

    lcp_write_encoder u_encoder (
      .mirror   (read_mirror),
      .data     (encoder_data[c]),
      .codeword (codeword[c])
    );
  end

  // DFI output registers
  logic [319:0] wrdata0_next;
  logic [319:0] wrdata1_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < CHANNEL_SYMBOLS; d++) begin
        for (int b = 0; b < 8; b++) begin
          wrdata0_next[dfi_bit(c, d, b)] = codeword[c][8 * d + b];
          wrdata1_next[dfi_bit(c, d, b)] = codeword[c][8 * (d + 10) + b];
        end
      end
    end
  end

  // The encoders' inputs change only at an edge that sees a write pending or under way, so
  // the output registers take the edge after one. Reset opens the gate too, so that the
  // registers follow the encoders from reset on, as they did without the gate.
  logic wrdata_update;
  logic wrdata_clk;

  always_ff @(posedge clk) begin
    wrdata_update <= pending_valid || read_valid || rst;
  end

  lcp_icg u_wrdata_gate (
    .clk         (clk),
    .enable      (wrdata_update),
    .test_enable (test_enable),
    .gated_clk   (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    dfi0_wrdata <= wrdata0_next;
    dfi1_wrdata <= wrdata1_next;
  end

  always_ff @(posedge clk) begin
    wrdata_en <= read_valid;
    if (rst)
      wrdata_en <= 1'b0;
  end

endmodule
