set route(hold_margin) 0.1
# A memory clock leads its capture registers by at most this much on its
# own buffer, by memory (specification, section "Speed grades").
set route(memory_leads) {u_merge.u_buffer.u_macro 0.6 * 0.5}
set route(setup_margin) 0.3

# Sign-off extracts with 12% more capacitance than the flow at the slow
# corner, so repair on global routes keeps 70% of the slew limit in hand.
set route(slew_margin) 70

# The router's antenna check takes the partitions' pins from their abstract,
# so each partition input gets a diode beside its pin, in the strip's first
# free row next to the pin field.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $kit(antenna_cell)]
set strip_middle [expr {round(($design(strip_bottom) + $design(strip_top)) / 2 * $dbu)}]
set north_y [expr {round((floor(($design(strip_top) - $design(halo)) / $design(row_height)) - 1) * $design(row_height) * $dbu)}]
set south_y [expr {round((ceil(($design(strip_bottom) + $design(halo)) / $design(row_height)) * $design(row_height)) * $dbu)}]
set diodes 0
foreach partition [find_macros ifp_partition u_partition*] {
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isInputSignal]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x [expr {$y > $strip_middle ? $north_y : $south_y}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
puts "route: $diodes diodes beside the partitions' inputs"
