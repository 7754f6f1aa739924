set lcp_mode ddr8400
set scan_enable_free 0
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/ports.sdc
source $constraints/asynchronous.sdc
