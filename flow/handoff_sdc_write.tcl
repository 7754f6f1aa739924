# one mode's constraints as a single plain file, from the commands recorded at every corner
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set records $::env(HANDOFF_RECORDS)
set out $::env(HANDOFF_SDC_OUT)
if {[llength $records] != [llength $corners]} {
  error "[llength $records] records for [llength $corners] corners"
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# records
foreach corner $corners file $records {
  set commands($corner) {}
  set clocks($corner) {}
  foreach line [read_lines $file] {
    switch -- [lindex $line 0] {
      command {
        lappend commands($corner) [lrange $line 1 end]
      }
      clock - generated {
        lappend clocks($corner) $line
      }
      ports {
        set ports [lrange $line 1 end]
      }
      arrival {
        lassign $line - clock pin time
        dict set arrivals $clock $pin $corner $time
      }
      default {
        error "$file: unread line: [string range $line 0 80]"
      }
    }
  }
  if {![llength $commands($corner)]} {
    error "$file holds no commands"
  }
}

# The reference pin and a derate's value are the only words that may differ between corners.
proc derate_at {command words} {
  if {$command ne "set_timing_derate"} {
    return -1
  }
  lsearch -regexp -index 1 $words {^[0-9.]+$}
}

proc without_reference {commands} {
  lmap entry $commands {
    lassign $entry command words sites
    set at [lsearch -exact -index 1 $words -reference_pin]
    if {$at >= 0} {
      lset words $at+1 {reference}
    }
    set at [derate_at $command $words]
    if {$at >= 0} {
      lset words $at {text derate}
    }
    list $command $words $sites
  }
}
set first [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
  if {[without_reference $commands($corner)] ne [without_reference $commands($first)]} {
    error "the commands at $corner differ from those at $first"
  }
  if {$clocks($corner) ne $clocks($first)} {
    error "the clocks at $corner differ from those at $first"
  }
}

# The register nearest the mean arrival at every corner at once, as the committed constraints
# choose it within one corner. Ties go to the first name.
proc reference {clock} {
  global arrivals corners
  if {![dict exists $arrivals $clock]} {
    error "$clock reaches no register of the tree"
  }
  set pins [dict get $arrivals $clock]
  foreach corner $corners {
    set sum 0.0
    set count 0
    dict for {pin times} $pins {
      if {[dict exists $times $corner]} {
        set sum [expr {$sum + [dict get $times $corner]}]
        incr count
      }
    }
    set mean($corner) [expr {$sum / $count}]
  }
  set ranked {}
  dict for {pin times} $pins {
    if {[dict size $times] != [llength $corners]} {
      continue
    }
    set off 0.0
    dict for {corner time} $times {
      set off [expr {max($off, abs($time - $mean($corner)))}]
    }
    lappend ranked [list $off $pin]
  }
  if {![llength $ranked]} {
    error "$clock reaches no register at every corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# comment lines right above a line of a file
proc comments_above {file line} {
  global sources
  if {![info exists sources($file)]} {
    set sources($file) [read_lines $file]
  }
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $sources($file) $index]]
    if {![string match "#*" $text]} {
      break
    }
    set found [linsert $found 0 $text]
  }
  return $found
}

# Lines that open the blocks around a line, outermost first, found by the depth of braces at the
# start of each line. Comment lines are not counted.
proc openers {file line} {
  global sources depths
  comments_above $file 1
  if {![info exists depths($file)]} {
    set depth 0
    set depths($file) {}
    foreach text $sources($file) {
      lappend depths($file) $depth
      if {![string match "#*" [string trim $text]]} {
        incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
      }
    }
  }
  set found {}
  set index [expr {$line - 1}]
  set depth [lindex $depths($file) $index]
  while {$depth > 0 && $index > 0} {
    incr index -1
    if {[lindex $depths($file) $index] < $depth} {
      set depth [lindex $depths($file) $index]
      set found [linsert $found 0 [expr {$index + 1}]]
    }
  }
  return $found
}

# Ports of a bus go in as one pattern where every bit of the bus is named.
proc port_names {names} {
  global ports
  set kept {}
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $name
    } else {
      lappend kept $name
    }
  }
  dict for {base bits} $buses {
    set all [lsearch -all -inline -glob $ports [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $base]\\\[*\\\]]
    if {[lsort $all] eq [lsort $bits]} {
      lappend kept "$base\[*\]"
    } else {
      lappend kept {*}$bits
    }
  }
  return [lsort -dictionary $kept]
}

# Names go bare inside one pair of braces, so that brackets and dollar signs stand for themselves.
proc query_text {command names} {
  if {$command eq "get_ports"} {
    set names [port_names $names]
  }
  if {[llength $names] == 1 && [regexp {^[\w.*/]+$} [lindex $names 0]]} {
    return "\[$command [lindex $names 0]\]"
  }
  set lines {}
  set line ""
  foreach name $names {
    set word [expr {[regexp {^[^\s{}\\"]+$} $name] ? $name : [list $name]}]
    if {$line ne "" && [string length "$line $word"] > 96} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return "\[$command \{[join $lines "\n    "]\}\]"
}

proc command_text {command words} {
  set text $command
  foreach word $words {
    switch -- [lindex $word 0] {
      query {
        append text " " [query_text [lindex $word 1] [lindex $word 2]]
      }
      by_corner {
        append text " \[dict get [list [lindex $word 1]] \$::lcp_corner\]"
      }
      default {
        append text " " [list [lindex $word 1]]
      }
    }
  }
  return $text
}

# the file
set lines [list "# mode $mode of the block lcp, with times in ps and loads in fF"]
set shown {}
set referenced {}
set by_corner 0
set index -1
foreach entry $commands($first) {
  incr index
  lassign $entry command words sites

  # a derate that differs between corners is looked up by the corner that the reader names
  set at [derate_at $command $words]
  if {$at >= 0} {
    set values {}
    foreach corner $corners {
      dict set values $corner [lindex $commands($corner) $index 1 $at 1]
    }
    if {[llength [lsort -unique [dict values $values]]] > 1} {
      lset words $at [list by_corner $values]
      set by_corner 1
    }
  }

  set blocks {}
  foreach site $sites {
    lassign $site file line
    foreach at [concat [openers $file $line] $line] {
      lappend blocks [list $file $at] [comments_above $file $at]
    }
  }
  set fresh {}
  foreach {key block} $blocks {
    if {$key in $shown || ![llength $block]} {
      continue
    }
    lappend shown $key
    lappend fresh {*}$block
  }
  if {[llength $fresh]} {
    lappend lines "" {*}$fresh
  }

  set at [lsearch -exact -index 1 $words -reference_pin]
  if {$at >= 0} {
    set clock [lindex $words [lsearch -exact -index 1 $words -clock]+1 1]
    if {![dict exists $referenced $clock]} {
      dict set referenced $clock [reference $clock]
      lappend lines "# Delays on $clock count from [dict get $referenced $clock]," \
        "# the register nearest its mean arrival at the [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] corners."
    }
    lset words $at+1 [list query get_pins [list [dict get $referenced $clock]]]
  }
  lappend lines [command_text $command $words]
}

lappend lines "" "# the block's clock tree is built" "set_propagated_clock \[all_clocks\]"

if {$by_corner} {
  set lines [linsert $lines 1 "" \
    "# Some derates differ by corner: set ::lcp_corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end]" \
    "# before this file is read." \
    "if {!\[info exists ::lcp_corner\]} {" \
    "  error \"::lcp_corner is not set\"" \
    "}"]
}

set channel [open $out.tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $out.tmp $out
