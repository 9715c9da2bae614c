# ====================================================================
# netlist.sed
# A gate clone given another bank's enable
# ====================================================================

/sg13g2_slgcp_1 \\u_queue_mgr\.g_fetch\[0\]\.u_gate\.u_gate_clone_2 /s/\.GATE(net6103)/.GATE(net6097)/
