// A deliberate test fault: the latch of every register clock gate is held open, as in a broken
// cell, while the gate's enable keeps its own value. It forces the output of the latch in the
// kit's gate model, so it runs only with that model and never in sign-off's benches.
module lcp_gate_latch_fault;

  initial
    if (!lcp_gate_check::fits($sformatf("%m"), "*u_clocks.*") && !lcp_gate_check::fits($sformatf("%m"), "*u_sram.*"))
      force ICGx2_ASAP7_75t_L.int_fwire_IQ = 1'b1;

endmodule

bind ICGx2_ASAP7_75t_L lcp_gate_latch_fault u_latch_fault ();
