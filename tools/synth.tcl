set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set stages $::env(SYNTH_STAGES)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# standard cells first, since the first library sets the units; macros last
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the RTL for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $out
