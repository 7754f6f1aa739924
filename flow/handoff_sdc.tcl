# one mode's committed constraints run on the routed block at one corner, with each command
# kept as plain text and the clock arrival of every register measured
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

namespace eval ::handoff {
  variable commands {}
  variable constraints [file normalize $::env(HANDOFF_CONSTRAINTS)]
  variable self [file normalize [info script]]
}

# objects as the query that finds them again by name
proc ::handoff::query {objects} {
  set type [sta::object_type [lindex $objects 0]]
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] ne $type} {
      error "objects of more than one kind in one argument: [get_full_name [lindex $objects 0]] and [get_full_name $object]"
    }
    switch -- $type {
      Port - Pin - Instance - Net {
        lappend names [get_full_name $object]
      }
      Clock {
        lappend names [get_name $object]
      }
      LibertyCell {
        lappend names */[get_name $object]
      }
      default {
        error "no query for an object of kind $type"
      }
    }
  }
  set command [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
    LibertyCell get_lib_cells} $type]
  return [list query $command [lsort -unique -dictionary $names]]
}

proc ::handoff::argument {value} {
  if {![catch {lindex $value 0} first] && $first ne "" && [sta::is_object $first]} {
    return [query $value]
  }
  return [list text $value]
}

# Lines of the constraint files that led to a call, outermost first, as a list of one. A call from
# a procedure of another file, such as the clock arrival helper, is not recorded and gives none.
proc ::handoff::sites {} {
  variable constraints
  variable self
  set sites {}
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file eq $self} {
      continue
    }
    if {[file dirname $file] ne $constraints} {
      return {}
    }
    if {[regexp {^\s*(source|read_sdc)\s} [dict get $frame cmd]]} {
      continue
    }
    lappend sites [list $file [dict get $frame line]]
  }
  return [list $sites]
}

proc ::handoff::record {command real args} {
  variable commands
  set found [sites]
  if {[llength $found]} {
    set words [lmap value $args { argument $value }]
    lappend commands [list $command $words [lindex $found 0]]
  }
  uplevel 1 [list $real {*}$args]
}

# The ports' drivers are the chip's own, so set_driving_cell is dropped and not run.
proc ::handoff::dropped {command real args} {
  puts "dropped $command $args"
}

set recorded {create_clock create_generated_clock set_case_analysis set_clock_uncertainty set_timing_derate
  set_input_delay set_output_delay set_load set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_propagated_clock set_input_transition set_max_transition
  set_max_fanout set_max_capacitance set_clock_latency set_clock_transition set_sense set_clock_sense
  set_data_check set_clock_gating_check set_logic_zero set_logic_one set_logic_dc group_path set_units}
foreach command [concat $recorded set_driving_cell set_drive] {
  set origin [namespace origin $command]
  set real ::handoff::real_$command
  rename $origin $real
  if {$origin ne "::$command" && [info commands ::$command] ne ""} {
    rename ::$command {}
  }
  set handler [expr {$command in $recorded ? "::handoff::record" : "::handoff::dropped"}]
  interp alias {} ::$command {} $handler $command $real
  if {$origin ne "::$command"} {
    interp alias {} $origin {} $handler $command $real
  }
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
::handoff::real_set_propagated_clock [all_clocks]

# commands as run, with the lines of the files that gave them
set channel [open $::env(HANDOFF_RECORD).tmp w]
foreach entry $::handoff::commands {
  puts $channel [list command {*}$entry]
}

puts $channel [list ports {*}[lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]]

# clocks as the mode's own constraints make them
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  set kind [expr {[$clock is_generated] ? "generated" : "clock"}]
  puts $channel [list $kind [get_name $clock] [format %.1f [sta::time_sta_ui [$clock period]]] $sources]
}

# Each register's rising-edge arrival, by the same measure as the port budgets of the committed
# constraints, for the choice of one reference register for every corner.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      puts $channel [list arrival $clock [get_full_name $pin] $time]
    }
  }
}
close $channel
file rename -force $::env(HANDOFF_RECORD).tmp $::env(HANDOFF_RECORD)
