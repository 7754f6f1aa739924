# one mode's written constraints, read alone on the routed block at one corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# clocks with their sources, then the worst slack of each check
set report [open $::env(HANDOFF_REPORT).tmp w]
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  set kind [expr {[$clock is_generated] ? "generated" : "clock"}]
  puts $report [format "%s %s period_ps %.1f sources %s" $kind [get_name $clock] \
    [sta::time_sta_ui [$clock period]] [join $sources " "]]
}
foreach {side name} {max setup min hold} {
  puts $report [format "%s_worst_slack_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
