# routed timing of one mode at one corner, on the extracted parasitics of the final layout
source $::env(SCRIPTS_DIR)/util.tcl
set timing_corner $::env(BACKEND_CORNER)
set ::env(CORNERS) $timing_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $timing_corner $::env(RESULTS_DIR)/6_final.spef

set mode $::env(BACKEND_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(BACKEND_MODE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(BACKEND_TIMING_OUT) w]
puts $report "mode $mode"
puts $report "corner $timing_corner"
foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "%s_wns_ps %.1f" $name [expr {min(0.0, $worst)}]]
  puts $report [format "%s_worst_slack_ps %.1f" $name $worst]
  puts $report [format "%s_tns_ps %.1f" $name $total]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_clock_skew -setup
report_clock_skew -hold
