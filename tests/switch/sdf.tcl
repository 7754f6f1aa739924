suppress_msg 1212

foreach lib $::env(SWITCH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SWITCH_NETLIST)
link_design lcp
read_spef $::env(SWITCH_SPEF)
read_sdc $::env(SWITCH_SDC)

# the clk_a modes (ddr8400, ddr8000) hold the clk_b gate enable low, which would leave that
# side of the mux untimed
unset_case_analysis [get_pins u_clocks.u_gate_b.u_cell/ENA]

write_sdf -divider . -digits 4 -no_timestamp $::env(SWITCH_SDF)
