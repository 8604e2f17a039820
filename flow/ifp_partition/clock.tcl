# Memories may run up to 0.5 ns ahead of their capture registers. The walk
# up the tree stops at 0.4, because timing repair moves the leaves a little.
set clock(memories) {RM_IHPSG13_*}
set clock(memory_advance) 0.4
set clock(hold_margin) 0.1

# Liberty's fanout limit of 8 binds the leaves as well
clock_tree_synthesis -buf_list $kit(clock_buffers) -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.35
