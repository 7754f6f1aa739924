switch -- $lcp_mode {
    ddr8400 {
        set core_source clk_a
        set core_period 952
        set core_setup_uncertainty 30
    }
    ddr8000 {
        set core_source clk_a
        set core_period 1000
        set core_setup_uncertainty 30
    }
    ddr6400 {
        set core_source clk_b
        set core_period 1250
        set core_setup_uncertainty 35
    }
    scan_shift {
        set core_period 10000
        set core_setup_uncertainty 35
    }
    default {
        error "lcp_mode is $lcp_mode, not one of ddr8400, ddr8000, ddr6400 and scan_shift"
    }
}

set clock_mux u_clocks.u_mux_or.u_cell
set clk_a_gate u_clocks.u_gate_a.u_cell
set clk_b_gate u_clocks.u_gate_b.u_cell
set cfg_gate u_clocks.u_cfg_gate.u_cell

# pll clocks
# clk_a runs at 1.05 GHz in the ddr8400 grade and at 1.0 GHz otherwise
set clk_a_period 1000
if {$lcp_mode eq "ddr8400"} {
    set clk_a_period 952
}
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
create_clock -name clk_b -period 1250 [get_ports clk_b]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test mode
if {$lcp_mode eq "scan_shift"} {
    # scan_mode puts scan_clk on the test mux and holds the cfg_clk gate open
    set_case_analysis 1 [get_ports scan_mode]
    # the shift mode times the chains, so scan_en is high
    set_case_analysis 1 [get_ports scan_en]
} else {
    # functional modes run from a pll clock through the glitch-free mux
    set_case_analysis 0 [get_ports scan_mode]
    if {!$scan_enable_free} {
        # scan_en is low outside shift, which leaves the functional paths alone
        set_case_analysis 0 [get_ports scan_en]
    }
}

# rate in force
if {$lcp_mode in {ddr8400 ddr8000}} {
    # clk_b's gate enable is low while clk_a is in force, so only clk_a reaches the mux output
    set_case_analysis 0 [get_pins $clk_b_gate/ENA]
}
if {$lcp_mode eq "ddr6400"} {
    # clk_a's gate enable is low while clk_b is in force, so only clk_b reaches the mux output
    set_case_analysis 0 [get_pins $clk_a_gate/ENA]
}

# core_clk
# In the functional modes the glitch-free mux output is the source of core_clk, and its one
# tree below the test mux serves both rates. In shift scan_clk takes its place on that tree.
if {$lcp_mode eq "scan_shift"} {
    set core_clock scan_clk
} else {
    set core_clock core_clk
    # the mux output carries the pll clock that the rate select keeps in force
    create_generated_clock -name core_clk -source [get_ports $core_source] -master_clock $core_source \
        -divide_by 1 [get_pins $clock_mux/Y]
}

# cfg_clk
# The gate passes one high phase of the tree clock in two, so cfg_clk is high for half a
# core_clk period and low for one and a half. Its source is the gate's own clock pin, so that
# the latency is not traced through the toggling enable.
if {$lcp_mode eq "scan_shift"} {
    set cfg_period $core_period
    # the gate's test enable is high in scan, so every scan_clk pulse passes
    create_generated_clock -name cfg_clk -source [get_pins $cfg_gate/CLK] -master_clock scan_clk \
        -edges {1 2 3} [get_pins $cfg_gate/GCLK]
} else {
    set cfg_period [expr {2 * $core_period}]
    # divide by two, with the high phase of one core_clk cycle
    create_generated_clock -name cfg_clk -source [get_pins $cfg_gate/CLK] -master_clock core_clk \
        -edges {1 2 5} [get_pins $cfg_gate/GCLK]
}

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_a]
set_clock_uncertainty -setup 35 [get_clocks {clk_b scan_clk}]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks [list $core_clock cfg_clk]]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macro derates by corner role
set macro_derates {
  slow    {1.73 0.90 1.73}
  fast    {1.10 0.62 1.10}
  typical {1.10 0.90 1.10}
  both    {1.73 0.62 1.10}
}
set macro_role both
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set macro_role $::env(SIGNOFF_ROLE)
}
lassign [dict get $macro_derates $macro_role] macro_late macro_early macro_hold
set typical_macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]

# The macros have a typical view only (0.7 V, 25 C). Their delays and timing checks are scaled
# to each corner by the kit register's clock-to-output ratio to typical, with the 5% variation
# on top (flow/macro_derate.py): late delays and both checks by the largest ratio, early delays
# by the smallest. Where that is milder than 10% against the view itself, 1.10 and 0.90 stand,
# as sign-off asks of a typical-only view. A session that holds both corners, as in the flow's
# repair, takes the slow corner's late values and the fast corner's early ones.
set_timing_derate -late -cell_delay $macro_late $typical_macros
set_timing_derate -early -cell_delay $macro_early $typical_macros
set_timing_derate -late -cell_check $macro_late $typical_macros
set_timing_derate -early -cell_check $macro_hold $typical_macros
