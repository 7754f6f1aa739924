# signal layers, and the clock nets above the leaves on the trunk layers
set_routing_layers -signal $::env(BACKEND_SIGNAL_LAYERS) \
  -clock $::env(BACKEND_TRUNK_LAYERS)

# Trunk rule of double spacing. The router keeps double-width wires on these layers at the
# least width and drops their spacing too, because the layers' width tables and the cuts under
# them have no wider entry, so the rule asks for spacing alone.
create_ndr -name clock_trunk -spacing *2

# A trunk net drives clock cells only. Leaf nets reach register and macro clock pins and keep
# the default rule, because wide wires there would crowd the pin access of the rows.
set block [ord::get_db_block]
set trunks 0
foreach net [$block getNets] {
  set driver ""
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} {
      set leaf 1
    }
  }
  if {$driver eq "" || $leaf} {
    continue
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "NULL" || ![sta::is_clock $pin]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "grt: $trunks clock trunk nets on the double rule"

# Keep-out strips inside the notch's edges, on the layers that run along each edge. A wire that
# runs along the notch must keep the wide-metal spacing from it, which the router's last step
# can break at a wire end. Ports on these edges are on the other layers and stay reachable.
proc inside_die {outline x y} {
  set count [llength $outline]
  set crossings 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

set outline [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
lassign [split $::env(BACKEND_SIGNAL_LAYERS) -] lowest highest
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]
set strips 0
set count [llength $outline]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $outline $index] x1 y1
  lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
  set vertical [expr {$x1 == $x2}]
  if {$vertical && ($x1 == [$die xMin] || $x1 == [$die xMax])} {
    continue
  }
  if {!$vertical && ($y1 == [$die yMin] || $y1 == [$die yMax])} {
    continue
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest ||
        [$layer getRoutingLevel] > $highest} {
      continue
    }
    if {([$layer getDirection] eq "VERTICAL") != $vertical} {
      continue
    }
    set depth [expr {[$layer getSpacing 100000 100000] + [$layer getWidth]}]
    if {$vertical} {
      set middle [expr {(min($y1, $y2) + max($y1, $y2)) / 2}]
      set inside_west [inside_die $outline [expr {$x1 - 1}] $middle]
      set strip_x1 [expr {$inside_west ? $x1 - $depth : $x1}]
      set strip_x2 [expr {$inside_west ? $x1 : $x1 + $depth}]
      odb::dbObstruction_create $block $layer $strip_x1 [expr {min($y1, $y2)}] $strip_x2 [expr {max($y1, $y2)}]
    } else {
      set middle [expr {(min($x1, $x2) + max($x1, $x2)) / 2}]
      set inside_south [inside_die $outline $middle [expr {$y1 - 1}]]
      set strip_y1 [expr {$inside_south ? $y1 - $depth : $y1}]
      set strip_y2 [expr {$inside_south ? $y1 : $y1 + $depth}]
      odb::dbObstruction_create $block $layer [expr {min($x1, $x2)}] $strip_y1 [expr {max($x1, $x2)}] $strip_y2
    }
    incr strips
  }
}
puts "grt: $strips keep-out strips along the notch"
