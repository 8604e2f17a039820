# Timing ECO on a routed database, with each corner's wires as sign-off
# reads them (flow/lib/corners.tcl).
#
# The flow's stages before it time both corners with the nominal wires of
# the kit's one extraction model. Timed so,
# the partition's corner-turn sums met setup by 0.32 ns at routing, and the
# flat view of both levels, on sign-off's slow-corner parasitics, missed by
# 0.04 ns (runs record "Release 1.0"). This stage times each corner with its
# own capacitance, repairs what is short of the margins by sizing and
# buffering, moves only the new and resized cells, and routes again only the
# nets that the changes touched, with the upper clock nets held as they are.

# the extracted wires of one file, read for each corner with its scale
proc read_corner_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

proc extract_for_corners {name} {
  global build kit
  extract_wires
  write_spef $build/$name.spef
  read_corner_parasitics $build/$name.spef
}

proc eco_repair_timing {setup_margin hold_margin} {
  global build kit
  set block [ord::get_db_block]
  extract_for_corners eco_before
  report_stage_timing eco_before
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts [format "eco: setup %.3f ns and hold %.3f ns meet the margins, nothing to repair" $setup $hold]
    return
  }

  remove_fillers
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin

  # only new and resized cells move; every other cell is held where it is
  set added 0
  set resized 0
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      incr added
      continue
    }
    if {$before($name) ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set removed [expr {[array size before] - ([llength [$block getInsts]] - $added)}]
  puts "eco: $added cells added, $resized resized, $removed removed"
  global_route -end_incremental

  filler_placement $kit(fillers)
  global_connect
  check_placement -verbose

  # the upper clock nets keep their wires on Metal4 and Metal5
  set upper [upper_clock_nets]
  foreach net $upper {
    $net setSpecial
  }
  lassign [split $kit(signal_layers) -] bottom top
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top {*}[route_options]
  foreach net $upper {
    $net clearSpecial
  }
  set faults [clock_layer_faults $upper 0.9]
  puts "eco: [llength $upper] upper clock nets, [expr {[llength $faults] / 2}] off Metal4 and Metal5"
  check_antennas -report_file $build/reports/eco_antenna.rpt

  extract_for_corners eco_after
  report_stage_timing eco_after
}
