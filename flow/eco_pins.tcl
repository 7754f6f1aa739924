# Release 1.2: the ports that stand inside the notch's edges are moved out onto them, on their
# own layers, and each one's wire is carried on to the moved pin. Nothing else changes.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# outline edges, and the die box whose edges are the outer ones
set outline [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set edges {}
set count [llength $outline]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $outline $index] x1 y1
  lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
  lappend edges [list $x1 $y1 $x2 $y2]
}
proc outer {die x1 y1 x2 y2} {
  expr {($x1 == $x2 && ($x1 == [$die xMin] || $x1 == [$die xMax])) ||
        ($y1 == $y2 && ($y1 == [$die yMin] || $y1 == [$die yMax]))}
}

# the nearest edge that a pin's box faces across its layer's direction, as {gap dx dy edge}
proc facing {edges x_min y_min x_max y_max vertical} {
  set best ""
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    if {$vertical && $y1 == $y2 && min($x1, $x2) <= $x_min && $x_max <= max($x1, $x2)} {
      if {$y1 >= $y_max} {
        set found [list [expr {$y1 - $y_max}] 0 [expr {$y1 - $y_max}] $edge]
      } else {
        set found [list [expr {$y_min - $y1}] 0 [expr {$y1 - $y_min}] $edge]
      }
    } elseif {!$vertical && $x1 == $x2 && min($y1, $y2) <= $y_min && $y_max <= max($y1, $y2)} {
      if {$x1 >= $x_max} {
        set found [list [expr {$x1 - $x_max}] [expr {$x1 - $x_max}] 0 $edge]
      } else {
        set found [list [expr {$x_min - $x1}] [expr {$x1 - $x_min}] 0 $edge]
      }
    } else {
      continue
    }
    if {[lindex $found 0] >= 0 && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
      set best $found
    }
  }
  return $best
}

# pins off their edges
set moves {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pins: [$bterm getName] has other than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set found [facing $edges [$box xMin] [$box yMin] [$box xMax] [$box yMax] $vertical]
  if {$found eq ""} {
    error "pins: [$bterm getName] faces no edge"
  }
  lassign $found gap dx dy edge
  if {$gap == 0} {
    continue
  }
  if {[outer $die {*}$edge]} {
    error "pins: [$bterm getName] stands [expr {double($gap) / $micron}] um inside an outer edge"
  }
  if {$gap > $micron} {
    error "pins: [$bterm getName] stands [expr {double($gap) / $micron}] um inside the notch's edge"
  }
  lappend moves [list $bterm $box $layer $vertical $dx $dy]
}

# The joining wire runs on the pin's track from the old shape's inner end to the edge, so that
# it covers both shapes and whatever point of the old one the router ended on.
set report [open $::env(ECO_REPORT) w]
puts $report "port layer gap_um"
set nets {}
foreach move $moves {
  lassign $move bterm box layer vertical dx dy
  set name [$bterm getName]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  set new [list [expr {$x_min + $dx}] [expr {$y_min + $dy}] [expr {$x_max + $dx}] [expr {$y_max + $dy}]]
  set width [expr {$vertical ? $x_max - $x_min : $y_max - $y_min}]
  if {$width != [$layer getWidth]} {
    error "pins: $name is [expr {double($width) / $micron}] um wide, not its layer's wire width"
  }

  place_pin -pin_name $name -layer [$layer getName] \
    -location [list [expr {($x_min + $x_max + 2 * $dx) / 2.0 / $micron}] [expr {($y_min + $y_max + 2 * $dy) / 2.0 / $micron}]] \
    -pin_size [list [expr {double($x_max - $x_min) / $micron}] [expr {double($y_max - $y_min) / $micron}]]
  set moved [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set placed [list [$moved xMin] [$moved yMin] [$moved xMax] [$moved yMax]]
  if {$placed ne $new || [$moved getTechLayer] ne $layer} {
    error "pins: $name went to $placed on [[$moved getTechLayer] getName], not $new on [$layer getName]"
  }

  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    error "pins: net [$net getName] of $name has no wire"
  }
  set half [expr {$width / 2}]
  if {$vertical} {
    set x [expr {($x_min + $x_max) / 2}]
    set from [list $x [expr {min($y_min, [lindex $new 1]) + $half}]]
    set to [list $x [expr {max($y_max, [lindex $new 3]) - $half}]]
  } else {
    set y [expr {($y_min + $y_max) / 2}]
    set from [list [expr {min($x_min, [lindex $new 0]) + $half}] $y]
    set to [list [expr {max($x_max, [lindex $new 2]) - $half}] $y]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint {*}$from
  $encoder addPoint {*}$to
  $encoder end
  odb::delete_dbWireEncoder $encoder

  lappend nets [$net getName]
  puts $report [format "%s %s %.3f" $name [$layer getName] [expr {double(abs($dx) + abs($dy)) / $micron}]]
}
close $report
puts "pins: [llength $moves] ports moved onto the notch's edges, [llength [lsort -unique $nets]] nets joined"

write_db $::env(ECO_OUT_DB)
