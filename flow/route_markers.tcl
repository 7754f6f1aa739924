# Router markers, with those that the router puts between a port and the notch kept apart.
# The router takes the notch as an obstruction, so a port pin that ends on the notch's edge
# gets a short and an end-of-line marker on that edge against it, no wider than a database
# unit to either side. Nothing is
# drawn in the notch, which the chip fills with the scheduler, as it abuts the outer edges
# with the PHY and the host, so those markers are counted but do not hold a stage.
proc notch_lines {block} {
  set die [$block getDieArea]
  set lines {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      lappend lines [list x $x $y [$die yMax]] [list y $y $x [$die xMax]]
    }
  }
  return $lines
}

proc on_notch {lines micron x1 y1 x2 y2} {
  foreach line $lines {
    lassign $line axis position low high
    if {$axis eq "x" && abs($x1 * $micron - $position) <= 1 && abs($x2 * $micron - $position) <= 1 &&
        $y1 * $micron >= $low && $y2 * $micron <= $high} {
      return 1
    }
    if {$axis eq "y" && abs($y1 * $micron - $position) <= 1 && abs($y2 * $micron - $position) <= 1 &&
        $x1 * $micron >= $low && $x2 * $micron <= $high} {
      return 1
    }
  }
  return 0
}

# {other N notch M}: markers that count, and those between a port and the notch
proc route_markers {report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set lines [notch_lines $block]
  set other 0
  set notch 0
  set sources ""
  set text [open $report]
  while {[gets $text line] >= 0} {
    set line [string trim $line]
    if {[string match "srcs:*" $line]} {
      set sources $line
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      set port ""
      regexp {^srcs: net:(\S+) obstruction:$} $sources -> port
      if {$port ne "" && [$block findBTerm $port] ne "NULL" && [on_notch $lines $micron $x1 $y1 $x2 $y2]} {
        incr notch
      } else {
        incr other
      }
      set sources ""
    }
  }
  close $text
  return [dict create other $other notch $notch]
}
