// ====================================================================
// lmac_xcheck_fault.sv
// Unknown interrupt output after the first release
// ====================================================================

module lmac_xcheck_fault;

  initial begin
    #6us;
    force lmac_xcheck_tb.irq = 1'bx;
  end

endmodule

bind lmac_xcheck_tb lmac_xcheck_fault u_fault ();
