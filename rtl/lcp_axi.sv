module lcp_axi (
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  output logic        clear_corrected,
  output logic        clear_uncorrectable,
  output logic        clear_mismatch,
  output logic        clear_first_error,
  input  logic [31:0] corrected_count,
  input  logic [31:0] uncorrectable_count,
  input  logic [31:0] mismatch_count,
  input  logic [31:0] first_error,
  input  logic        walk_running,
  input  logic        rate_ack
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    WRITE_TAKEN,
    TAKE_READ,
    TABLE_ACCESS,
    CLEAR,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic [11:0] address;
  logic [31:0] write_data;
  logic        full_strobe;
  logic        is_id;
  logic        is_status;
  logic        is_corrected;
  logic        is_uncorrectable;
  logic        is_mismatch;
  logic        is_first_error;
  logic        is_region;
  logic        is_clear;
  logic        is_register;
  logic [31:0] register_data;
  logic        table_asked;
  logic        clear_corrected_asked;
  logic        clear_uncorrectable_asked;
  logic        clear_mismatch_asked;
  logic        clear_first_error_asked;

  // address decode
  assign is_id = address == 12'h000;
  assign is_status = address == 12'h004;
  assign is_corrected = address == 12'h010;
  assign is_uncorrectable = address == 12'h014;
  assign is_mismatch = address == 12'h018;
  assign is_first_error = address == 12'h020;
  assign is_region = (address[11:10] == 2'b01) && (address[1:0] == 2'b00);
  assign is_clear = is_corrected || is_uncorrectable || is_mismatch || is_first_error;
  assign is_register = is_id || is_status || is_clear;

  always_comb begin
    register_data = 32'd0;
    if (is_id) begin
      register_data = 32'h4c43_5001;
    end
    if (is_status) begin
      register_data = {30'd0, rate_ack, walk_running};
    end
    if (is_corrected) begin
      register_data = corrected_count;
    end
    if (is_uncorrectable) begin
      register_data = uncorrectable_count;
    end
    if (is_mismatch) begin
      register_data = mismatch_count;
    end
    if (is_first_error) begin
      register_data = first_error;
    end
  end

  // one transaction at a time, a write before a read
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      table_asked <= 1'b0;
      clear_corrected_asked <= 1'b0;
      clear_uncorrectable_asked <= 1'b0;
      clear_mismatch_asked <= 1'b0;
      clear_first_error_asked <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            state <= TAKE_WRITE;
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
          end else if (axi_arvalid) begin
            state <= TAKE_READ;
            axi_arready <= 1'b1;
          end
        end
        TAKE_WRITE: begin
          state <= WRITE_TAKEN;
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
        end
        WRITE_TAKEN: begin
          if (!full_strobe || !(is_register || is_region)) begin
            state <= WRITE_RESPONSE;
            axi_bvalid <= 1'b1;
          end else if (is_region) begin
            state <= TABLE_ACCESS;
            table_asked <= 1'b1;
          end else if (is_clear) begin
            state <= CLEAR;
            clear_corrected_asked <= is_corrected;
            clear_uncorrectable_asked <= is_uncorrectable;
            clear_mismatch_asked <= is_mismatch;
            clear_first_error_asked <= is_first_error;
          end else begin
            state <= WRITE_RESPONSE;
            axi_bvalid <= 1'b1;
          end
        end
        TAKE_READ: begin
          axi_arready <= 1'b0;
          if (is_region) begin
            state <= TABLE_ACCESS;
            table_asked <= 1'b1;
          end else begin
            state <= READ_RESPONSE;
            axi_rvalid <= 1'b1;
          end
        end
        TABLE_ACCESS: begin
          if (table_done) begin
            table_asked <= 1'b0;
            if (table_write) begin
              state <= WRITE_RESPONSE;
              axi_bvalid <= 1'b1;
            end else begin
              state <= READ_RESPONSE;
              axi_rvalid <= 1'b1;
            end
          end
        end
        CLEAR: begin
          state <= WRITE_RESPONSE;
          axi_bvalid <= 1'b1;
          clear_corrected_asked <= 1'b0;
          clear_uncorrectable_asked <= 1'b0;
          clear_mismatch_asked <= 1'b0;
          clear_first_error_asked <= 1'b0;
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
            axi_bvalid <= 1'b0;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
            axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // transaction fields, taken while the address is offered
  always_ff @(posedge clk) begin
    if (rst) begin
      address <= 12'd0;
      table_write <= 1'b0;
      full_strobe <= 1'b0;
    end else if (state == IDLE) begin
      if (axi_awvalid && axi_wvalid) begin
        address <= axi_awaddr;
        table_write <= 1'b1;
        full_strobe <= axi_wstrb == 4'hf;
      end else if (axi_arvalid) begin
        address <= axi_araddr;
        table_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write_data <= axi_wdata;
    end
  end

  // a cfg_rst_n that falls just before a write's handshake edge closes the ports but reaches
  // rst one edge later, so a write acts one cycle after that edge, with its requests masked by rst
  assign table_request = table_asked && !rst;
  assign clear_corrected = clear_corrected_asked && !rst;
  assign clear_uncorrectable = clear_uncorrectable_asked && !rst;
  assign clear_mismatch = clear_mismatch_asked && !rst;
  assign clear_first_error = clear_first_error_asked && !rst;

  assign table_index = address[9:2];
  assign table_write_data = write_data;

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bresp <= OKAY;
    end else if (state == TAKE_WRITE) begin
      axi_bresp <= (full_strobe && (is_register || is_region)) ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rdata <= 32'd0;
    end else if (state == TAKE_READ) begin
      axi_rdata <= register_data;
    end else if ((state == TABLE_ACCESS) && table_done && !table_write) begin
      axi_rdata <= table_read_data;
    end
  end

  assign axi_rresp = OKAY;

endmodule
