Top, final check: a combinational loop through the AXI clock mux
================================================================


``check_setup`` reported a loop u_mux/Y -> clkbuf_0_axi_aclk -> clkbuf_1_0__f_axi_aclk ->
test_clock_0 -> u_mux/A1. The test clock input of the mux had been hung on the nearest leaf,
which was a leaf of the AXI tree behind the mux. Fix: leaves are taken only from the tree below
the given root. A loop count is now one of the flow checks.
