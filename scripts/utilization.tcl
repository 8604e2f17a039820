source [file dirname [info script]]/view.tcl
source [file dirname [info script]]/free_area.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [free_area $block [expr {round($design(halo) * $dbu)}]]
foreach key {core macros blockages beyond blocked free} {
  set area($key) [expr {[dict get $areas $key] / $dbu / $dbu}]
}

# standard cells without fill, decap and tap cells
set cell_area 0.0
set cells 0
set spare_area 0.0
set spares 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  } elseif {![string match *fill* $name] && ![string match *decap* $name] && ![string match *tap* $name]} {
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $size}]
    incr cells
    if {[string match spare* [$inst getName]]} {
      set spare_area [expr {$spare_area + $size}]
      incr spares
    }
  }
}
set die [$block getDieArea]

puts "utilization $level $stage"
puts [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "die_area_um2 %.0f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts [format "core_area_um2 %.0f" $area(core)]
puts [format "macro_area_with_halo_um2 %.0f" $area(macros)]
puts [format "placement_blockages %d" [dict get $areas blockage_count]]
puts [format "blockage_area_um2 %.0f" $area(blockages)]
puts [format "blockage_area_outside_halos_um2 %.0f" $area(beyond)]
puts [format "blocked_area_um2 %.0f" $area(blocked)]
puts [format "free_area_um2 %.0f" $area(free)]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $area(free)}]]
puts [format "spare_cells %d" $spares]
puts [format "spare_area_um2 %.0f" $spare_area]
puts [format "utilization_without_spares_pct %.1f" [expr {100.0 * ($cell_area - $spare_area) / $area(free)}]]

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
