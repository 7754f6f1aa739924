# timing model of the routed block at one corner, in a session of its own
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set out $::env(HANDOFF_LIB_OUT)
write_timing_model -library_name [file rootname [file tail $out]] -cell_name $::env(HANDOFF_TOP) $out.tmp
file rename -force $out.tmp $out
