source [file join [file dirname [info script]] eco_netlist.tcl]

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_RELEASED_NETLIST)
link_design $::env(ECO_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

# the new cones on the released netlist, wired as the layout's splice wires them
set registers [eco_registers $block]
set nets {}
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block ${eco_prefix}$name]
}
foreach entry $eco_boundary {
  lassign $entry name kind object pin
  dict set nets $name [eco_boundary_net $block $registers $kind $object $pin]
}
set added {}
foreach entry $eco_cells {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}$name]
  dict set added [$inst getName] $inst
}
foreach entry $eco_pins {
  lassign $entry name pin net
  [[dict get $added ${eco_prefix}$name] findITerm $pin] connect [dict get $nets $net]
}

# A register named in ECO_REFERENCE_LEAVE keeps its released cone, and the new cells that fed
# it alone go. Such a netlist is wrong on purpose and serves the proof's negative case.
set leave [expr {[info exists ::env(ECO_REFERENCE_LEAVE)] ? $::env(ECO_REFERENCE_LEAVE) : ""}]
set released_nets {}
set unused_nets {}
set left 0
foreach entry $eco_registers {
  lassign $entry name net
  if {$name eq $leave} {
    lappend unused_nets [dict get $nets $net]
    incr left
    continue
  }
  set iterm [[dict get $registers $name] findITerm D]
  lappend released_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}
if {$leave ne "" && !$left} {
  error "reference: no changed register $leave"
}
set removed [eco_sweep $block $released_nets]
set unused [eco_sweep $block $unused_nets]
puts "reference: [expr {[dict size $added] - [llength $unused]}] cells added,\
  [llength $removed] removed, $left registers left on the released cone"

write_verilog $::env(ECO_REFERENCE_OUT)
