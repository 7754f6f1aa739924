# The flow places, builds the tree and repairs in the main mode unless SIGNOFF_MODE names
# another. scan_en is left free, so that shift paths get hold repair as well.
set lcp_mode ddr8400
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set lcp_mode $::env(SIGNOFF_MODE)
}
set scan_enable_free 1
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/ports.sdc
source $constraints/asynchronous.sdc
