# scan twins for the flip-flops of the core and cfg trees; SDFH has the same QN output as DFFHQN
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
# patterns take * as the only wildcard, so that bus indexes match as written
set excluded $::env(FLOW_SCAN_EXCLUDE)
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set skip 0
  foreach pattern $excluded {
    if {[string match [string map {\[ \\[ \] \\]} $pattern] $plain]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flip-flops take their scan twin, $kept are kept by the patterns $excluded"
if {$swapped == 0} {
  error "scan swap: no flip-flop was swapped"
}
