# Another call of the router starts from the wires in place and can clear markers that the
# first call left, so it is repeated while markers remain, three times at most. Markers between
# a port and the notch are left, since no wire mends them.
source $::env(FLOW_ROOT)/flow/route_markers.tcl

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set call 1} {$call <= 3 && [file exists $report]} {incr call} {
  set markers [route_markers $report]
  puts "route: [dict get $markers other] markers left, and [dict get $markers notch] between a port and the notch"
  if {![dict get $markers other]} {
    break
  }
  detailed_route -output_drc $report -verbose 1
}
