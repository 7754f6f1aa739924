# Another call of the router starts from the wires in place and can clear markers that the
# first call left, so it is repeated while markers remain, three times at most.
proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set text [open $report]
  while {[gets $text line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $text
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
  set markers [route_markers $report]
  puts "route: $markers markers left"
  if {!$markers} {
    break
  }
  detailed_route -output_drc $report -verbose 1
}
