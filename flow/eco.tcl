source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/flow/eco_timing.tcl

# libraries of both corners, each scene picks its own
set corner_libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach lib [concat {*}[dict values $corner_libs]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
puts $report "stage before after"

# extracted parasitics and the scenes
define_process_corner -ext_model_index 0 X
eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_scenes $corner_libs
set before [eco_figures]

# Repair needs the free sites, so the fillers go and come back at the end.
remove_fillers
set placed [eco_snapshot $block]
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(BACKEND_ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again \
  -skip_last_gasp -verbose
unset_dont_use $::env(BACKEND_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(BACKEND_ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again \
  -verbose

# legalize the new and resized cells around the ones that stayed
set locked [eco_lock_unchanged $block $placed]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set touched [eco_touched_nets $block $placed]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

# detailed route, repeated while markers remain
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
for {set call 1} {$call <= 3 && [eco_markers $drc_report]} {incr call} {
  detailed_route {*}$route_args
}
for {set call 1} {$call <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr call} {
  repair_antennas
  detailed_route {*}$route_args
}
set markers [eco_markers $drc_report]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# figures on the new wires
eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
set after [eco_figures]
dict for {name value} $before {
  puts $report [format "%s %s %s" $name $value [dict get $after $name]]
}
puts $report "nets_routed_again - [llength $touched]"
puts $report "router_markers - $markers"
puts $report "port_notch_markers - [dict get [route_markers $drc_report] notch]"
puts $report "antenna_violations - $antennas"
close $report

# the constraints of the flow's own mode go on with the database
write_db $::env(RESULTS_DIR)/5_4_eco.odb
set_mode [file rootname [file tail $::env(LCP_FLOW_SDC)]]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
if {$markers || $antennas} {
  error "eco: $markers router markers and $antennas antenna violations left"
}
