source $::env(FLOW_ROOT)/flow/scan_swap.tcl

# The clock mux cells were chosen for equal rise and fall delays, so repair may neither resize
# them nor buffer the nets between them (run 023).
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_clocks.u_mux_or.* $name] && ![string match u_clocks.u_test_mux.* $name]} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept
  if {[string match *u_select_inv $name] || [string match *u_test_mux.u_cell $name]} {
    continue
  }
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "floorplan: $kept clock mux cells kept as built"
if {$kept != 6} {
  error "floorplan: $kept clock mux cells found, not 6"
}
