set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Every input that switches meets a buffer first. Placement's port buffering can leave an input
# with one load bare (core_rst_n, whose only load is the port gating), so such inputs get a
# buffer at the pin here, kept from later repair by dont_touch.
set port_buffer_cell $::env(BACKEND_PORT_BUFFER)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk_a clk_b scan_clk}} {
    continue
  }
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name "[string map {[ _ ] {}} [$bterm getName]]_input"
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads \
    -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]] \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch $buffer
  puts "cts: input [$bterm getName] buffered"
}

# The tree builder balances each macro's clock gate as a sink and puts a buffer of about 21 ps
# behind it, so the macro clock pin switches about 14 ps after the registers' mean (run 017). The
# SRAM views ask for 50 ps of hold at the write data, which took some 2,000 hold buffers. The
# gate stands at its pin and drives it alone, so that buffer is taken out.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BACKEND_MACRO_GATE)} {
    lappend macro_gates $inst
  }
}
set macro_buffers 0
foreach inst $macro_gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffer_net [[$buffer findITerm Y] getNet]
  set pins {}
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach pin $pins {
    $pin disconnect
    $pin connect $gate_net
  }
  odb::dbNet_destroy $buffer_net
  incr macro_buffers
}
puts "cts: $macro_buffers buffers behind macro clock gates taken out"
if {!$macro_buffers} {
  error "cts: no buffer behind a macro clock gate"
}

# Gates whose sinks must switch before the tree's mean are fed from the net above their tree
# buffer, one level earlier, and a buffer left without load is removed. The macro gates are
# among them, because the SRAM views' 50 ps hold at the write data still took over 1,000 hold
# buffers with the gate driving its pin alone (run 017). So are the write queue gates, which
# capture the host's write data with a minimum input delay of 0, and the gate of the line that
# the queue feeds.
proc feed_one_level_earlier {gates} {
  set moved 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set driver_net [[$driver findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    incr moved
    if {[llength [$driver_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $driver_net
    }
  }
  return $moved
}

set early_gates $macro_gates
foreach inst [$block getInsts] {
  if {[string match {u_write_path.g_queue*.u_gate.u_cell} [$inst getName]] ||
      [$inst getName] eq "u_write_path.u_line_gate.u_cell"} {
    lappend early_gates $inst
  }
}
set moved [feed_one_level_earlier $early_gates]
puts "cts: $moved of [llength $early_gates] clock gates fed one tree level earlier"
if {$moved != [llength $early_gates]} {
  error "cts: [expr {[llength $early_gates] - $moved}] gates have no tree buffer to pass"
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before any repair. The flow has dropped SDC_FILE by this step. The first set_mode
# renames the default mode and clears its constraints.
set flow_mode [file rootname [file tail $::env(LCP_FLOW_SDC)]]
set_mode $flow_mode
set ::clock_tree_built 1
source $::env(LCP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# The hold repair may use the kit's delay cells, which give about twice a buffer's delay for the
# same area. The platform keeps them from every other step.
unset_dont_use $::env(BACKEND_HOLD_CELLS)

# setup and hold repair on the built tree
repair_timing_helper

# Hold is repaired again with an ideal driver at the inputs, in modes whose constraints are
# copies without set_driving_cell. The PHY's driver is not the block's to choose.
foreach entry $::env(BACKEND_IDEAL_SCENES) {
  lassign [split $entry :] mode corner
  set_mode ${mode}_ideal
  define_scene ${corner}_${mode}_ideal -mode ${mode}_ideal \
    -liberty $::env([string toupper $corner]_LIB_FILES)
  source $::env(BACKEND_IDEAL_CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
repair_timing_helper -hold
set_mode $flow_mode

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
