set reset_ports [get_ports {clk_rst_n core_rst_n cfg_rst_n}]

# resets
# The reset pins are asynchronous and each passes a two-flop synchronizer on its own clock.
# The bound keeps their flight within one core_clk cycle of the fastest grade, 952 ps.
set fastest_period 952
set_max_delay $fastest_period -ignore_clock_latency -from $reset_ports
# the synchronizers resolve the release, so no hold or removal check applies
set_false_path -hold -from $reset_ports

# reset gating of readies and valids
# A raw reset must take a ready or valid output low before the next edge of the port clock.
# The output delay takes the outside share, so each bound is its clock's period.
set core_gated [get_ports {sch_req_ready host_wr_ready host_rd_valid dfi0_wrdata_en dfi1_wrdata_en}]
set cfg_gated [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]
# core_clk ports gated by core_rst_n and clk_rst_n
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $core_gated
# cfg_clk ports gated by cfg_rst_n and clk_rst_n
set_max_delay $cfg_period -ignore_clock_latency -from $reset_ports -to $cfg_gated

# clock mux synchronizers
# clk_a and clk_b are asynchronous. Their crossings are bounded rather than cut, so that
# each keeps a delay limit of one clk_a period of the fastest grade.
set mux_first_stages [get_pins {u_clocks.u_sync_a.first_stage*/D u_clocks.u_sync_b.first_stage*/D}]
# each side samples the other side's enable and the rate select on its own falling edge
set_max_delay $fastest_period -ignore_clock_latency -to $mux_first_stages
# a synchronizer input has no hold requirement against a foreign clock
set_false_path -hold -to $mux_first_stages

# rate acknowledge
set ack_first_stage [get_pins u_clocks.u_sync_ack.first_stage*/D]
# sch_rate_ack follows clk_b's enable through a core_clk synchronizer
set_max_delay $fastest_period -ignore_clock_latency -to $ack_first_stage
# a synchronizer input has no hold requirement against a foreign clock
set_false_path -hold -to $ack_first_stage
