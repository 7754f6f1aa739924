# clock arrivals of one mode at one corner, on a layout with its tree built
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# parasitics: extracted where a SPEF is given, else estimated with clock wires on M5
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

# Each sink's arrival is taken midway between its early and late arrival, as the port budgets
# take it. Insertion is the late arrival.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e9} {
      continue
    }
    dict set found [get_full_name $pin] [list [expr {($early + $late) / 2.0}] $late]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# macro clock pins in the clock network
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
}

# registers on port paths, by instance: the cones of the interface ports through logic, up to
# the first sequential cell
proc cone {net direction found visited} {
  upvar $found cells
  upvar $visited seen
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set driving [$iterm isOutputSignal]
      if {$driving == ($direction eq "forward")} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set cells [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL"} {
          continue
        }
        if {($direction eq "forward" && [$other isOutputSignal]) ||
            ($direction eq "backward" && [$other isInputSignal])} {
          lappend nets $next
        }
      }
    }
  }
}

set port_cells {}
set forward {}
set backward {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(dfi0_|dfi1_|sch_|host_|axi_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    cone $net forward port_cells forward
  } else {
    cone $net backward port_cells backward
  }
}
if {![dict size $port_cells]} {
  error "clock report: no register on a port path"
}

set out [open $::env(CLOCK_OUT) w]
puts $out "mode $mode"
puts $out "corner $::env(CLOCK_CORNER)"

foreach clock {core_clk cfg_clk} {
  set registers [arrivals [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
  if {![dict size $registers]} {
    error "clock report: no register of $clock has an arrival"
  }
  set sinks $registers
  set macros {}
  if {$clock eq "core_clk"} {
    set macros [arrivals $macro_pins]
    set sinks [dict merge $registers $macros]
  }
  set middles [lmap {name value} $sinks { lindex $value 0 }]
  set lates [lmap {name value} $sinks { lindex $value 1 }]
  set register_middles [lmap {name value} $registers { lindex $value 0 }]
  set register_mean [mean $register_middles]

  puts $out "${clock}_registers [dict size $registers]"
  puts $out "${clock}_macro_pins [dict size $macros]"
  puts $out [format "%s_insertion_ps %.1f" $clock [tcl::mathfunc::max {*}$lates]]
  puts $out [format "%s_skew_ps %.1f" $clock \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
  puts $out [format "%s_register_skew_ps %.1f" $clock \
    [expr {[tcl::mathfunc::max {*}$register_middles] - [tcl::mathfunc::min {*}$register_middles]}]]
  puts $out [format "%s_mean_arrival_ps %.1f" $clock $register_mean]
  if {[dict size $macros]} {
    set macro_middles [lmap {name value} $macros { lindex $value 0 }]
    puts $out [format "%s_macro_offset_ps %.1f" $clock [expr {[mean $macro_middles] - $register_mean}]]
  }

  # port registers from the mean arrival of the clock's registers
  set worst 0.0
  set worst_name ""
  set count 0
  set planned 0
  dict for {name value} $registers {
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $port_cells $cell]} {
      continue
    }
    incr count
    set offset [expr {abs([lindex $value 0] - $register_mean)}]
    if {$offset > 25.0} {
      incr planned
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  puts $out "${clock}_port_registers $count"
  puts $out [format "%s_port_offset_ps %.1f" $clock $worst]
  puts $out "${clock}_port_offset_over_25ps $planned"
  puts $out "${clock}_port_offset_worst $worst_name"
}
close $out
