# ====================================================================
# netlist.sed
# A gate clone given another bank's enable
# ====================================================================

/sg13g2_slgcp_1 \\u_csr\.g_bank\[5\]\.u_gate\.u_gate_clone_1 /s/\.GATE(_02371_)/.GATE(_02402_)/
