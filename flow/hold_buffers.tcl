# the hold buffers of a final database, grouped by the ports and registers whose paths they
# lengthen, with each group's worst hold slack at the fast corner as built and without them
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) fast
set ::env(SIGNOFF_ROLE) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a bus bit, a generate index or a synthesis suffix makes no group of its own
proc group_name {name} {
  regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_$} $name ""] {[*]}
}

# ports by name, pins by their instance: macros with the pin, registers alone
proc point_group {block object} {
  set name [string map {\\ {}} [get_full_name $object]]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list port [group_name $name]]
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "hold buffers: no instance $inst_name"
  }
  if {[string match fake* [[$inst getMaster] getName]]} {
    return [list macro "[group_name $inst_name]/[group_name [string range $name [expr {$slash + 1}] end]]"]
  }
  return [list register [group_name $inst_name]]
}

proc worst_min_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay min -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "hold buffers: none in $::env(HOLD_DB)"
}

# each buffer goes to the end and the start of the earliest path through it
set count {}
set area {}
set members {}
set area_total 0.0
foreach inst $buffers {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set area_total [expr {$area_total + $cell_area}]
  set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "hold buffers: no timed path through [$inst getName]"
  }
  set groups [list [point_group $block [get_property $path endpoint]]]
  set start [point_group $block [get_property $path startpoint]]
  if {[lindex $start 0] eq "port"} {
    lappend groups [list input [lindex $start 1]]
  }
  foreach group $groups {
    dict incr count $group
    dict set area $group [expr {[dict exists $area $group] ? [dict get $area $group] + $cell_area : $cell_area}]
    dict lappend members $group [get_full_name [get_property $path [expr {[lindex $group 0] eq "input" ? "startpoint" : "endpoint"}]]]
  }
}

proc group_slacks {members} {
  set slacks {}
  dict for {group points} $members {
    set points [lsort -unique $points]
    if {[lindex $group 0] eq "input"} {
      dict set slacks $group [worst_min_slack -from [get_ports $points]]
    } elseif {[lindex $group 0] eq "port"} {
      dict set slacks $group [worst_min_slack -to [get_ports $points]]
    } else {
      dict set slacks $group [worst_min_slack -to [get_pins $points]]
    }
  }
  return $slacks
}

set built [group_slacks $members]
set built_worst [worst_min_slack]

# the same paths without the buffers, on the placement's wire estimate
remove_buffers {*}[lmap inst $buffers { $inst getName }]
estimate_parasitics -placement
set bare [group_slacks $members]
set bare_worst [worst_min_slack]

set report [open $::env(HOLD_OUT) w]
puts $report "kind\tgroup\tbuffers\tarea_um2\tslack_built_ps\tslack_without_ps"
puts $report [format "all\t*\t%d\t%.2f\t%.1f\t%.1f" [llength $buffers] $area_total $built_worst $bare_worst]
foreach group [lsort -index 1 [dict keys $count]] {
  puts $report [format "%s\t%s\t%d\t%.2f\t%.1f\t%.1f" {*}$group [dict get $count $group] [dict get $area $group] \
    [dict get $built $group] [dict get $bare $group]]
}
close $report
