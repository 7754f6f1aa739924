set top $::env(UNIT_TOP)

set_thread_count $::env(UNIT_THREADS)

read_liberty {*}$::env(UNIT_CELL_LIBS)
read_liberty {*}$::env(UNIT_MACRO_LIBS)
set_dont_use $::env(UNIT_DONT_USE)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(UNIT_SOURCES)

# no constraints: the netlist serves the equivalence check alone
synthesize -period 1000 -stages $::env(UNIT_STAGES)
write_netlist -flat $::env(UNIT_OUT)
