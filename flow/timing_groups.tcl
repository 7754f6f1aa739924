# routed timing of one mode at one corner, split by path group, on the extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
set timing_corner $::env(BACKEND_CORNER)
set ::env(CORNERS) $timing_corner
set ::env(SIGNOFF_ROLE) $timing_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set parasitics $::env(RESULTS_DIR)/6_final.spef
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
  set parasitics $::env(GROUPS_SPEF)
}
read_spef -corner $timing_corner $parasitics

set mode $::env(BACKEND_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(BACKEND_MODE_SDC)
set_propagated_clock [all_clocks]

# endpoints and startpoints
set macro_kinds {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}
foreach kind $macro_kinds {
  set macros($kind) [get_cells -filter "ref_name == $kind" *]
}
set flops [get_cells -filter "is_sequential == true && ref_name !~ fake* && ref_name !~ ICG*" *]
set flop_clocks [get_pins -of_objects $flops -filter "is_clock == true"]
set flop_data [get_pins -of_objects $flops -filter "direction == input && is_clock == false"]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set clock_unit [get_cells u_clocks.*]
set clock_unit_data [get_pins -of_objects $clock_unit -filter "direction == input && is_clock == false"]
set register_gates {}
foreach gate $gates {
  if {![string match u_clocks.* [get_full_name $gate]]} {
    lappend register_gates $gate
  }
}
set register_gate_enables [get_pins -of_objects $register_gates -filter "direction == input && is_clock == false"]

# name, then the arguments of report_checks that select the group
set groups {}
lappend groups register_to_register [list -from $flop_clocks -to $flop_data]
foreach kind $macro_kinds {
  lappend groups into_$kind [list -to $macros($kind)]
  lappend groups out_of_$kind [list -from $macros($kind)]
}
foreach prefix {dfi0_ dfi1_ sch_ host_ axi_ scan_} {
  set inputs [get_ports -quiet -filter "direction == input" $prefix*]
  set outputs [get_ports -quiet -filter "direction == output" $prefix*]
  if {[llength $inputs]} {
    lappend groups ${prefix}inputs [list -from $inputs]
  }
  if {[llength $outputs]} {
    lappend groups ${prefix}outputs [list -to $outputs]
  }
}
lappend groups register_gate_enables [list -to $register_gate_enables]
lappend groups clock_mux_and_divider [list -to $clock_unit_data]
lappend groups reset_inputs [list -from [get_ports {clk_rst_n core_rst_n cfg_rst_n}]]

# worst slack and failing endpoints of each group
set summary [open $::env(GROUPS_OUT) w]
puts $summary "mode $mode corner $timing_corner"
foreach {name selection} $groups {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {![llength $paths]} {
      puts $summary [format "%-34s %-5s no path" $name $label]
      continue
    }
    set worst [lindex $paths 0]
    set slack [sta::time_sta_ui [$worst slack]]
    set failing [find_timing_paths -path_delay $side {*}$selection -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set start [get_full_name [$worst startpoint]]
    set end [get_full_name [$worst endpoint]]
    puts $summary [format "%-34s %-5s %8.1f ps  %6d failing  %s -> %s" $name $label $slack \
      [llength $failing] $start $end]
  }
}
close $summary

# the worst path of each group, in full
foreach {name selection} $groups {
  puts "group $name"
  report_checks -path_delay max {*}$selection -fields {fanout cap slew} -digits 1
}
