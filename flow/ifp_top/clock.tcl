set clock(ports) {core_clk sensor_clk reg_clk}
set clock(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(root_buffer) sg13g2_buf_16

# Liberty's fanout limit of 8 binds the tree as well
set clock(sink_cluster_size) 8
set clock(sink_cluster_diameter) 60
set clock(max_skew) 0.35

# The core_clk trunk reaches the four partition clock pins at equal length;
# the top's own registers are balanced to the partitions' insertion delay,
# read from their timing views.
set clock(partitions) {u_partition0 u_partition1 u_partition2 u_partition3}
set clock(memory_advance) 0.5
set clock(memories) {RM_IHPSG13_*}

set clock(hold_margin) 0.1
