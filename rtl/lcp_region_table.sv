module lcp_region_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_region,
  output logic [31:0] lookup_entry,
  output logic        port_enable,
  output logic        walk_running,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data
);

  logic [7:0]  walk_address;
  logic        walk_last;
  logic        served;
  logic        pending;
  logic        grant;
  logic        granted;
  logic        blocked;
  logic [4:0]  wait_cycles;
  logic        hold_next;
  logic        enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;

  // clearing walk after power-on reset
  assign walk_last = walk_address == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_running <= 1'b1;
      walk_address <= 8'd0;
    end else if (walk_running) begin
      walk_running <= !walk_last;
      walk_address <= walk_address + 8'd1;
    end
  end

  // port arbitration: walk, then lookup, then axi
  assign pending = table_request && !served;
  assign grant = pending && !walk_running && !lookup_valid;
  assign blocked = pending && lookup_valid;

  assign enable = walk_running || lookup_valid || pending;
  assign write_enable = walk_running || (grant && table_write);

  always_comb begin
    address = table_index;
    write_data = table_write_data;
    if (walk_running) begin
      address = walk_address;
      write_data = 32'd0;
    end else if (lookup_valid) begin
      address = lookup_region;
    end
  end

  lcp_sram_1p_256x32 u_sram (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (lookup_entry)
  );

  // axi access handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
      granted <= 1'b0;
      table_done <= 1'b0;
    end else begin
      served <= table_request && (served || grant);
      granted <= grant;
      table_done <= table_request && (table_done || granted);
    end
  end

  // the next lookup overwrites the macro output, so the axi word is kept here
  always_ff @(posedge clk) begin
    if (granted) begin
      table_read_data <= lookup_entry;
    end
  end

  // request port hold-off after 16 cycles of waiting
  assign hold_next = blocked && (wait_cycles == 5'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_cycles <= 5'd0;
    end else if (!pending) begin
      wait_cycles <= 5'd0;
    end else if (blocked) begin
      wait_cycles <= wait_cycles + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= !(walk_running && !walk_last) && !hold_next;
    end
  end

endmodule
