# TopMetal1 straps in the strip sit halfway between two reserved Metal4
# tracks with narrow via stacks, as in the partitions (design(strap_offset))
set offset $design(strap_offset)

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $design(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $design(strap_width) -pitch $design(strap_pitch) -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $design(top_strap_width) -pitch $design(top_strap_pitch) \
  -offset $design(top_strap_offset) -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells {ifp_partition} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The TopMetal1 straps over the partitions' columns stay in the strip and
# stop a strap width short of both rows, so that none runs over a
# partition's fill. Those in the channels run the die's height, as in the
# block, and join the rows' TopMetal2 straps to the strip's. Vias over a
# partition that land on none of its supply pins go.
proc after_pdngen {} {
  global design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($design(strap_width) * $dbu)}]
  set partitions [find_macros ifp_partition u_partition*]
  set strip_bottom [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMax}]] 0]
  set strip_top [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMin}]] end]
  set low [expr {$strip_bottom + $gap}]
  set high [expr {$strip_top - $gap}]
  set outlines {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend outlines [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
      [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
  }

  # TopMetal2 over the north row: each strap, with its vias and its pin,
  # moves by the least step that puts it on its own net's band
  set step [expr {round($design(top_strap_pitch) * $dbu)}]
  set margin [expr {round($design(top_strap_width) / 2 * $dbu)}]
  set moved 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set phase [expr {$strip_top + round(($design(partition_strap_phase) + ($net_name eq "VSS" ? 50.0 : 0.0)) * $dbu)}]
    set shifts {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box yMax] + $margin <= $strip_top} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set shift [expr {($phase - $centre) % $step}]
        if {$shift > $step / 2} {
          set shift [expr {$shift - $step}]
        }
        dict set shifts $centre $shift
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          if {![dict exists $shifts $y]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          odb::dbSBox_create $swire $via $x [expr {$y + [dict get $shifts $y]}] [$box getWireShapeType]
          odb::dbSBox_destroy $box
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$box getTechLayer] getName] ne "TopMetal2" || ![dict exists $shifts $centre]} {
          continue
        }
        set shift [dict get $shifts $centre]
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
          [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr moved
      }
    }
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      set pin [odb::dbBPin_create $bterm]
      foreach box [$bpin getBoxes] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set shift [expr {[dict exists $shifts $centre] ? [dict get $shifts $centre] : 0}]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
          [$box xMax] [expr {[$box yMax] + $shift}]
      }
      $pin setPlacementStatus [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
    }
  }

  set cut 0
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach inst $partitions {
      foreach geometry [[$inst findITerm $net_name] getGeometries] {
        lassign $geometry layer shape
        if {[$layer getName] eq "TopMetal1"} {
          lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          set over 0
          foreach outline $outlines {
            lassign $outline x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
              set over 1
            }
          }
          if {[[$via getBottomLayer] getName] ne "TopMetal1" || !$over} {
            continue
          }
          set on_pin 0
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} {
              set on_pin 1
            }
          }
          if {!$on_pin} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        set beside 1
        foreach outline $outlines {
          lassign $outline x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0} {
            set beside 0
          }
        }
        if {[[$box getTechLayer] getName] ne "TopMetal1" || $beside || ([$box yMin] >= $low && [$box yMax] <= $high)} {
          continue
        }
        set y0 [expr {max([$box yMin], $low)}]
        set y1 [expr {min([$box yMax], $high)}]
        if {$y1 > $y0} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 [$box getWireShapeType]
        }
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
  puts "power: $moved TopMetal2 straps moved into the north row's bands, $cut TopMetal1 straps cut to the strip, $removed vias over the partitions removed"
}

# Merge buffer: two groups of Metal5 straps near its south and north edges.
# VDDARRAY! covers only the upper three quarters of the macro, so the upper
# group joins it. The 140 um between them stay free for the buses that cross
# the macro.
define_pdn_grid -name buffer -macro -cells {RM_IHPSG13_2P_*} -halo {2 2} -voltage_domains CORE
add_pdn_stripe -grid buffer -layer Metal5 -width $design(memory_strap_width) -pitch 10.0 -offset 180.0 -number_of_straps 4
add_pdn_stripe -grid buffer -layer Metal5 -width $design(memory_strap_width) -pitch 10.0 -offset 20.0 -number_of_straps 2
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_*} -halo {2 2} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $design(memory_strap_width) -pitch $design(memory_strap_pitch) -offset 4
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
