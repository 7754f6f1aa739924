module lcp_request (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        sch_req_valid,
  input  logic        sch_req_write,
  input  logic        sch_req_mirror,
  input  logic        sch_req_chan,
  input  logic [6:0]  sch_req_tag,
  input  logic [7:0]  sch_req_region,
  output logic        sch_req_ready,
  input  logic        port_enable,
  input  logic [2:0]  lines_queued,
  output logic        write_accept,
  output logic        write_mirror,
  output logic        read_reserve0,
  output logic        read_reserve1,
  input  logic        credit_return0,
  input  logic        credit_return1,
  input  logic        line_release,
  output logic        lookup_valid,
  output logic [7:0]  lookup_region,
  input  logic [31:0] lookup_entry,
  output logic        mismatch_event,
  output logic        head_valid0,
  output logic        head_mirror0,
  output logic [6:0]  head_tag0,
  output logic [7:0]  head_region0,
  output logic        head_erasure0,
  output logic [4:0]  head_failed0,
  output logic        head_mismatch0,
  output logic        head_valid1,
  output logic        head_mirror1,
  output logic [6:0]  head_tag1,
  output logic [7:0]  head_region1,
  output logic        head_erasure1,
  output logic [4:0]  head_failed1,
  output logic        head_mismatch1,
  input  logic        queue_pop0,
  input  logic        queue_pop1
);

  localparam int ENTRY_BITS = 23;

  logic        write_previous;
  logic [6:0]  credits0;
  logic [6:0]  credits1;
  logic        reserved0;
  logic        reserved1;
  logic [1:0]  lines_taken;
  logic [6:0]  credits0_base;
  logic [6:0]  credits1_base;
  logic        credit_ok0;
  logic        credit_ok1;
  logic [7:0]  busy_lines;
  logic [7:0]  busy_base;
  logic        room_one;
  logic        room_two;
  logic        write_lockstep_ok;
  logic        write_mirror_ok;
  logic        kind_ok;
  logic        accept;
  logic        read_accept;
  logic [6:0]  tag_base;
  logic [6:0]  next_tag;

  logic        request_valid;
  logic        request_write;
  logic        request_mirror;
  logic        request_chan;
  logic [6:0]  request_tag;
  logic [6:0]  request_given_tag;
  logic [7:0]  request_region;

  logic        entry_valid;
  logic        entry_write;
  logic        entry_mirror;
  logic        entry_chan;
  logic [6:0]  entry_tag;
  logic        entry_out_of_sequence;
  logic [7:0]  entry_region;
  logic        region_mirrored;
  logic        region_failed;
  logic        disagreement;
  logic        mismatch;

  logic        push0;
  logic        push1;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] queue0 [32];
  logic [ENTRY_BITS-1:0] queue1 [32];
  logic [5:0]  write_pointer0;
  logic [5:0]  write_pointer1;
  logic [5:0]  read_pointer0;
  logic [5:0]  read_pointer1;
  logic [ENTRY_BITS-1:0] head0;
  logic [ENTRY_BITS-1:0] head1;

  // ready from registered state and the kind of request only
  assign write_lockstep_ok = !write_previous && (lines_queued[2] || lines_queued[1]);
  assign write_mirror_ok = !write_previous && (lines_queued != 3'd0);

  always_comb begin
    if (sch_req_write) begin
      kind_ok = sch_req_mirror ? write_mirror_ok : write_lockstep_ok;
    end else if (sch_req_mirror) begin
      kind_ok = (sch_req_chan ? credit_ok1 : credit_ok0) && room_one;
    end else begin
      kind_ok = credit_ok0 && credit_ok1 && room_two;
    end
  end

  assign sch_req_ready = port_enable && !rst && kind_ok;

  assign accept = sch_req_valid && sch_req_ready;
  assign read_accept = accept && !sch_req_write;
  assign write_accept = accept && sch_req_write;
  assign write_mirror = sch_req_mirror;
  assign read_reserve0 = read_accept && !(sch_req_mirror && sch_req_chan);
  assign read_reserve1 = read_accept && !(sch_req_mirror && !sch_req_chan);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_previous <= 1'b0;
    end else begin
      write_previous <= write_accept;
    end
  end

  // the counters take an acceptance one cycle late, and the flags for the next
  // cycle only select between compares of early values, to keep the request
  // bits off the adders
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved0 <= 1'b0;
      reserved1 <= 1'b0;
      lines_taken <= 2'd0;
    end else begin
      reserved0 <= read_reserve0;
      reserved1 <= read_reserve1;
      lines_taken <= read_accept ? (sch_req_mirror ? 2'd1 : 2'd2) : 2'd0;
    end
  end

  // return buffer credits, two per channel and read
  assign credits0_base = credits0 + {6'd0, credit_return0} - {5'd0, reserved0, 1'b0};
  assign credits1_base = credits1 + {6'd0, credit_return1} - {5'd0, reserved1, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits0 <= 7'd64;
      credits1 <= 7'd64;
      credit_ok0 <= 1'b0;
      credit_ok1 <= 1'b0;
    end else begin
      credits0 <= credits0_base;
      credits1 <= credits1_base;
      credit_ok0 <= read_reserve0 ? (credits0_base >= 7'd4) : (credits0_base >= 7'd2);
      credit_ok1 <= read_reserve1 ? (credits1_base >= 7'd4) : (credits1_base >= 7'd2);
    end
  end

  // reorder lines from acceptance to release; lines are used in sequence,
  // so the busy ones are the count below the next tag
  assign busy_base = busy_lines + {6'd0, lines_taken} - {7'd0, line_release};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_lines <= 8'd0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      busy_lines <= busy_base;
      if (read_accept && sch_req_mirror) begin
        room_one <= busy_base <= 8'd126;
        room_two <= busy_base <= 8'd125;
      end else if (read_accept) begin
        room_one <= busy_base <= 8'd125;
        room_two <= busy_base <= 8'd124;
      end else begin
        room_one <= busy_base <= 8'd127;
        room_two <= busy_base <= 8'd126;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_base <= 7'd0;
    end else begin
      tag_base <= next_tag;
    end
  end

  assign next_tag = tag_base + {5'd0, lines_taken};

  // accepted request, looked up in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= sch_req_write;
      request_mirror <= sch_req_mirror;
      request_chan <= sch_req_chan;
      request_tag <= next_tag;
      request_given_tag <= sch_req_tag;
      request_region <= sch_req_region;
    end
  end

  assign lookup_valid = request_valid;
  assign lookup_region = request_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      entry_write <= request_write;
      entry_mirror <= request_mirror;
      entry_chan <= request_chan;
      entry_tag <= request_tag;
      entry_out_of_sequence <= request_given_tag != request_tag;
      entry_region <= request_region;
    end
  end

  // region entry: mode in 1:0, failed device in 12:8, healthy channel in 16
  assign region_mirrored = lookup_entry[1:0] == 2'd2;
  assign region_failed = (lookup_entry[1:0] == 2'd1) && (lookup_entry[12:8] <= 5'd19);

  // a tag out of sequence marks the read uncorrectable but keeps its region's decoding
  assign disagreement = (entry_mirror != region_mirrored) || (!entry_write && entry_mirror && (entry_chan != lookup_entry[16]));
  assign mismatch = disagreement || (!entry_write && entry_out_of_sequence);

  always_ff @(posedge clk) begin
    if (rst) begin
      push0 <= 1'b0;
      push1 <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      push0 <= entry_valid && !entry_write && !(entry_mirror && entry_chan);
      push1 <= entry_valid && !entry_write && !(entry_mirror && !entry_chan);
      mismatch_event <= entry_valid && mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      push_entry <= {entry_mirror, entry_tag, entry_region, region_failed && !entry_mirror && !disagreement, lookup_entry[12:8], mismatch};
    end
  end

  // expected returns, in order, one queue per channel, with a clock gate for each block of
  // four entries that opens for a push into the block
  logic [7:0] block_clk0;
  logic [7:0] block_clk1;

  for (genvar block = 0; block < 8; block++) begin : g_block
    lcp_icg u_gate0 (
      .clk         (clk),
      .enable      (push0 && write_pointer0[4:2] == 3'(block)),
      .test_enable (test_enable),
      .gated_clk   (block_clk0[block])
    );

    lcp_icg u_gate1 (
      .clk         (clk),
      .enable      (push1 && write_pointer1[4:2] == 3'(block)),
      .test_enable (test_enable),
      .gated_clk   (block_clk1[block])
    );

    for (genvar entry = 4 * block; entry < 4 * block + 4; entry++) begin : g_entry
      logic [ENTRY_BITS-1:0] stored0;
      logic [ENTRY_BITS-1:0] stored1;

      always_ff @(posedge block_clk0[block]) begin
        if (push0 && write_pointer0[4:0] == 5'(entry)) begin
          stored0 <= push_entry;
        end
      end

      always_ff @(posedge block_clk1[block]) begin
        if (push1 && write_pointer1[4:0] == 5'(entry)) begin
          stored1 <= push_entry;
        end
      end

      assign queue0[entry] = stored0;
      assign queue1[entry] = stored1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer0 <= 6'd0;
      write_pointer1 <= 6'd0;
      read_pointer0 <= 6'd0;
      read_pointer1 <= 6'd0;
    end else begin
      write_pointer0 <= write_pointer0 + {5'd0, push0};
      write_pointer1 <= write_pointer1 + {5'd0, push1};
      read_pointer0 <= read_pointer0 + {5'd0, queue_pop0};
      read_pointer1 <= read_pointer1 + {5'd0, queue_pop1};
    end
  end

  assign head0 = queue0[read_pointer0[4:0]];
  assign head1 = queue1[read_pointer1[4:0]];

  assign head_valid0 = write_pointer0 != read_pointer0;
  assign head_valid1 = write_pointer1 != read_pointer1;
  assign {head_mirror0, head_tag0, head_region0, head_erasure0, head_failed0, head_mismatch0} = head0;
  assign {head_mirror1, head_tag1, head_region1, head_erasure1, head_failed1, head_mismatch1} = head1;

endmodule
