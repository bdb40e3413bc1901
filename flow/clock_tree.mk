# CLOCK TREE
# Leaves of at most 6 sinks (DR-9; the kit's fanout limit is 8) and a buffer every 100 um on the trunks.
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 100
# Left free, the tree builder took sg13g2_buf_16 for 1,858 of its cells, and the tree drew half of the standard-cell
# power at full load. From this list it takes sg13g2_buf_8 for all but a few: clock power fell from 35.9 to 20.3 mW
# on the same workload (netlists without parasitics), and setup met after the tree (run 010).
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
