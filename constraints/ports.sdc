# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Delays count from the mean clock arrival at the block's registers. The outside share is a
# percentage of the port clock's period, so the budgets follow the rate.
proc port_budget {ports clock period share} {
    set outside [at_mean_arrival $clock]
    set delay [expr {$period * $share / 100.0}]
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# outside shares in percent
if {$lcp_mode eq "scan_shift"} {
    set dfi_share 50
    set sch_share 50
    set host_share 50
    set axi_share 50
} else {
    set dfi_share 40
    set sch_share 35
    set host_share 55
    set axi_share 50
}

# dfi
port_budget {dfi0_* dfi1_*} $core_clock $core_period $dfi_share

# scheduler
port_budget {sch_*} $core_clock $core_period $sch_share
if {$lcp_mode eq "scan_shift"} {
    # The ready depends on the request fields through logic alone, which half a period in and
    # half out leaves no time for. Shift takes no request, so setup on that path is left to
    # the functional modes and hold is kept.
    set_false_path -setup -from [get_ports {sch_req_write sch_req_mirror sch_req_chan}] -to [get_ports sch_req_ready]
}

# host
port_budget {host_*} $core_clock $core_period $host_share

# axi
port_budget {axi_a* axi_w* axi_b* axi_r*} cfg_clk $cfg_period $axi_share
port_budget {axi_phase} $core_clock $core_period $axi_share

# scan
# the functional modes time the scan ports on core_clk, which is stricter than shifting
port_budget {scan_mode scan_en scan_in* scan_out*} $core_clock $core_period 50
