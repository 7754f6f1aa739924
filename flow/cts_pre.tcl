# macros and ports onto their routing tracks
source $::env(FLOW_ROOT)/flow/snap_tracks.tcl

# clock wires are estimated at M5's resistance, below the platform's average over all layers
set_wire_rc -clock -layer M5

# the trunk layers, so that the tree is priced on the layers it will be routed on
set_routing_layers -signal $::env(BACKEND_SIGNAL_LAYERS) \
  -clock $::env(BACKEND_TRUNK_LAYERS)

# Every macro clock pin has a clock gate of its own, which the tree builder balances as a sink of
# the register tree, so the macro switches one gate delay after the registers. The gate is sized
# up to drive the pin and moved to it, and the legalizer later takes it to the nearest free site.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(BACKEND_MACRO_GATE)]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$pin_name is not driven by a clock gate"
    }
    lassign [$iterm getAvgXY] found x y
    $gate swapMaster $gate_master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
  }
}
puts "cts: $gates macro clock gates at their pins"
if {!$gates} {
  error "cts: no macro clock pin found on a clock net"
}
