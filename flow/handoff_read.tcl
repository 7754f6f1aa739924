# one mode's written constraints read alone on the routed block at one corner, the block's own
# timing at its port groups, the timing model where one is asked for, and the same constraints
# stated at the block's pins for timing that model
source [file join [file dirname [info script]] handoff_ports.tcl]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# every pattern of the file must find an object
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command real_$command
  proc $command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    foreach pattern $patterns {
      if {![llength [real_COMMAND -quiet {*}$options $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    real_COMMAND {*}$args
  }]
}

# the port commands, kept with their objects for the statement at the pins
set kept {}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_input_delay set_output_delay
    set_load set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_timing_derate} {
  rename $command real_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::kept [list COMMAND $args]
    real_COMMAND {*}$args
  }]
}

set ::lcp_corner $::env(HANDOFF_CORNER)
set read_error ""
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  set read_error $message
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells create_clock create_generated_clock
    set_clock_uncertainty set_input_delay set_output_delay set_load set_case_analysis set_false_path set_max_delay
    set_min_delay set_multicycle_path set_timing_derate} {
  rename $command {}
  rename real_$command $command
}

set report [open $::env(HANDOFF_REPORT).tmp w]
puts $report [list read_error $read_error]
puts $report [list unmatched [llength $unmatched] {*}$unmatched]

foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  set kind [expr {[$clock is_generated] ? "generated" : "clock"}]
  puts $report [list $kind [get_name $clock] [format %.1f [sta::time_sta_ui [$clock period]]] $sources]
}

# An endpoint that the check lists but that a bound still reaches on one side, such as a
# synchronizer input under set_max_delay with its hold check cut, is kept apart.
set text [with_output_to_variable check {check_setup -verbose -unconstrained_endpoints}]
set listed 0
set endpoints {}
set in_list 0
foreach line [split $check "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> number]} {
    incr listed $number
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } else {
    set in_list 0
  }
}
if {[llength $endpoints] != $listed} {
  error "check_setup lists $listed unconstrained endpoints, of which [llength $endpoints] were read"
}
set open {}
set bounded {}
foreach name $endpoints {
  set pins [get_pins -quiet [list $name]]
  if {![llength $pins]} {
    set pins [get_ports -quiet [list $name]]
  }
  if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay min_max -group_path_count 1]]} {
    lappend bounded $name
  } else {
    lappend open $name
  }
}
puts $report [list unconstrained [llength $open] {*}$open]
puts $report [list one_side_bounded [llength $bounded] {*}$bounded]
puts $check

foreach {side name} {max setup min hold} {
  puts $report [list ${name}_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]]
}

# The comparison with the model is made without pessimism removal. An output's path shares its
# clock path with the reference register inside the block, but at the chip the capturing register
# stands outside, where the model cannot see a common path. The figures as sign-off times them are
# kept too.
foreach group $::env(HANDOFF_GROUPS) {
  puts $report [list group_crpr $group [port_group_slack $group max] [port_group_slack $group min]]
}
set ::sta_crpr_enabled 0
foreach group $::env(HANDOFF_GROUPS) {
  puts $report [list group $group [port_group_slack $group max] [port_group_slack $group min]]
}
set ::sta_crpr_enabled 1

# the timing model, from this session's one corner
if {[info exists ::env(HANDOFF_LIB_OUT)] && $::env(HANDOFF_LIB_OUT) ne ""} {
  set out $::env(HANDOFF_LIB_OUT)
  write_timing_model -library_name [file rootname [file tail $out]] -cell_name $::env(HANDOFF_TOP) $out.raw
  set channel [open $out.raw]
  set body [read $channel]
  close $channel
  set channel [open $out.tmp w]
  foreach line [split $::env(HANDOFF_LIB_NOTE) "\n"] {
    puts $channel "/* $line */"
  }
  puts -nonewline $channel $body
  close $channel
  file delete $out.raw
  file rename -force $out.tmp $out
}

# Clock arrival at a reference pin, early or late, from the clock's own edge at its source.
proc arrival {clock pin side} {
  set text [with_output_to_variable report {report_arrival -digits 6 $pin}]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

# The same constraints at the block's pins. Clocks that the block makes are named after the pll
# or scan clock at their root. A clock that divides its root is left out, because the model
# cannot carry it, and the context makes it as the chip does (Gibbsite-LCP integration notes,
# section Views). An input delay adds the reference register's late arrival for setup and its
# early one for hold, and an output delay takes off the early one for setup and the late one
# for hold.
set lines {}
set names {}
proc root {clock} {
  global names
  return [dict get $names $clock]
}
proc is_objects {word} {
  expr {![catch {lindex $word 0} first] && $first ne "" && [sta::is_object $first]}
}
proc port_words {words} {
  lmap word $words {
    if {[is_objects $word]} {
      format {[get_ports {%s}]} [join [lmap port $word {get_full_name $port}]]
    } else {
      list $word
    }
  }
}
foreach entry $kept {
  lassign $entry command words
  switch -- $command {
    create_clock {
      set name [lindex $words [lsearch -exact $words -name]+1]
      dict set names $name [list $name identical $name]
      lappend lines "$command [join [port_words $words]]"
    }
    create_generated_clock {
      set name [lindex $words [lsearch -exact $words -name]+1]
      set master [lindex $words [lsearch -exact $words -master_clock]+1]
      lassign [root $master] base how
      set edges [lindex $words [lsearch -exact $words -edges]+1]
      set divide [lindex $words [lsearch -exact $words -divide_by]+1]
      if {$how ne "identical"} {
        error "$name is made from $master, which is itself made from $base"
      }
      if {([lsearch -exact $words -divide_by] >= 0 && $divide == 1) || $edges eq {1 2 3}} {
        dict set names $name [list $base identical $base]
      } elseif {[lsearch -exact $words -edges] >= 0} {
        dict set names $name [list $name made $base]
      } else {
        error "$name: only -divide_by 1 or -edges are stated at the pins"
      }
    }
    set_clock_uncertainty {
      set clocks [lindex $words end]
      set mapped [lsort -unique [lmap clock $clocks {lindex [root [get_name $clock]] 0}]]
      lappend lines "$command [join [lrange $words 0 end-1]] \[get_clocks [list $mapped]\]"
    }
    set_input_delay - set_output_delay {
      set clock [lindex $words [lsearch -exact $words -clock]+1]
      set at [lsearch -exact $words -reference_pin]
      set side [expr {"-max" in $words ? "max" : "min"}]
      set delay [lindex $words [lsearch -exact $words -$side]+1]
      if {$at >= 0} {
        set pin [lindex $words $at+1]
        if {$command eq "set_input_delay"} {
          set delay [expr {$delay + [arrival $clock $pin [expr {$side eq "max" ? "late" : "early"}]]}]
        } else {
          set delay [expr {$delay - [arrival $clock $pin [expr {$side eq "max" ? "early" : "late"}]]}]
        }
      }
      set ports [lindex [port_words [lrange $words end end]] 0]
      lappend lines [format "%s -clock %s -%s %.3f %s" $command [lindex [root $clock] 0] $side $delay $ports]
    }
    set_timing_derate {
      if {![is_objects [lindex $words end]]} {
        lappend lines "$command [join $words]"
      }
    }
    set_load - set_case_analysis - set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set pins 0
      foreach word $words {
        if {[is_objects $word] && [sta::object_type [lindex $word 0]] ne "Port"} {
          set pins 1
        }
      }
      if {!$pins} {
        lappend lines "$command [join [port_words $words]]"
      }
    }
  }
}
lappend lines "set_propagated_clock \[all_clocks\]"
set channel [open $::env(HANDOFF_PINS_SDC).tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $::env(HANDOFF_PINS_SDC).tmp $::env(HANDOFF_PINS_SDC)

close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)
