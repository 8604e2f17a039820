# TopMetal1 straps in the strip sit halfway between two reserved Metal4
# tracks with narrow via stacks, as in the partitions (design(strap_offset))
set offset $design(strap_offset)

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $design(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $design(strap_width) -pitch $design(strap_pitch) -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $design(top_strap_width) -pitch $design(top_strap_pitch) \
  -offset [expr {$design(top_strap_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells {ifp_partition} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The core grid's TopMetal1 straps stop short of the partitions. Their pitch
# does not divide the partitions' spacing, so on two partitions they ran 9.6
# and 14.4 um beside the partition's own straps, over its TopMetal1 fill
# (Magic's TM1Fil.c on the flat layout). A partition takes its supply from
# the TopMetal2 straps at its pins, so what lies over it is cut away, with
# the vias that land on no partition pin.
proc after_pdngen {} {
  global design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($design(strap_width) * $dbu)}]
  set outlines {}
  foreach inst [find_macros ifp_partition u_partition*] {
    set box [$inst getBBox]
    lappend outlines [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
      [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}] $inst]
  }
  set cut 0
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach outline $outlines {
      set iterm [[lindex $outline 4] findITerm $net_name]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer shape
        if {[$layer getName] eq "TopMetal1"} {
          lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set over ""
        foreach outline $outlines {
          lassign $outline x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set over $outline
          }
        }
        if {$over eq ""} {
          continue
        }
        lassign $over x0 y0 x1 y1
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
            continue
          }
          lassign [$box getViaXY] x y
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
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        # a strap along y keeps its part south of the partition
        if {[$box yMin] < $y0} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y0 [$box getWireShapeType]
        }
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
  puts "power: $cut TopMetal1 straps cut short of the partitions, $removed vias over them removed"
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
