# abstract of the routed block
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set out $::env(HANDOFF_LEF_OUT)
set top_layer $::env(HANDOFF_TOP_LAYER)

# The plain abstract gives the outline: whatever lies outside the L is obstructed on every
# layer. The closed abstract obstructs the whole bounding box on each layer that the block
# uses, and counts the outline as use, so it closes the layers above the block too.
write_abstract_lef $out.outline
write_abstract_lef -bloat_occupied_layers $out.closed

# OBS section of an abstract: the lines before it, {layer shapes} in order, the lines after it
proc obstructions {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  if {$start < 0} {
    error "$file has no obstructions"
  }
  set layers {}
  set layer ""
  for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$line eq "  END"} {
      break
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict set layers $layer {}
      continue
    }
    dict lappend layers $layer $line
  }
  return [list [lrange $lines 0 $start] $layers [lrange $lines $index end]]
}

lassign [obstructions $out.closed] head closed tail
lassign [obstructions $out.outline] - outline -

# Above the top layer the block has no metal of its own, so only the outline is kept there
# and the chip's grid can cross the supply straps.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$top_level <= 0} {
  error "$top_layer is no routing layer"
}
set lines $head
dict for {layer shapes} $closed {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > $top_level} {
    if {![dict exists $outline $layer]} {
      continue
    }
    set shapes [dict get $outline $layer]
  }
  lappend lines "    LAYER $layer ;" {*}$shapes
}
lappend lines {*}$tail

set channel [open $out.tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $out.tmp $out
file delete $out.outline $out.closed
