# registers of the block by the base name that synthesis gave them
proc eco_register_name {name} {
  string map {\\[ [ \\] ]} [regsub {\$_[A-Z0-9_]+_$} $name ""]
}

proc eco_sequential {master} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

proc eco_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[eco_sequential [$inst getMaster]]} {
      dict set registers [eco_register_name [$inst getName]] $inst
    }
  }
  return $registers
}

# the released net behind an input of a new cone
proc eco_boundary_net {block registers kind object pin} {
  switch $kind {
    register {
      if {![dict exists $registers $object]} {
        error "eco: no register $object in the released block"
      }
      set iterm [[dict get $registers $object] findITerm $pin]
    }
    macro {
      set inst [$block findInst $object]
      if {$inst eq "NULL"} {
        error "eco: no macro $object in the released block"
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL"} {
        error "eco: no port $object"
      }
      return [$bterm getNet]
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $object/$pin has no net in the released block"
  }
  return [$iterm getNet]
}

proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Cells left driving nothing are removed, back from the given nets, with the nets they leave
# empty. Registers, macros and tree cells stay.
proc eco_sweep {block nets} {
  set removed {}
  set pending [lmap net $nets { $net getName }]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [eco_loads $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [eco_sequential $master]} {
      continue
    }
    set used 0
    set outputs {}
    set inputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$pin_net getName]
        incr used [eco_loads $pin_net]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$used} {
      continue
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    lappend pending {*}$outputs {*}$inputs
  }
  return $removed
}

# a first place for each new cell at the middle of the placed cells it connects to
proc eco_place_near {block insts} {
  set unplaced $insts
  for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED"} {
            lassign [$neighbour getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
      } else {
        lappend waiting $inst
      }
    }
    set unplaced $waiting
  }
  if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells connect to nothing placed"
  }
}

# every placed cell that may not move is locked until the legalizer is done
proc eco_lock_released {block added} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_new_insts {block released} {
  set old {}
  foreach name $released {
    dict set old $name 1
  }
  set insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $old [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Repair may size and buffer only what the change brought: cells that are not new and nets
# that no new cell drives are marked do-not-touch until it ends.
proc eco_protect {block added} {
  set protected {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend protected $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set new 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
        set new 1
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  return $protected
}

proc eco_unprotect {protected} {
  foreach object $protected {
    $object setDoNotTouch 0
  }
}

# route the nets whose pins changed since the snapshot, repeated while markers remain
proc eco_route {block snapshot} {
  set touched [eco_touched_nets $block $snapshot]
  foreach net $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $touched] routed nets to route again"
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args
  for {set call 1} {$call <= 3 && [eco_markers $drc_report]} {incr call} {
    detailed_route {*}$route_args
  }
  for {set call 1} {$call <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr call} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
