# one mode's constraints as a single file, with the port budgets tied to the routed tree
set mode_sdc $::env(HANDOFF_MODE_SDC)
set helper $::env(HANDOFF_SDC_HELPER)
set out $::env(HANDOFF_SDC_OUT)

# Each file that the mode sources from its own folder is put in place of the source line.
# The ports' driving cells are left out, because the chip's own drivers stand there.
proc inline {file} {
  set folder [file dirname $file]
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set kept {}
  set continued 0
  foreach line $lines {
    if {$continued} {
      set continued [string match {*\\} $line]
      continue
    }
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set continued [string match {*\\} $line]
      continue
    }
    if {[regexp {^\s*set constraints \[file dirname \[info script\]\]\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\$constraints/(\S+)\s*$} $line -> name]} {
      lappend kept {*}[inline [file join $folder $name]] ""
      continue
    }
    if {[string match {*$constraints*} $line]} {
      error "$file: the folder variable is used outside a source line: $line"
    }
    lappend kept $line
  }
  return $kept
}

set lines [inline $mode_sdc]
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set helper_lines {}
foreach index [lsearch -all -regexp $lines {^\s*(source|read_sdc)\s}] {
  if {[string trim [lindex $lines $index]] ne "source $helper"} {
    error "$mode_sdc: a line reads another file: [lindex $lines $index]"
  }
  lappend helper_lines $index
}
if {[llength $helper_lines] != 1} {
  error "$mode_sdc: expected one source line for $helper, found [llength $helper_lines]"
}

# corners
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The joined file is read once as it is, helper included, so that the reference register
# is found with the same drivers and loads as the written file will have.
set measured $out.measured
set channel [open $measured w]
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $measured
set_propagated_clock [all_clocks]

# clocks as the mode's own constraints make them
set report [open $::env(HANDOFF_CLOCKS_OUT).tmp w]
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  set kind [expr {[$clock is_generated] ? "generated" : "clock"}]
  puts $report [format "%s %s period_ps %.1f sources %s" $kind [get_name $clock] \
    [sta::time_sta_ui [$clock period]] [join $sources " "]]
}
close $report
file rename -force $::env(HANDOFF_CLOCKS_OUT).tmp $::env(HANDOFF_CLOCKS_OUT)

# register nearest the mean arrival of each clock, at every corner at once
set references {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    continue
  }
  set name [get_full_name [lindex $words $at+1]]
  if {[llength [get_pins -quiet [list $name]]] != 1} {
    error "$clock: the reference pin $name is not found again by its name"
  }
  dict set references $clock $name
  puts "reference $clock $name"
}
if {![dict size $references]} {
  error "no clock reaches a register of the tree"
}

# the helper's line gives way to the measured references
set procedure [list \
  "# Port budgets count from the register nearest the mean clock arrival of the routed block," \
  "# measured at the [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] corners on its final parasitics." \
  "proc at_mean_arrival \{clock\} \{" \
  "    set references \{" \
]
dict for {clock name} $references {
  lappend procedure "        $clock [list $name]"
}
lappend procedure \
  "    \}" \
  "    if \{!\[dict exists \$references \$clock\]\} \{" \
  "        return \[list -clock \$clock\]" \
  "    \}" \
  "    return \[list -clock \$clock -reference_pin \[get_pins \[list \[dict get \$references \$clock\]\]\]\]" \
  "\}"
set lines [lreplace $lines [lindex $helper_lines 0] [lindex $helper_lines 0] {*}$procedure]

set channel [open $out.tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $out.tmp $out
file delete $measured
