# macros and ports onto their routing tracks
source $::env(FLOW_ROOT)/flow/snap_tracks.tcl

# clock wires are estimated at M5's resistance, below the platform's average over all layers
set_wire_rc -clock -layer M5

# the trunk layers, so that the tree is priced on the layers it will be routed on
set_routing_layers -signal $::env(BACKEND_SIGNAL_LAYERS) \
  -clock $::env(BACKEND_TRUNK_LAYERS)

# The tree builder would give the macros a tree of their own, apart from the registers'. Their
# clock pins leave the net while the tree is built and join the register tree after it.
set block [ord::get_db_block]
set ::backend_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::backend_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::backend_macro_clock_pins] macro clock pins taken off the clock net"
if {![llength $::backend_macro_clock_pins]} {
  error "cts: no macro clock pin found on a clock net"
}
