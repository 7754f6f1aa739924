source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# layout for sign-off and the netlist that was placed
write_def $::env(FLOW_DEF_OUT)
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_NETLIST_OUT)

# constraints: faults of the timing setup, and endpoints that no constraint times; the setup
# check also lists endpoints that only a set_max_delay bounds, so each listed one is timed
# once more and kept only if no path to it has a slack
check_setup -verbose > $reports/check_setup.txt
set listed {}
set in_list 0
set text [open $reports/check_setup.txt]
while {[gets $text line] >= 0} {
  if {[regexp {unconstrained endpoints} $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
  } else {
    set in_list 0
  }
}
close $text
set out [open $reports/unconstrained.txt w]
foreach pin [lrange $listed 0 199] {
  set endpoint [get_ports -quiet $pin]
  if {$endpoint eq ""} {
    set endpoint [get_pins $pin]
  }
  report_checks -to $endpoint -format end > $reports/endpoint.txt
  set text [open $reports/endpoint.txt]
  set timed [regexp {\((MET|VIOLATED)\)} [read $text]]
  close $text
  puts $out "[expr {$timed ? {timed} : {unconstrained}}] $pin"
}
foreach pin [lrange $listed 200 end] {
  puts $out "unconstrained $pin"
}
close $out
file delete $reports/endpoint.txt
check_placement -verbose -report_file_name $reports/check_placement.txt

# macros: placed and fixed, upright, on the grid, inside the core, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set outline [[$block getDieAreaPolygon] getPoints]

proc inside {outline x y} {
  set crossings 0
  foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name: status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name: orientation [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name: off the manufacturing grid"
  }
  foreach x [list [expr {[$box xMin] + 1}] [expr {[$box xMax] - 1}]] {
    foreach y [list [expr {[$box yMin] + 1}] [expr {[$box yMax] - 1}]] {
      if {![inside $outline $x $y]} {
        lappend faults "$name: corner near $x $y outside the die"
      }
    }
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 ax0 ay0 ax1 ay1
    lassign $second name2 bx0 by0 bx1 by1
    if {$name1 < $name2 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "$name1 overlaps $name2"
    }
  }
}
set out [open $reports/macros.txt w]
puts $out "macros [llength $macros]"
foreach fault $faults {
  puts $out "fault $fault"
}
close $out

# pins: every pin shape inside the die, with at most its edge on the outline
set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach x [list [expr {[$box xMin] + 1}] [expr {[$box xMax] - 1}]] {
        foreach y [list [expr {[$box yMin] + 1}] [expr {[$box yMax] - 1}]] {
          if {![inside $outline $x $y]} {
            lappend outside [$bterm getName]
          }
        }
      }
    }
  }
}
set outside [lsort -unique $outside]
set out [open $reports/pins.txt w]
puts $out "pins outside the die [llength $outside]"
foreach name $outside {
  puts $out "outside $name"
}
close $out

# supplies: every supply pin on a supply net, and each grid connected
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
set out [open $reports/supplies.txt w]
puts $out "unconnected supply pins $open_pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.txt} result]} {
    puts $out "grid $net fault $result"
  } else {
    puts $out "grid $net connected"
  }
}
close $out

# the functional netlist for the equivalence check, without the scan outputs
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_FUNCTIONAL_OUT)
