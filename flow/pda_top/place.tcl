# Scan chains 32 and 33 through the top's clk flip-flops, 34 through pclk's

scan_stitch {{scan_in[32] scan_out[32] clk} {scan_in[33] scan_out[33] clk} {scan_in[34] scan_out[34] pclk}} \
  -max_length 4000 -avoid_last {*u_sync_*meta*} -report $::env(RESULTS_DIR)/scan_chains.txt
