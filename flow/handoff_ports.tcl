# Worst slack of the paths into a port group's inputs or out of its outputs, launched by a clock,
# so that the unclocked reset paths are left out on both sides of the comparison.
proc port_group_slack {prefix side} {
  set inputs [get_ports -quiet -filter "direction == input" $prefix*]
  set outputs [get_ports -quiet -filter "direction == output" $prefix*]
  set ends {}
  if {[llength $inputs]} {
    lappend ends {*}[find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
  }
  if {[llength $outputs]} {
    lappend ends {*}[find_timing_paths -from [all_clocks] -to $outputs -path_delay $side -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
