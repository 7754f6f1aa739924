# the ECO's netlist for the equivalence check, without the scan outputs and the physical cells
read_db $::env(ECO_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(ECO_FUNCTIONAL_OUT)
