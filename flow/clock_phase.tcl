# core_clk high and low phases at every clock pin of one mode at one corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set mode $::env(CLOCK_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Phases are nominal, as in the switch simulation, so the derates of the constraints are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set core_period [get_property [get_clocks core_clk] period]
set half [expr {$core_period / 2.0}]
set block [ord::get_db_block]

# the clock input of a cell on the path that carries an arrival
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || abs($rise) > 1e9} {
      continue
    }
    return $iterm
  }
  return ""
}

proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# pins from the clock source to a sink, sink last: each cell's clock input and output
proc clock_path {iterm} {
  set path [list $iterm]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [clock_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set path [linsert $path 0 $input $driver]
    set iterm $input
  }
  return $path
}

# A sink belongs to the cfg_clk domain, a macro, a gated group or the ungated registers. A
# group is named by the instance of its register clock gate.
proc sink_kind {path iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return macro
  }
  set kind ungated
  foreach step $path {
    set inst [$step getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || ![$step isOutputSignal]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq "u_clocks.u_cfg_gate.u_cell"} {
      return cfg_clk
    }
    if {[string match u_clocks.u_gate_* $name]} {
      continue
    }
    set kind [string range $name 0 [expr {[string last . $name] - 1}]]
  }
  return $kind
}

# every register and macro clock pin on the tree
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [pin_of $iterm]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    lappend sinks $iterm
  }
}

set out [open $::env(CLOCK_OUT) w]
puts $out "mode $mode"
puts $out "corner $::env(CLOCK_CORNER)"
puts $out [format "period_ps %.1f" $core_period]

# High phase at a pin: the fall arrival, which counts from the source's falling edge at half the
# period, less the rise arrival. A cfg_clk pin passes one core_clk high phase.
set counted 0
set missing 0
set before_mux 0
set worst_high {}
set worst_low {}
set by_kind {}
set rows {}
foreach iterm $sinks {
  set pin [pin_of $iterm]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || abs($rise) > 1e9 || abs($fall) > 1e9} {
    incr missing
    continue
  }
  set path [clock_path $iterm]
  if {![string match {*u_test_mux*} [lmap step $path { [$step getInst] getName }]]} {
    incr before_mux
    continue
  }
  set kind [sink_kind $path $iterm]
  set high [expr {$fall - $rise}]
  set low [expr {$core_period - $high}]
  if {$kind eq "cfg_clk"} {
    set low [expr {2.0 * $core_period - $high}]
  }
  incr counted
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lappend rows [list $name $kind $rise $fall $high $low]
  foreach {phase value} [list high $high low $low] {
    if {![dict exists $by_kind $kind $phase] || $value < [lindex [dict get $by_kind $kind $phase] 0]} {
      dict set by_kind $kind $phase [list $value $name]
    }
  }
  if {$worst_high eq "" || $high < [lindex $worst_high 0]} {
    set worst_high [list $high $name $iterm]
  }
  if {$worst_low eq "" || $low < [lindex $worst_low 0]} {
    set worst_low [list $low $name $iterm]
  }
}
if {!$counted} {
  error "clock phase: no clock pin has an arrival"
}

puts $out "pins $counted"
puts $out "pins_without_arrival $missing"
puts $out "pins_ahead_of_the_test_mux $before_mux"
puts $out [format "shortest_high_ps %.1f %s" [lindex $worst_high 0] [lindex $worst_high 1]]
puts $out [format "shortest_low_ps %.1f %s" [lindex $worst_low 0] [lindex $worst_low 1]]

# shortest phase of each kind of sink
set groups 0
dict for {kind phases} $by_kind {
  puts $out [format "kind %s high %.1f %s low %.1f %s" $kind \
    {*}[dict get $phases high] {*}[dict get $phases low]]
  incr groups
}

# distribution of the high phase in 1 ps bins
set bins {}
foreach row $rows {
  set bin [expr {int(floor([lindex $row 4]))}]
  dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts $out "high_bin $bin [dict get $bins $bin]"
}

# every stage of the paths to the pins with the shortest high and low phase: arrivals and the
# change of the high phase across the stage
foreach worst [list $worst_high $worst_low] {
  puts $out "stages of [lindex $worst 1]"
  set last ""
  foreach step [clock_path [lindex $worst 2]] {
    set pin [pin_of $step]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set high [expr {abs($fall - $rise)}]
    set change [expr {$last eq "" ? 0.0 : $high - $last}]
    set last $high
    set cell [[[$step getInst] getMaster] getName]
    set name [string map {\\ {}} "[[$step getInst] getName]/[[$step getMTerm] getName]"]
    puts $out [format "stage %-60s %-24s rise %7.1f fall %7.1f high %6.1f change %5.1f" \
      $name $cell $rise $fall $high $change]
  }
}

close $out

set table [open $::env(CLOCK_OUT).pins w]
foreach row [lsort -real -index 4 $rows] {
  puts $table [format "%s %s %.1f %.1f %.1f %.1f" {*}$row]
}
close $table
