source $::env(FLOW_ROOT)/flow/route_markers.tcl
# parasitics of the routed wires, kept under one name for every scene
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -name routed $spef
}

# Scenes are written MODE:CORNER. The ideal ones read a copy of the mode's constraints without
# set_driving_cell, because the PHY that drives the inputs abuts the block and may be stronger.
proc eco_scene_list {} {
  set scenes {}
  foreach {variable suffix folder} [list BACKEND_ECO_SCENES "" $::env(BACKEND_CONSTRAINTS) \
                                         BACKEND_IDEAL_SCENES _ideal $::env(BACKEND_IDEAL_CONSTRAINTS)] {
    foreach entry $::env($variable) {
      lassign [split $entry :] mode corner
      lappend scenes [list ${mode}$suffix $corner $folder/$mode.sdc]
    }
  }
  return $scenes
}

# One mode per constraint file, its scenes made before the file is read, so that the port
# budgets find the tree's arrivals. The budgets also see the scenes of modes read earlier,
# which share the tree below the test mux.
proc eco_scenes {corner_libs} {
  set modes {}
  foreach scene [eco_scene_list] {
    lassign $scene mode corner sdc
    dict lappend modes $mode $corner
    dict set files $mode $sdc
  }
  dict for {mode corners} $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${corner}_$mode -mode $mode -liberty [dict get $corner_libs $corner] -spef routed
    }
    set ::clock_tree_built 1
    source [dict get $files $mode]
    set_propagated_clock [all_clocks]
  }
}

proc eco_scene_names {} {
  lmap scene [eco_scene_list] { lassign $scene mode corner; string cat ${corner}_$mode }
}

proc eco_worst {scene side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -scenes $scene {*}$args]
  if {![llength $paths]} {
    error "eco: no $side path in scene $scene $args"
  }
  sta::format_time [[lindex $paths 0] slack] 1
}

# worst slacks of each scene, hold from the inputs alone, and the limit violations
proc eco_figures {} {
  set figures {}
  foreach scene [eco_scene_names] {
    dict set figures ${scene}_setup_ps [eco_worst $scene max]
    dict set figures ${scene}_hold_ps [eco_worst $scene min]
    dict set figures ${scene}_input_hold_ps [eco_worst $scene min -from [all_inputs]]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  dict set figures instances [llength [[ord::get_db_block] getInsts]]
  return $figures
}

# master, place and status of every instance, and the pins of every signal net
proc eco_snapshot {block} {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  dict create insts $insts nets $nets
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}

proc eco_inst_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# Placed cells that kept their master and place are locked, so that the legalizer moves only
# the new and resized ones. The caller sets them back to PLACED.
proc eco_lock_unchanged {block snapshot} {
  set insts [dict get $snapshot insts]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts $name]} {
      continue
    }
    if {[eco_inst_state $inst] eq [dict get $insts $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# routed nets that are new, have other pins, or reach a cell that was resized or moved
proc eco_touched_nets {block snapshot} {
  set insts [dict get $snapshot insts]
  set nets [dict get $snapshot nets]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [eco_inst_state $inst] ne [dict get $insts $name]} {
      dict set changed $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set moved [expr {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$moved} {
        break
      }
      set moved [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$moved} {
      lappend touched $net
    }
  }
  return $touched
}

proc eco_markers {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set markers [route_markers $report]
  puts "eco: [dict get $markers other] router markers, and [dict get $markers notch] between a port and the notch"
  return [dict get $markers other]
}
