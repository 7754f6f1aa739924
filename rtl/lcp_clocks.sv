module lcp_clocks (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic clk_rst_n,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic rate_sel,
  output logic core_clk,
  output logic cfg_clk,
  output logic core_rst,
  output logic cfg_rst,
  output logic power_on_rst,
  output logic core_live,
  output logic cfg_live,
  output logic rate_ack,
  output logic axi_phase
);

  logic rate_select;
  logic select_a;
  logic select_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic mux_clk;
  logic cfg_enable;
  logic power_on_request;
  logic core_request;
  logic cfg_request;

  // rate select, frozen while core_clk is stopped for a switch
  always_ff @(posedge core_clk) begin
    rate_select <= rate_sel;
  end

  // glitch-free mux
  assign select_a = ~rate_select & ~enable_b;
  assign select_b = rate_select & ~enable_a;

  lcp_sync #(
    .RESET_VALUE(1'b1),
    .FALLING_EDGE(1'b1)
  ) u_sync_a (
    .clk(clk_a),
    .rst_n(clk_rst_n),
    .d(select_a),
    .q(enable_a)
  );

  lcp_sync #(
    .RESET_VALUE(1'b0),
    .FALLING_EDGE(1'b1)
  ) u_sync_b (
    .clk(clk_b),
    .rst_n(clk_rst_n),
    .d(select_b),
    .q(enable_b)
  );

  lcp_icg u_gate_a (
    .clk(clk_a),
    .enable(enable_a),
    .test_enable(1'b0),
    .gated_clk(gated_a)
  );

  lcp_icg u_gate_b (
    .clk(clk_b),
    .enable(enable_b),
    .test_enable(1'b0),
    .gated_clk(gated_b)
  );

  lcp_clock_or u_mux_or (
    .a(gated_a),
    .b(gated_b),
    .y(mux_clk)
  );

  // test mux
  lcp_clock_mux2 u_test_mux (
    .select(scan_mode),
    .clock0(mux_clk),
    .clock1(scan_clk),
    .clock(core_clk)
  );

  // rate in force
  lcp_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_ack (
    .clk(core_clk),
    .rst_n(clk_rst_n),
    .d(enable_b),
    .q(rate_ack)
  );

  // cfg_clk divider
  // The enable is held high in power-on reset, so cfg_clk runs at the core_clk
  // rate and the cfg reset synchronizer is clocked before division starts.
  always_ff @(posedge core_clk) begin
    if (power_on_rst) begin
      cfg_enable <= 1'b1;
    end else begin
      cfg_enable <= ~cfg_enable;
    end
  end

  lcp_icg u_cfg_gate (
    .clk(core_clk),
    .enable(cfg_enable),
    .test_enable(scan_mode),
    .gated_clk(cfg_clk)
  );

  assign axi_phase = cfg_enable;

  // reset synchronizers
  assign power_on_request = ~clk_rst_n;
  assign core_request = ~(core_rst_n & clk_rst_n);
  assign cfg_request = ~(cfg_rst_n & clk_rst_n) | power_on_rst;

  lcp_sync u_sync_power_on (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(power_on_request),
    .q(power_on_rst)
  );

  lcp_sync u_sync_core (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_request),
    .q(core_rst)
  );

  // power_on_rst holds the cfg reset until cfg_clk is divided again
  lcp_sync u_sync_cfg (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(cfg_request),
    .q(cfg_rst)
  );

  // port gating
  assign core_live = core_rst_n & clk_rst_n & ~core_rst;
  assign cfg_live = cfg_rst_n & clk_rst_n & ~cfg_rst;

endmodule
