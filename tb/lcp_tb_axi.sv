package lcp_tb_axi;

  import lcp_tb_log::*;

  class axi_op;
    bit          do_write;
    bit          do_read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:0] read_address;
    logic [31:0] read_data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_taken;
    bit          read_taken;
    bit          write_done;
    bit          read_done;
    bit          cut;
    int          start_edge;
    int          write_taken_edge;
    int          write_done_edge;
    int          read_taken_edge;
    int          read_done_edge;

    static function axi_op write_op(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      axi_op op;
      op = new();
      op.do_write = 1;
      op.write_address = address;
      op.write_data = data;
      op.write_strobe = strobe;
      return op;
    endfunction

    static function axi_op read_op(logic [11:0] address);
      axi_op op;
      op = new();
      op.do_read = 1;
      op.read_address = address;
      return op;
    endfunction

    function new();
      write_strobe = 4'hf;
      start_edge = -1;
    endfunction

    function bit done();
      return cut || ((!do_write || write_done) && (!do_read || read_done));
    endfunction

    function bit started();
      return start_edge >= 0;
    endfunction
  endclass

  class axi_master;

    axi_op       queue [$];
    axi_op       op;
    bit          awvalid;
    bit          wvalid;
    bit          bready;
    bit          arvalid;
    bit          rready;
    logic [11:0] awaddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [11:0] araddr;
    int          stall_percent;
    int          skew_percent;
    int          address_wait;
    int          data_wait;
    bit          write_outstanding;
    bit          read_outstanding;
    bit          withdraw_on_reset;
    bit          holding_b;
    bit          holding_r;
    logic [1:0]  held_bresp;
    logic [1:0]  held_rresp;
    logic [31:0] held_rdata;

    function new();
      op = null;
      stall_percent = 0;
      skew_percent = 0;
      withdraw_on_reset = 0;
      address_wait = 0;
      data_wait = 0;
      awaddr = '0;
      wdata = '0;
      wstrb = '0;
      araddr = '0;
    endfunction

    function void submit(axi_op next);
      queue.push_back(next);
    endfunction

    function bit busy();
      return queue.size() > 0 || (op != null && !op.done());
    endfunction

    // one cfg_clk edge, with the slave's outputs sampled at it
    function void step(int edge_count, bit awready, bit wready, bit bvalid, logic [1:0] bresp, bit arready, bit rvalid,
                       logic [31:0] rdata, logic [1:0] rresp);

      // protocol
      if (awready !== wready)
        fail("axi write handshake", $sformatf("awready %b and wready %b differ", awready, wready));
      if (awready === 1'b1 && !(awvalid && wvalid))
        fail("axi write handshake", "awready without both awvalid and wvalid");
      if (holding_b && (bvalid !== 1'b1 || bresp !== held_bresp))
        fail("axi write response", "bvalid or bresp changed before bready");
      if (holding_r && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata))
        fail("axi read response", "rvalid, rresp or rdata changed before rready");
      if (bvalid === 1'b1 && !write_outstanding)
        fail("axi write response", "bvalid with no write taken");
      if (rvalid === 1'b1 && !read_outstanding)
        fail("axi read response", "rvalid with no read taken");

      // handshakes
      if (awvalid && wvalid && awready === 1'b1 && wready === 1'b1) begin
        op.write_taken = 1;
        op.write_taken_edge = edge_count;
        write_outstanding = 1;
        awvalid = 0;
        wvalid = 0;
      end
      if (arvalid && arready === 1'b1) begin
        if (op.do_write && (!op.write_taken || op.write_taken_edge == edge_count))
          fail("axi order", "read taken before a write offered in the same cycle");
        op.read_taken = 1;
        op.read_taken_edge = edge_count;
        read_outstanding = 1;
        arvalid = 0;
      end
      if (bvalid === 1'b1 && bready && write_outstanding) begin
        op.write_response = bresp;
        op.write_done = 1;
        op.write_done_edge = edge_count;
        write_outstanding = 0;
      end
      if (rvalid === 1'b1 && rready && read_outstanding) begin
        op.read_data = rdata;
        op.read_response = rresp;
        op.read_done = 1;
        op.read_done_edge = edge_count;
        read_outstanding = 0;
      end
      holding_b = bvalid === 1'b1 && !bready;
      holding_r = rvalid === 1'b1 && !rready;
      held_bresp = bresp;
      held_rresp = rresp;
      held_rdata = rdata;

      // a write may offer its address and its data in different cycles
      if (address_wait > 0) begin
        address_wait--;
        awvalid = address_wait == 0;
      end
      if (data_wait > 0) begin
        data_wait--;
        wvalid = data_wait == 0;
      end

      // next transaction
      if ((op == null || op.done()) && queue.size() > 0) begin
        op = queue.pop_front();
        op.start_edge = edge_count;
        if (op.do_write) begin
          awvalid = 1;
          wvalid = 1;
          awaddr = op.write_address;
          wdata = op.write_data;
          wstrb = op.write_strobe;
          if (!op.do_read && $urandom_range(1, 100) <= skew_percent) begin
            if ($urandom_range(0, 1)) begin
              awvalid = 0;
              address_wait = $urandom_range(1, 3);
            end else begin
              wvalid = 0;
              data_wait = $urandom_range(1, 3);
            end
          end
        end
        if (op.do_read) begin
          arvalid = 1;
          araddr = op.read_address;
        end
      end
      if (!awvalid && address_wait == 0)
        awaddr = $urandom();
      if (!wvalid && data_wait == 0) begin
        wdata = $urandom();
        wstrb = $urandom();
      end
      if (!arvalid)
        araddr = $urandom();
      bready = $urandom_range(1, 100) > stall_percent;
      rready = $urandom_range(1, 100) > stall_percent;
    endfunction

    // A cfg reset loses a transaction already taken and leaves one still offered, unless the
    // master is reset with the slave and withdraws its offer.
    function void reset_cut();
      if (op != null && !op.done() && (op.write_taken || op.read_taken || withdraw_on_reset)) begin
        op.cut = 1;
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        address_wait = 0;
        data_wait = 0;
      end
      write_outstanding = 0;
      read_outstanding = 0;
      holding_b = 0;
      holding_r = 0;
    endfunction

  endclass

endpackage
