set clock(port) core_clk
set clock(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(root_buffer) sg13g2_buf_16

# Liberty's fanout limit of 8 binds the tree as well
set clock(sink_cluster_size) 8
set clock(sink_cluster_diameter) 60
set clock(max_skew) 0.35

# memories may be clocked this far ahead of their capture registers
set clock(memory_advance) 0.5
set clock(memories) {RM_IHPSG13_*}

set clock(hold_margin) 0.1
