module lcp_reorder (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         line_valid,
  input  logic         line_mirror,
  input  logic         line_half,
  input  logic [6:0]   line_tag,
  input  logic [511:0] line_data,
  input  logic [1:0]   line_status,
  output logic         line_release,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [511:0] host_rd_data,
  output logic [6:0]   host_rd_tag,
  output logic [1:0]   host_rd_status
);

  logic [6:0]   head;
  logic [6:0]   head_plus_one;
  logic [6:0]   next_head;
  logic         ready_low;
  logic         ready_high;
  logic         tag_is_head;
  logic         tag_is_next;
  logic [127:0] stored_low;
  logic [127:0] stored_high;
  logic         bypass_low_valid;
  logic         bypass_high_valid;
  logic [255:0] bypass_low;
  logic [255:0] bypass_high;
  logic [255:0] readout_low;
  logic [255:0] readout_high;
  logic [1:0]   status [128];
  logic [1:0]   merged_status;
  logic [1:0]   written_status;
  logic [1:0]   head_status;

  logic         write_low;
  logic         write_high;
  logic         to_bypass;
  logic [255:0] data_high;
  logic         release_line;
  logic         read_low;
  logic         read_high;
  logic [511:0] released_data;

  logic         load_output;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [6:0]   skid_tag;
  logic [1:0]   skid_status;

  // head release, on registered state and the skid register's empty flag;
  // ready_low and ready_high say that a half of the head line is in the
  // macros or the bypass register, kept as registers to avoid a 128-way
  // select ahead of the macro read address
  assign release_line = !skid_valid && ready_low && ready_high;
  assign next_head = release_line ? head_plus_one : head;
  assign line_release = release_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 7'd0;
      head_plus_one <= 7'd1;
    end else if (release_line) begin
      head <= head_plus_one;
      head_plus_one <= head_plus_one + 7'd1;
    end
  end

  // a half-line goes to the bypass register when its line is the head after
  // this edge, so the macros never read a word at the edge that writes it
  assign write_low = line_valid && !(line_mirror && line_half);
  assign write_high = line_valid && !(line_mirror && !line_half);
  assign tag_is_head = line_tag == head;
  assign tag_is_next = line_tag == head_plus_one;
  assign to_bypass = release_line ? tag_is_next : tag_is_head;
  assign data_high = line_mirror ? line_data[255:0] : line_data[511:256];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_low <= 1'b0;
      ready_high <= 1'b0;
    end else if (release_line) begin
      ready_low <= stored_low[head_plus_one] || (write_low && tag_is_next);
      ready_high <= stored_high[head_plus_one] || (write_high && tag_is_next);
    end else begin
      ready_low <= ready_low || (write_low && tag_is_head);
      ready_high <= ready_high || (write_high && tag_is_head);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_low <= 128'd0;
      stored_high <= 128'd0;
    end else begin
      if (release_line) begin
        stored_low[head] <= 1'b0;
        stored_high[head] <= 1'b0;
      end
      if (write_low && !to_bypass) begin
        stored_low[line_tag] <= 1'b1;
      end
      if (write_high && !to_bypass) begin
        stored_high[line_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_low_valid <= 1'b0;
      bypass_high_valid <= 1'b0;
    end else begin
      bypass_low_valid <= (bypass_low_valid && !release_line) || (write_low && to_bypass);
      bypass_high_valid <= (bypass_high_valid && !release_line) || (write_high && to_bypass);
    end
  end

  logic bypass_low_clk;
  logic bypass_high_clk;

  lcp_icg u_bypass_low_gate (
    .clk         (clk),
    .enable      (write_low && to_bypass),
    .test_enable (test_enable),
    .gated_clk   (bypass_low_clk)
  );

  lcp_icg u_bypass_high_gate (
    .clk         (clk),
    .enable      (write_high && to_bypass),
    .test_enable (test_enable),
    .gated_clk   (bypass_high_clk)
  );

  always_ff @(posedge bypass_low_clk) begin
    if (write_low && to_bypass) begin
      bypass_low <= line_data[255:0];
    end
  end

  always_ff @(posedge bypass_high_clk) begin
    if (write_high && to_bypass) begin
      bypass_high <= data_high;
    end
  end

  // line status, the worse of the two halves of a mirrored line; the status
  // of the head line is kept in a register, like its presence, so that the
  // output stage does not wait for a 128-way select
  assign merged_status = {status[line_tag][1] || line_status[1], !(status[line_tag][1] || line_status[1]) && (status[line_tag][0] || line_status[0])};
  assign written_status = (line_mirror && line_half) ? merged_status : line_status;

  // one gate for each block of 16 lines
  logic [7:0] status_clk;

  for (genvar block = 0; block < 8; block++) begin : g_status
    lcp_icg u_gate (
      .clk         (clk),
      .enable      (line_valid && line_tag[6:4] == 3'(block)),
      .test_enable (test_enable),
      .gated_clk   (status_clk[block])
    );

    for (genvar line = 16 * block; line < 16 * block + 16; line++) begin : g_line
      logic [1:0] stored;

      always_ff @(posedge status_clk[block]) begin
        if (line_valid && line_tag == 7'(line)) begin
          stored <= written_status;
        end
      end

      assign status[line] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_status <= 2'd0;
    end else if (release_line) begin
      head_status <= (line_valid && tag_is_next) ? written_status : status[head_plus_one];
    end else if (line_valid && tag_is_head) begin
      head_status <= written_status;
    end
  end

  // The macros are read only at the edge that makes a stored line the head, and their
  // outputs hold it until the next release. A head that is not stored by then arrives
  // through the bypass register.
  assign read_low = !rst && release_line && stored_low[head_plus_one];
  assign read_high = !rst && release_line && stored_high[head_plus_one];

  // reorder macros
  for (genvar bank = 0; bank < 4; bank++) begin : g_low
    lcp_sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_low),
      .read_address  (next_head),
      .read_data     (readout_low[64*bank +: 64]),
      .write_enable  (write_low && !to_bypass),
      .write_address (line_tag),
      .write_data    (line_data[64*bank +: 64])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_high
    lcp_sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_high),
      .read_address  (next_head),
      .read_data     (readout_high[64*bank +: 64]),
      .write_enable  (write_high && !to_bypass),
      .write_address (line_tag),
      .write_data    (data_high[64*bank +: 64])
    );
  end

  // each half comes from its own place
  assign released_data[255:0] = bypass_low_valid ? bypass_low : readout_low;
  assign released_data[511:256] = bypass_high_valid ? bypass_high : readout_high;

  // host output stage; the output register also loads while empty, so a
  // line never waits in the skid register with host_rd_valid low
  assign load_output = host_rd_ready || !host_rd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      host_rd_valid <= skid_valid || release_line;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || release_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rd_tag <= 7'd0;
      host_rd_status <= 2'd0;
    end else if (load_output && (skid_valid || release_line)) begin
      host_rd_tag <= skid_valid ? skid_tag : head;
      host_rd_status <= skid_valid ? skid_status : head_status;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output && (skid_valid || release_line)) begin
      host_rd_data <= skid_valid ? skid_data : released_data;
    end
  end

  // a line is released only while the skid register is empty
  always_ff @(posedge clk) begin
    if (release_line && !load_output) begin
      skid_data <= released_data;
      skid_tag <= head;
      skid_status <= head_status;
    end
  end

endmodule
