# pins and outline of the routed block, for the abstract
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
write_abstract_lef $::env(HANDOFF_LEF_RAW)

# the outline and the spacing of each routing layer up to the top one
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set top_level [[$tech findLayer $::env(HANDOFF_TOP_LAYER)] getRoutingLevel]
if {$top_level <= 0} {
  error "$::env(HANDOFF_TOP_LAYER) is no routing layer"
}
set channel [open $::env(HANDOFF_LEF_FACTS).tmp w]
set die [[ord::get_db_block] getDieAreaPolygon]
puts $channel [concat outline [lmap point [$die getPoints] {
  lassign $point x y
  list [expr {$x / double($units)}] [expr {$y / double($units)}]
}]]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    puts $channel [list layer [$layer getName] [expr {[$layer getSpacing] / double($units)}]]
  }
}
close $channel
file rename -force $::env(HANDOFF_LEF_FACTS).tmp $::env(HANDOFF_LEF_FACTS)
