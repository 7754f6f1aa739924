read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)

# whole block, then the area of the new cells
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ECO_PICTURES)/eco_routed.png
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
}
set margin 5.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "eco: new cells within $area"
save_image -area $area -resolution 0.03 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(ECO_PICTURES)/eco_cells.png
