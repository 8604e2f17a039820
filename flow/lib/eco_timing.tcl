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
#
# Sign-off judges the shift mode too, where test_mode makes the reset pins
# plain inputs of their domains; the functional constraints leave their hold
# unchecked, so no earlier stage repairs it. A first pass in shift mode
# (flow/lib/eco_shift.tcl) repairs hold alone, named eco_shift; the
# functional pass then runs on its result, named eco.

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

# prefix names the reports and parasitics; with setup 0 only hold is judged
# and repaired, for a mode whose setup has ample room
proc eco_repair_timing {setup_margin hold_margin {prefix eco} {setup 1}} {
  global build kit
  set block [ord::get_db_block]
  extract_for_corners ${prefix}_before
  report_stage_timing ${prefix}_before
  set worst_setup [worst_slack -max]
  set worst_hold [worst_slack -min]
  if {(!$setup || $worst_setup >= $setup_margin) && $worst_hold >= $hold_margin} {
    puts [format "%s: setup %.3f ns and hold %.3f ns meet the margins, nothing to repair" $prefix $worst_setup $worst_hold]
    return
  }

  remove_fillers
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }

  # Hold repair shifts cells along their rows to make room for its own.
  # A clock cell so shifted under a routed upper clock net left that net
  # open at 140 MHz, since the router keeps those wires as they are; the
  # cells on the upper clock nets are locked in place while repair runs.
  set clock_cells {}
  foreach net [upper_clock_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend clock_cells $inst
      }
    }
  }
  set clock_cells [lsort -unique $clock_cells]
  foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
  }

  global_route -start_incremental
  if {$setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }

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
  puts "$prefix: $added cells added, $resized resized, $removed removed"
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
  detailed_route -output_drc $build/reports/${prefix}_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top {*}[route_options]
  foreach net $upper {
    $net clearSpecial
  }
  set faults [clock_layer_faults $upper 0.9]
  puts "$prefix: [llength $upper] upper clock nets, [expr {[llength $faults] / 2}] off Metal4 and Metal5"
  check_antennas -report_file $build/reports/${prefix}_antenna.rpt

  extract_for_corners ${prefix}_after
  report_stage_timing ${prefix}_after
}
