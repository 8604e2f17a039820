# Memories may run up to 0.5 ns ahead of their capture registers. The walk
# up the tree stops at 0.4, because timing repair moves the leaves a little.
set clock(memories) {RM_IHPSG13_*}
set clock(memory_advance) {* 0.4}
set clock(hold_margin) 0.1

# Liberty's fanout limit of 8 binds the leaves as well. buf_2 may drive
# them: a cluster of eight flops needs no more, and it takes about half the
# internal power of buf_4 at every clock edge. The sink slew bound keeps a
# weak leaf off a long cluster (sign-off's clock slew limit is 150 ps).
clock_tree_synthesis -buf_list [concat sg13g2_buf_2 $kit(clock_buffers)] -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.35 -max_sink_slew 0.150
