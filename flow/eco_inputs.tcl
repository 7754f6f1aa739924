# worst hold from the inputs at the fast corner, one rate and one driver
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INPUTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(INPUTS_SPEF) eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(INPUTS_OUT)].spef
  write_spef $spef
  read_spef $spef
} else {
  read_spef $::env(INPUTS_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(INPUTS_SDC)
set_propagated_clock [all_clocks]

set paths [find_timing_paths -from [all_inputs] -path_delay min -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
  error "inputs: no hold path from an input"
}
set path [lindex $paths 0]
set report [open $::env(INPUTS_OUT) w]
puts $report [format "%s %s %s_ps %.1f %s %s" [file tail [file rootname $::env(INPUTS_DB)]] $::env(INPUTS_RATE) \
  $::env(INPUTS_DRIVER) [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
  [get_full_name [$path endpoint]]]
close $report
