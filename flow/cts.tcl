set block [ord::get_db_block]

# core_clk leaf nets, by the location of their drivers; the timer counts the registers of
# cfg_clk, a clock generated from core_clk, among core_clk's, so their leaves are left out
set cfg_nets {}
foreach pin [all_registers -clock cfg_clk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set cfg_nets [$net getName] 1
  }
}
set leaves {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]] || [dict exists $cfg_nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict set leaves [$net getName] [list $x $y]
    }
  }
}

# Each macro gets a buffer of its own beside its clock pins, driven from the net that feeds the
# nearest core_clk leaf buffer, so that it switches with the registers of that leaf. Pins hung
# on the leaf nets themselves came 35 ps after the registers' mean and took 1,000 more hold buffers.
set macro_pins {}
foreach entry $::backend_macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set buffer_cell $::env(BACKEND_CLOCK_BUFFER)
set micron [$block getDbUnitsPerMicron]
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex $pin_names 0]]
  lassign [$first getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no core_clk leaf net for $inst_name"
  }

  # the net above the leaf buffer, or the leaf itself where its driver is not a buffer: a leaf
  # can hang straight on the test mux or a clock gate, whose other inputs are no clock
  set feed [$block findNet $best]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      if {[llength $inputs] == 1} {
        set feed [lindex $inputs 0]
      }
    }
  }
  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $feed
    lappend loads [sta::find_pin "$inst_name/$pin_name"]
  }
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name macro_clock -net_name macro_clock
  puts [format "cts: %s clocked from %s, %.1f um from the leaf" $inst_name [$feed getName] \
    [expr {$best_distance / double($micron)}]]
}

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

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before any repair. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(LCP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# setup and hold repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
