set route(hold_margin) 0.1
# A memory clock leads its capture registers by at most this much on its
# own buffer, by memory. The plan allows 0.5 ns; the merge buffer's read
# (6.56 ns from clock to data at slow) needs more at 140 MHz, and the
# specification's section "Speed grades" derives 0.6 ns for it, with the
# setup and hold at the memory's own inputs beside it.
set route(memory_leads) {u_merge.u_buffer.u_macro 0.6 * 0.5}
set route(setup_margin) 0.3

# Sign-off extracts with 12% more capacitance than the flow at the slow
# corner. The long buses of the strip, buffered with size-1 cells at slews
# over 1 ns, then lost 0.5 ns against the flow's own timing (the beat bus to
# partition 0), so repair on global routes keeps 70% of the slew limit in
# hand, about 0.75 ns.
set route(slew_margin) 70

# The router's antenna check takes the partitions' pins from their abstract,
# and sign-off still found long top wires into partition inputs over the
# limit. Each partition input gets a diode beside its pin. A diode beside
# the gates that partition outputs drive as well (894 cells in all) crowded
# the pin fields, and those are left to the router's own repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $kit(antenna_cell)]
set diode_y [expr {round(($design(strip_height) - $design(halo) - $design(row_height)) * $dbu)}]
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
    $diode setLocation $x $diode_y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
puts "route: $diodes diodes beside the partitions' inputs"
