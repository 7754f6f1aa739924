# a timing model timed as one instance in a context of its own, with the block's constraints
# stated at its pins
source [file join [file dirname [info script]] handoff_ports.tcl]
set top $::env(HANDOFF_TOP)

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
puts $channel "  $top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
file rename -force $context.tmp $context

read_verilog $context
link_design ${top}_context
read_sdc $::env(HANDOFF_PINS_SDC)

set report [open $::env(HANDOFF_REPORT).tmp w]
foreach group $::env(HANDOFF_GROUPS) {
  puts $report [list group $group [port_group_slack $group max] [port_group_slack $group min]]
}
close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)
