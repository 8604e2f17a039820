set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [$tech findLayer $kit(reserved_layer)]
set pitch [expr {round(0.48 * $dbu)}]
set period [expr {$pitch * $kit(reserved_every)}]
set origin [expr {$kit(reserved_phase) * $pitch}]
set half_width [expr {[$layer getWidth] / 2}]
set keep_out [expr {$half_width + [$layer getSpacing]}]

# A blockage of wire width on each reserved track keeps the router and its
# spacing off it. It is added after the power grid, whose vias pdngen would
# otherwise refuse to place beside it.
set reserved 0
for {set x $origin} {$x < [$die xMax]} {incr x $period} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "reserve: $reserved $kit(reserved_layer) tracks blocked, one in $kit(reserved_every)"

proc on_reserved_track {x_min x_max} {
  global origin period keep_out
  set k [expr {int(ceil(double($x_min - $keep_out - $origin) / $period))}]
  set x [expr {$origin + $k * $period}]
  return [expr {$x < $x_max + $keep_out}]
}

# supply metal on reserved tracks, with vias counted by their Metal4 shapes;
# vias onto a memory's own supply pins are counted apart, since that Metal4
# belongs to the kit's memory
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_memory {x y} {
  foreach box $::memories {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

set hits 0
set on_memories 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}] $via_y]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box xMax] [$box yMin]]
      }
      foreach shape $shapes {
        lassign $shape x_min x_max y
        if {![on_reserved_track $x_min $x_max]} {
          continue
        }
        if {[$box isVia] && [inside_memory $x_min $y]} {
          incr on_memories
        } else {
          incr hits
          if {$hits <= 10} {
            puts "reserve: [$net getName] on a reserved track at [expr {$x_min / double($dbu)}] [expr {$y / double($dbu)}]"
          }
        }
      }
    }
  }
}
puts "reserve: $hits supply shapes on reserved $kit(reserved_layer) tracks, $on_memories more on memory supply pins"
if {$hits > 0} {
  error "reserve: the power grid drew $hits shapes on reserved $kit(reserved_layer) tracks"
}
