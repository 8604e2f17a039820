source [file dirname [info script]]/view.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# standard cells without fill, decap and tap cells; macros with their halos, clipped to the core
set cell_area 0.0
set cells 0
set spare_area 0.0
set spares 0
set blocked 0.0
set macros {}
set halo [expr {round($design(halo) * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    lappend macros [list [$inst getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  } elseif {![string match *fill* $name] && ![string match *decap* $name] && ![string match *tap* $name]} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match spare* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}
set free [expr {$core_area - $blocked}]
set die [$block getDieArea]

puts "utilization $level $stage"
puts [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "die_area_um2 %.0f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts [format "core_area_um2 %.0f" $core_area]
puts [format "macro_area_with_halo_um2 %.0f" $blocked]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $free}]]
puts [format "spare_cells %d" $spares]
puts [format "spare_area_um2 %.0f" $spare_area]
puts [format "utilization_without_spares_pct %.1f" [expr {100.0 * ($cell_area - $spare_area) / $free}]]

# channels: the clear gap between macros that face each other across at most 200 um
puts "macro orientation x y"
foreach macro $macros {
  lassign $macro name master x0 y0 x1 y1 orient
  puts [format "macro %s %s %s %.2f %.2f" $name $master $orient [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}
foreach a $macros {
  foreach b $macros {
    lassign $a name_a - ax0 ay0 ax1 ay1
    lassign $b name_b - bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    if {$ax0 < $bx1 && $bx0 < $ax1} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set side vertical
    } elseif {$ay0 < $by1 && $by0 < $ay1} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set side horizontal
    } else {
      continue
    }
    if {$gap <= 200 * $dbu} {
      puts [format "channel %s %s %s %.2f" $side $name_a $name_b [expr {double($gap) / $dbu}]]
    }
  }
}
