# stitch the scan flip-flops into 16 chains by location after global placement: each chain takes
# one horizontal strip of equal count, east along its lower half and back west along its upper
# half, so that both ends lie near its scan_in and scan_out pins on the west edge
set block [ord::get_db_block]
set chains 16

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: $count scan flip-flops for $chains chains"
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan stitch: net $name exists"
  }
  return $net
}

# tie cells and buffers left driving nothing once a scan output is taken off its tie
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# the port buffer of a scan output, if there is one, takes the chain's last output; else a new
# buffer is placed at the port and the legalizer moves it into the rows
proc hook_output {bterm net} {
  set port_net [$bterm getNet]
  set buffer "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    set block [$bterm getBlock]
    # plain names: a bracket inside a name comes back from the parasitics file as another net
    set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_PORT_BUFFER)] $name]
    set output [new_net $block "${name}ed"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $bterm connect $output
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  drop_dangling $old
}

set by_height [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_height $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "[$inst getName].scan_q"]
      $output connect $net
    }
  }
  hook_output $scan_out $net
  lappend lengths [llength $order]
}

global_connect
puts "scan stitch: $count flip-flops in $chains chains of [lsort -integer -unique $lengths]"
