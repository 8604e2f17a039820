set clock(memories) {RM_IHPSG13_*}
# The merge buffer's read (6.56 ns from clock to data at slow) needs about
# 0.45 ns of lead at 140 MHz, so its walk stops at 0.48. The register
# table's read needs none.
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

# The core_clk trunk is an H from the port in the middle of the west edge:
# one buffer at the port, one at the strip's centre below the merge buffer,
# one between the two clock pins of each column, and one beside each
# partition's clock pin, so that all four branches have the same length.
set port_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set port_y [expr {double($port_y) / $dbu}]
set row $design(row_height)
set south_leaf [expr {ceil(($design(strip_bottom) + $design(halo)) / $row) * $row + $row}]
set north_leaf [expr {(floor(($design(strip_top) - $design(halo)) / $row) - 2) * $row}]
set branch_y [expr {round(($south_leaf + $north_leaf) / 2 / $row) * $row}]
set centre_y [expr {$south_leaf + 4 * $row}]
set root [clock_buffer clock_trunk_root $port_net 0.0 $port_y]
set centre [clock_buffer clock_trunk_centre $root [expr {$design(width) / 2}] $centre_y]

set pins {}
foreach partition [find_macros ifp_partition u_partition*] {
  set pin [$partition findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  lappend pins [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin [$partition getName]]
}
set pins [lsort -real -index 0 $pins]
foreach {side first second} {west 0 1 east 2 3} {
  set column_x [expr {([lindex $pins $first 0] + [lindex $pins $second 0]) / 2}]
  set branch [clock_buffer clock_trunk_$side $centre $column_x $branch_y]
  foreach index [list $first $second] {
    lassign [lindex $pins $index] x y pin name
    set leaf [clock_buffer clock_trunk_$name $branch $x [expr {$y > $branch_y ? $north_leaf : $south_leaf}]]
    $pin disconnect
    $pin connect $leaf
  }
}
detailed_placement
puts "clock: core_clk trunk of eight buffers to [llength $pins] partition clock pins"

# The top's own registers hang on the port net beside the trunk. The tree
# builder sees the trunk root as a sink with the partitions' insertion delay
# from their timing views and balances the registers against it. The trunk
# is kept out of its reach.
set trunk_names {clock_trunk_root clock_trunk_centre clock_trunk_west clock_trunk_east}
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
