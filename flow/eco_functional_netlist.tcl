# the ECO's netlist for the equivalence check, without the scan outputs, taps and decaps
read_db $::env(ECO_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* DECAP*} $::env(ECO_FUNCTIONAL_OUT)
