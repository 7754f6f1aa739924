# a timing model timed as one instance in a context of its own, with the block's constraints
# stated at its pins and the clocks that the chip makes for it from the integration notes
source [file join [file dirname [info script]] handoff_ports.tcl]
set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set instance u_lcp

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

read_liberty $::env(HANDOFF_MODEL)

# the context's ports are the block's, taken from the netlist's module header
set channel [open $::env(HANDOFF_NETLIST)]
set header ""
while {[gets $channel line] >= 0} {
  append header $line "\n"
  if {[regexp {^\s*(wire|assign|[A-Za-z]\w*_ASAP7\w*|fake\w+)\s} $line]} {
    break
  }
}
close $channel
if {![regexp "module\\s+$top\\s*\\(" $header]} {
  error "no module $top at the head of $::env(HANDOFF_NETLIST)"
}
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $header]
if {![llength $declarations]} {
  error "no port declarations for $top"
}
set names {}
foreach declaration $declarations {
  regexp {(\S+)\s*;} $declaration -> name
  lappend names $name
}
set context $::env(HANDOFF_CONTEXT_NETLIST)
set channel [open $context.tmp w]
puts $channel "module ${top}_context ([join $names {, }]);"
foreach declaration $declarations {
  puts $channel "  [string trim $declaration]"
}
puts $channel "  $top $instance ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
file rename -force $context.tmp $context

read_verilog $context
link_design ${top}_context

# root clocks of the pins file, and the clocks that it names without making them
set pins [read_lines $::env(HANDOFF_PINS_SDC)]
set roots [lsearch -all -inline -glob $pins "create_clock *"]
set rest [lsearch -all -inline -not -glob $pins "create_clock *"]
set made {}
foreach line $roots {
  if {![regexp -- {-name\s+(\S+)} $line -> name]} {
    error "unnamed clock in $::env(HANDOFF_PINS_SDC): $line"
  }
  lappend made $name
}
set named {}
foreach line $rest {
  foreach {-> name} [regexp -all -inline -- {-clock\s+(\S+)} $line] {
    lappend named $name
  }
  foreach {-> list} [regexp -all -inline -- {\[get_clocks\s+(\{[^\}]*\}|[^\]\s]+)\]} $line] {
    lappend named {*}[string trim $list "{}"]
  }
}
set missing {}
foreach name [lsort -unique $named] {
  if {$name ni $made} {
    lappend missing $name
  }
}

# The notes' Tcl blocks are read from the document, so that the text given to the chip is the
# text timed here. The block of a mode opens with a comment whose first word is the mode.
proc notes_block {file mode} {
  set lines [read_lines $file]
  set found {}
  set index 0
  while {$index < [llength $lines]} {
    if {![regexp {^\.\. code-block::\s+tcl\s*$} [lindex $lines $index]]} {
      incr index
      continue
    }
    incr index
    while {$index < [llength $lines] && [regexp {^\s+:[\w-]+:} [lindex $lines $index]]} {
      incr index
    }
    set body {}
    while {$index < [llength $lines]} {
      set line [lindex $lines $index]
      if {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
        break
      }
      lappend body $line
      incr index
    }
    set indent {}
    foreach line $body {
      if {[string trim $line] ne ""} {
        regexp {^\s*} $line lead
        if {$indent eq "" || [string length $lead] < $indent} {
          set indent [string length $lead]
        }
      }
    }
    if {$indent eq ""} {
      continue
    }
    set text [string trim [join [lmap line $body {string range $line $indent end}] "\n"] "\n"]
    if {[regexp {^#\s*(\S+)} $text -> label] && [string trimright $label ","] eq $mode} {
      lappend found $text
    }
  }
  if {[llength $found] != 1} {
    error "$file has [llength $found] Tcl blocks for $mode, not one"
  }
  set text [lindex $found 0]
  if {![info complete $text]} {
    error "the Tcl block for $mode in $file does not parse"
  }
  return $text
}

# Without the notes, a missing clock is made as the model states it: undivided, at the block's
# clock pin that times the first port delayed against it.
proc stand_in {name lines instance} {
  set pattern [format {^set_(?:input|output)_delay -clock %s .*\[get_ports \{([^\s\}]+)} $name]
  foreach line $lines {
    if {[regexp -- $pattern $line -> port]} {
      foreach edge [get_timing_edges -to [get_pins $instance/$port]] {
        set from [get_full_name [get_property $edge from_pin]]
        if {[string match $instance/* $from]} {
          return "create_generated_clock -name $name -source \[get_pins {$from}\] -divide_by 1 \[get_pins {$from}\]"
        }
      }
      error "no clock pin of $instance times $port"
    }
  }
  error "no port is delayed against $name"
}

set chip {}
if {$::env(HANDOFF_NOTES) ne ""} {
  if {[llength $missing]} {
    set chip [notes_block $::env(HANDOFF_NOTES) $mode]
    foreach name $missing {
      if {![regexp -- "-name\\s+$name\\M" $chip]} {
        error "the notes' block for $mode does not make $name"
      }
    }
  }
  set source notes
} else {
  set chip [join [lmap name $missing {stand_in $name $rest $instance}] "\n"]
  set source model
}

set sdc $::env(HANDOFF_CONTEXT_SDC)
set channel [open $sdc.tmp w]
puts $channel [join [concat $roots [list $chip] $rest] "\n"]
close $channel
file rename -force $sdc.tmp $sdc
read_sdc $sdc

set report [open $::env(HANDOFF_REPORT).tmp w]
puts $report [list chip_clocks $source {*}$missing]
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  set kind [expr {[$clock is_generated] ? "generated" : "clock"}]
  puts $report [list $kind [get_name $clock] [format %.1f [sta::time_sta_ui [$clock period]]] $sources]
}
foreach group $::env(HANDOFF_GROUPS) {
  puts $report [list group $group [port_group_slack $group max] [port_group_slack $group min]]
}
close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)
