# placed timing of one mode at the slow corner, on estimated wires
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
set ::env(SIGNOFF_ROLE) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)
set mode $::env(FLOW_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLOW_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORTS)/timing_$mode.txt
report_wns > $report
report_tns >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout} -digits 1 >> $report
