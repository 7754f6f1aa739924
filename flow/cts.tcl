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

  # the clock mux cells are kept as built, and a buffer ahead of their inputs leaves them so
  set kept {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads \
    -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]] \
    -buffer_name $name -net_name ${name}_net]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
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

# setup repair on the built tree
# It runs while the delay cells are still barred. With them free it resized port and rebuffer
# cells that met timing down to HB1xp67, which cost the axi_ outputs 101.5 ps (release 2.1).
repair_timing_helper -setup

# The hold repair may use the kit's delay cells, which give about twice a buffer's delay for the
# same area. The platform keeps them from every other step.
unset_dont_use $::env(BACKEND_HOLD_CELLS)
repair_timing_helper -hold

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
set_dont_use $::env(BACKEND_HOLD_CELLS)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
