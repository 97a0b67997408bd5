# Scan chains by placement, one pair of ports per chain

scan_stitch {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}} \
  -max_length 4000 -report $::env(RESULTS_DIR)/scan_chains.txt
