# Macro and port pins must lie on a routing track of their layer, or the router finds no
# access to them. Macros placed exactly on the floorplan's coordinates and ports spread evenly
# along an edge can miss the tracks by a few nanometres: both are moved onto the nearest track
# before the tree is built, and the supply grid is laid again over the moved macros.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The router reaches a macro pin by a via on the track of the layer above that crosses the
# pin. Where that track lies close to the macro's obstruction on the pin layer, the via's
# landing breaks the wide-metal spacing to it, so each macro is also shifted across its pin
# edge until such a track lies within the pin and clear of the obstruction, where it has room.
proc pin_shifts {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  lassign [$inst getLocation] x0 y0

  # pin column and obstruction edge, in the master's own x
  set pin_low ""
  set pin_high ""
  set pin_layer ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_layer [$box getTechLayer]
        set pin_low [expr {$pin_low eq "" ? [$box xMin] : min($pin_low, [$box xMin])}]
        set pin_high [expr {$pin_high eq "" ? [$box xMax] : max($pin_high, [$box xMax])}]
      }
    }
  }
  if {$pin_layer eq ""} {
    return {0}
  }
  set left [expr {$pin_low < $width - $pin_high}]
  set edge ""
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $pin_layer} {
      continue
    }
    set near [expr {$left ? [$box xMin] : [$box xMax]}]
    if {$edge eq "" || ($left ? $near < $edge : $near > $edge)} {
      set edge $near
    }
  }
  if {$edge eq ""} {
    return {0}
  }

  # window of good via places, in the design's x
  set track_layer [[ord::get_db_tech] findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
  set grid [[ord::get_db_block] findTrackGrid $track_layer]
  lassign [$grid getGridPatternX 0] origin count step
  set keep [expr {[$pin_layer getSpacing 100000 100000] + $step / 2}]
  if {$left} {
    set low $pin_low
    set high [expr {min($pin_high, $edge - $keep)}]
  } else {
    set low [expr {max($pin_low, $edge + $keep)}]
    set high $pin_high
  }
  if {$mirrored} {
    lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
  }
  set low [expr {$x0 + $low}]
  set high [expr {$x0 + $high}]

  # the shifts to the nearest tracks on either side, smaller first
  set below [expr {$origin + floor(double($high - $origin) / $step) * $step}]
  set above [expr {$origin + ceil(double($low - $origin) / $step) * $step}]
  if {$below >= $low || $above <= $high} {
    return {0}
  }
  set shifts [list [expr {int($below - $low)}] [expr {int($above - $high)}]]
  return [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} $shifts]
}

# macros, which the placer snaps when it is not told to keep the exact place
set core [$block getCoreArea]
set moved_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $micron}] \
    [expr {double($y) / $micron}]] -orientation [$inst getOrient]
  lassign [$inst getLocation] new_x new_y

  # a macro that abuts or nearly abuts another keeps its place
  set box [$inst getBBox]
  set alone 1
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] - $micron < [$other_box xMax] && [$box xMax] + $micron > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      set alone 0
    }
  }
  foreach shift [pin_shifts $inst] {
    if {$shift == 0 || !$alone} {
      break
    }
    if {[$box xMin] + $shift >= [$core xMin] && [$box xMax] + $shift <= [$core xMax]} {
      set new_x [expr {$new_x + $shift}]
      $inst setPlacementStatus PLACED
      $inst setLocation $new_x $new_y
      break
    }
  }
  $inst setPlacementStatus $status
  if {$new_x != $x || $new_y != $y} {
    incr moved_macros
  }
}

# supply wires of each layer, which a port must not sit on or beside
set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# port shapes of each layer, by port
set shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set shapes [[$box getTechLayer] getName] [$bterm getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# whether a pin of half width half_width across the track at position on the layer, at distance
# along the track, runs into a supply wire that reaches within reach of it, or beside another port,
# at the spacing that the wider of the two needs
proc blocked {supply shapes name layer vertical position along half_width reach} {
  set boxes {}
  if {[dict exists $supply [$layer getName]]} {
    set boxes [dict get $supply [$layer getName]]
  }
  if {[dict exists $shapes [$layer getName]]} {
    dict for {other box} [dict get $shapes [$layer getName]] {
      if {$other ne $name} {
        lappend boxes $box
      }
    }
  }
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
    set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
    set clear [expr {$half_width + [$layer getSpacing $width $length]}]
    if {!$vertical} {
      lassign [list $y_min $x_min $y_max $x_max] x_min y_min x_max y_max
    }
    if {$position + $clear > $x_min && $position - $clear < $x_max &&
        $along + $reach > $y_min && $along - $reach < $y_max} {
      return 1
    }
  }
  return 0
}

# nearest free track of a pattern {origin count step} beyond floor, the place of the port
# before it on the same edge, so that the ports keep their order along the edge
proc free_track {pattern value floor supply shapes name layer vertical along half_width reach} {
  lassign $pattern origin count step
  set index [expr {round(double($value - $origin) / $step)}]
  for {set offset 0} {$offset < 64} {incr offset} {
    foreach candidate [list [expr {$index - $offset}] [expr {$index + $offset}]] {
      if {$candidate < 0 || $candidate >= $count} {
        continue
      }
      set position [expr {$origin + $candidate * $step}]
      if {$position <= $floor} {
        continue
      }
      if {![blocked $supply $shapes $name $layer $vertical $position $along $half_width $reach]} {
        return $position
      }
    }
  }
  error "tracks: no free track near $value beyond $floor on [$layer getName] for $name"
}

# whether a point lies inside the die's outline or on its edge
set outline [[$block getDieAreaPolygon] getPoints]
proc inside {outline x y} {
  set count [llength $outline]
  set crossings 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# whether a box, grown by clear on every side, lies inside the outline; the growth is clipped
# at the nearest edge lines of the L on each side of the box, the notch's as well as the
# outer ones, so that a pin on any edge stands on that edge
set edge_xs [lsort -integer -unique [lmap point $outline {lindex $point 0}]]
set edge_ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
proc clip_range {lines low high} {
  set below [lindex $lines 0]
  set above [lindex $lines end]
  foreach line $lines {
    if {$line <= $low} {
      set below $line
    }
    if {$line >= $high && $line < $above} {
      set above $line
    }
  }
  return [list $below $above]
}
proc box_inside {outline edge_xs edge_ys x y half_x half_y {clear 0}} {
  lassign [clip_range $edge_xs [expr {$x - $half_x}] [expr {$x + $half_x}]] clip_x1 clip_x2
  lassign [clip_range $edge_ys [expr {$y - $half_y}] [expr {$y + $half_y}]] clip_y1 clip_y2
  foreach dx [list [expr {-$half_x - $clear}] [expr {$half_x + $clear}]] {
    foreach dy [list [expr {-$half_y - $clear}] [expr {$half_y + $clear}]] {
      set corner_x [expr {max($clip_x1, min($clip_x2, $x + $dx))}]
      set corner_y [expr {max($clip_y1, min($clip_y2, $y + $dy))}]
      if {![inside $outline $corner_x $corner_y]} {
        return 0
      }
    }
  }
  return 1
}

# Ports go onto their tracks along the edge, and into the die across it: a pin that straddles
# the edge ends outside the die, where the router cannot reach it. Each pin keeps the wide-metal
# spacing and one pitch more from the outline along its edge, which leaves the ends of its wire
# room near the inner corner.
set reach [expr {5 * $micron}]
set moved_ports 0

# ports by edge, in their order along it: an edge is the ports whose pins cross it at one place
set edges {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
    dict lappend edges [list vertical [expr {round(double($y) / $micron)}]] [list $x $bterm]
  } else {
    dict lappend edges [list horizontal [expr {round(double($x) / $micron)}]] [list $y $bterm]
  }
}
set ordered {}
dict for {edge ports} $edges {
  foreach port [lsort -integer -index 0 $ports] {
    lappend ordered [list [lindex $port 1] $edge]
  }
}

# the ports of an edge are placed in turn, so only those already placed stand in the way of the next
set floor -1
set last_edge ""
foreach item $ordered {
  lassign $item bterm edge
  if {$edge ne $last_edge} {
    set floor -1
    set last_edge $edge
    foreach port [dict get $edges $edge] {
      set name [[lindex $port 1] getName]
      dict for {layer_name layer_shapes} $shapes {
        dict unset layer_shapes $name
        dict set shapes $layer_name $layer_shapes
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$layer getDirection] eq "VERTICAL"} {
        set new_x [free_track [$grid getGridPatternX 0] $x $floor $supply $shapes [$bterm getName] $layer 1 $y \
          [expr {[$box getDX] / 2}] $reach]
        set new_y $y
        set floor $new_x
      } else {
        set new_x $x
        set new_y [free_track [$grid getGridPatternY 0] $y $floor $supply $shapes [$bterm getName] $layer 0 $x \
          [expr {[$box getDY] / 2}] $reach]
        set floor $new_y
      }
      set half_x [expr {[$box getDX] / 2}]
      set half_y [expr {[$box getDY] / 2}]
      set clear [expr {[$layer getSpacing 100000 100000] + [$layer getPitch]}]
      if {[$layer getDirection] eq "VERTICAL"} {
        set steps [list [list 0 $half_y] [list 0 -$half_y] [list 0 [expr {$half_y + $clear}]] \
          [list 0 [expr {-$half_y - $clear}]] [list 0 $clear] [list 0 -$clear]]
      } else {
        set steps [list [list $half_x 0] [list -$half_x 0] [list [expr {$half_x + $clear}] 0] \
          [list [expr {-$half_x - $clear}] 0] [list $clear 0] [list -$clear 0]]
      }
      if {![box_inside $outline $edge_xs $edge_ys $new_x $new_y $half_x $half_y $clear]} {
        foreach step $steps {
          lassign $step dx dy
          if {[box_inside $outline $edge_xs $edge_ys [expr {$new_x + $dx}] [expr {$new_y + $dy}] $half_x $half_y $clear]} {
            set new_x [expr {$new_x + $dx}]
            set new_y [expr {$new_y + $dy}]
            break
          }
        }
      }
      dict set shapes [$layer getName] [$bterm getName] [list [expr {$new_x - $half_x}] \
        [expr {$new_y - $half_y}] [expr {$new_x + $half_x}] [expr {$new_y + $half_y}]]
      if {$new_x == $x && $new_y == $y} {
        continue
      }
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [expr {double($new_x) / $micron}] [expr {double($new_y) / $micron}]] \
        -pin_size [list [expr {double([$box getDX]) / $micron}] [expr {double([$box getDY]) / $micron}]]
      incr moved_ports
      break
    }
  }
}
puts "tracks: $moved_macros macros and $moved_ports ports moved onto their tracks"

if {$moved_macros} {
  source $::env(BACKEND_PDN_TCL)
  pdngen -ripup
  pdngen
}
