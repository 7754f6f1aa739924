set lcp_mode scan_shift
set scan_enable_free 0
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/ports.sdc
source $constraints/asynchronous.sdc
