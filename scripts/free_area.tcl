# rectangles are {x0 y0 x1 y1}; the union area is summed over a grid of the
# distinct edges, which stays small for a few dozen rectangles
proc union_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip {rectangle box} {
  lassign $rectangle x0 y0 x1 y1
  set x0 [expr {max($x0, [$box xMin])}]
  set y0 [expr {max($y0, [$box yMin])}]
  set x1 [expr {min($x1, [$box xMax])}]
  set y1 [expr {min($y1, [$box yMax])}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# The area that standard cells can use is the core, the rows' outline, less
# every macro and partition with its halo and every placement blockage that
# is not soft. A blockage can lie partly in a halo, as the one north of the
# top's merge buffer does, so the blocked area is taken as one union.
proc free_area {block halo} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rectangle [clip [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] $core]
    if {$rectangle ne ""} {
      lappend macros $rectangle
    }
  }
  set blockages {}
  set count 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    incr count
    set box [$blockage getBBox]
    set rectangle [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core]
    if {$rectangle ne ""} {
      lappend blockages $rectangle
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set macro_area [union_area $macros]
  set blocked [union_area [concat $macros $blockages]]
  return [dict create core $core_area macros $macro_area blockages [union_area $blockages] \
    beyond [expr {$blocked - $macro_area}] blocked $blocked free [expr {$core_area - $blocked}] \
    blockage_count $count]
}
