set clock(memories) {RM_IHPSG13_*}
# The merge buffer's read (6.56 ns from clock to data at slow) needs about
# 0.45 ns of lead at 140 MHz, so its walk stops at 0.48. The register
# table's read (4.99 ns) needs none, and timing repair in this stage moved
# its capture registers 0.34 ns later, past the plan's 0.5 ns, so it is
# not advanced.
set clock(memory_advance) {u_merge.u_buffer.u_macro 0.48 * 0.0}
set clock(hold_margin) 0.1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

proc clock_buffer {name input_net x y} {
  global block buffer_master dbu
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# The core_clk trunk is an H from the port at the south-edge centre: one
# buffer at the port, one between each pair of partitions, and one under each
# partition's clock pin, so that all four branches have the same length.
set port_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set root_y 0.0
set branch_y [expr {$design(strip_height) / 2}]
set leaf_y [expr {$design(strip_height) - $design(halo) - 2 * $design(row_height)}]
set trunk [clock_buffer clock_trunk_root $port_net [expr {double($port_x) / $dbu}] $root_y]

set pins {}
foreach partition [find_macros ifp_partition u_partition*] {
  set pin [$partition findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  lappend pins [list [expr {double($x) / $dbu}] $pin [$partition getName]]
}
set pins [lsort -real -index 0 $pins]
foreach {side first second} {west 0 1 east 2 3} {
  set first_x [lindex $pins $first 0]
  set second_x [lindex $pins $second 0]
  set branch [clock_buffer clock_trunk_$side $trunk [expr {($first_x + $second_x) / 2}] $branch_y]
  foreach index [list $first $second] {
    lassign [lindex $pins $index] x pin name
    set leaf [clock_buffer clock_trunk_$name $branch $x $leaf_y]
    $pin disconnect
    $pin connect $leaf
  }
}
detailed_placement
puts "clock: core_clk trunk of seven buffers to [llength $pins] partition clock pins"

# The top's own registers hang on the port net beside the trunk. The tree
# builder sees the trunk root as a sink with the partitions' insertion delay
# from their timing views and balances the registers against it. The trunk
# is kept out of its reach.
set trunk_names {clock_trunk_root clock_trunk_west clock_trunk_east}
foreach partition [find_macros ifp_partition u_partition*] {
  lappend trunk_names clock_trunk_[$partition getName]
}
foreach name $trunk_names {
  set_dont_touch [get_cells ${name}_buffer]
  set_dont_touch [get_nets $name]
}

# buf_2 may drive the leaves: a cluster of eight flops needs no more, and
# it takes about half the internal power of buf_4 at every clock edge; the
# sink slew bound keeps a weak leaf off a long cluster
clock_tree_synthesis -buf_list [concat sg13g2_buf_2 $kit(clock_buffers)] -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.35 -max_sink_slew 0.150
