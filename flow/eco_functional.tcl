source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/flow/eco_timing.tcl
source $::env(FLOW_ROOT)/flow/eco_netlist.tcl

set corner_libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach lib [concat {*}[dict values $corner_libs]] {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

# figures of the released layout
define_process_corner -ext_model_index 0 X
eco_extract $::env(RESULTS_DIR)/eco_before.spef
eco_scenes $corner_libs
set before [eco_figures]
set placed [eco_snapshot $block]
set released [lmap inst [$block getInsts] { $inst getName }]
global_route -start_incremental

# the new cones, their inputs taken from the released nets of the same registers and ports
set registers [eco_registers $block]
set nets {}
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block ${eco_prefix}$name]
}
foreach entry $eco_boundary {
  lassign $entry name kind object pin
  dict set nets $name [eco_boundary_net $block $registers $kind $object $pin]
}
set added {}
foreach entry $eco_cells {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}$name]
  dict set added [$inst getName] $inst
}
foreach entry $eco_pins {
  lassign $entry name pin net
  set iterm [[dict get $added ${eco_prefix}$name] findITerm $pin]
  $iterm connect [dict get $nets $net]
}

# the changed registers move to the new cones, and what fed them alone goes
set released_nets {}
foreach entry $eco_registers {
  lassign $entry name net
  set iterm [[dict get $registers $name] findITerm D]
  lappend released_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}
set removed [eco_sweep $block $released_nets]
puts "eco: [dict size $added] cells added, [llength $removed] removed"

# New cells take the sites of the removed ones and of the fill, which goes and comes back at
# the end. Every released cell is locked, so that none of them moves.
remove_fillers
eco_place_near $block [dict values $added]
set locked [eco_lock_released $block $added]
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
check_placement -verbose
eco_unlock $locked

# route the new and changed nets, then repair the new logic alone on the extracted wires
eco_route $block $placed
eco_extract $::env(RESULTS_DIR)/eco_routed.spef
set routed [eco_snapshot $block]
set before_repair [lmap inst [$block getInsts] { $inst getName }]
global_route -start_incremental
set protected [eco_protect $block $added]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again \
  -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again -verbose
eco_unprotect $protected
set repaired [eco_new_insts $block $before_repair]
set resized [eco_touched_nets $block $routed]
puts "eco: [llength $repaired] cells added by repair, [llength $resized] routed nets changed"
if {[llength $repaired] || [llength $resized]} {
  set movable $added
  foreach inst $repaired {
    dict set movable [$inst getName] $inst
  }
  set locked [eco_lock_released $block $movable]
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  check_placement -verbose
  eco_unlock $locked
  eco_route $block $routed
} else {
  global_route -end_incremental
}

# fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set markers [eco_markers $::env(REPORTS_DIR)/eco_drc.rpt]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
eco_extract $::env(RESULTS_DIR)/eco_after.spef
set after [eco_figures]

# plan and figures
set plan [open $::env(ECO_PLAN) w]
foreach entry $removed {
  puts $plan "removed $entry"
}
foreach inst [eco_new_insts $block $released] {
  puts $plan "added [$inst getName] [[$inst getMaster] getName]"
}
close $plan
set report [open $::env(ECO_REPORT) w]
puts $report "figure before after"
dict for {name value} $before {
  puts $report [format "%s %s %s" $name $value [dict get $after $name]]
}
puts $report "cells_added - [llength [eco_new_insts $block $released]]"
puts $report "cells_removed - [llength $removed]"
puts $report "nets_routed_again - [llength [eco_touched_nets $block $placed]]"
puts $report "router_markers - $markers"
puts $report "antenna_violations - $antennas"
close $report

write_db $::env(ECO_OUT_DB)
if {$markers || $antennas} {
  error "eco: $markers router markers and $antennas antenna violations left"
}
