set lcp_mode ddr8000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/ports.sdc
source $constraints/asynchronous.sdc
