proc spare_rect_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the two rows that a group takes, lowest first: rows on the same y are merged
# into one list of x spans
proc spare_row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $spans
}

proc spare_span_holds {spans y x0 x1} {
  if {![dict exists $spans $y]} {
    return ""
  }
  foreach span [dict get $spans $y] {
    lassign $span low high orient
    if {$x0 >= $low && $x1 <= $high} {
      return $orient
    }
  }
  return ""
}

# the group's cells in placing order: every input that is tied low takes the
# current tie-low cell until it has spare_tie_fanout loads, and the resets
# of the flops take the group's one tie-high cell
proc spare_group_cells {} {
  global design
  set db [ord::get_db]
  set cells {}
  set low_ties 0
  set low_loads $design(spare_tie_fanout)
  lappend cells [list tiehi_0 sg13g2_tiehi {} {}]
  foreach {master count} $design(spare_kinds) {
    regsub {^sg13g2_} $master {} kind
    for {set index 0} {$index < $count} {incr index} {
      set low {}
      set high {}
      foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$pin eq "RESET_B"} {
          lappend high $pin
          continue
        }
        if {$low_loads == $design(spare_tie_fanout)} {
          lappend cells [list tielo_$low_ties sg13g2_tielo {} {}]
          incr low_ties
          set low_loads 0
        }
        lappend low [list $pin [expr {$low_ties - 1}]]
        incr low_loads
      }
      lappend cells [list ${kind}_$index $master $low $high]
    }
  }
  return $cells
}

# Spare groups go on a grid over the area given, at the free place nearest
# to each grid point, in two rows. They are fixed from here on, and marked
# dont_touch, so that no later stage moves, resizes, removes or buffers them.
proc place_spares {} {
  global design build
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($design(site_width) * $dbu)}]
  set row [expr {round($design(row_height) * $dbu)}]
  set spans [spare_row_spans]
  set group_cells [spare_group_cells]

  # half the group's width in each row, with two free sites between cells,
  # since the placer pads each side of a padded cell on its own
  set gap [expr {2 * $site}]
  set total 0
  foreach cell $group_cells {
    incr total [expr {[[$db findMaster [lindex $cell 1]] getWidth] + $gap}]
  }
  set split [expr {$total / 2}]
  set width 0
  set layout {}
  set row_index 0
  set x 0
  set widest 0
  foreach cell $group_cells {
    set cell_width [[$db findMaster [lindex $cell 1]] getWidth]
    if {$row_index == 0 && $x > 0 && $x + $cell_width > $split} {
      set widest $x
      set row_index 1
      set x 0
    }
    lappend layout [list $cell $x $row_index]
    incr x [expr {$cell_width + $gap}]
  }
  set width [expr {max($widest, $x)}]

  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  lassign $design(spare_area) area_x0 area_y0 area_x1 area_y1
  lassign $design(spare_pitch) pitch_x pitch_y
  set plan {}
  set group 0
  for {set grid_y [expr {$area_y0 + $pitch_y / 2}]} {$grid_y < $area_y1} {set grid_y [expr {$grid_y + $pitch_y}]} {
    for {set grid_x [expr {$area_x0 + $pitch_x / 2}]} {$grid_x < $area_x1} {set grid_x [expr {$grid_x + $pitch_x}]} {
      set target_x [expr {round($grid_x * $dbu) - $width / 2}]
      set target_y [expr {round($grid_y * $dbu) - $row}]
      set best ""
      set best_distance 0
      set row_pairs {}
      foreach y [dict keys $spans] {
        if {[dict exists $spans [expr {$y + $row}]]} {
          lappend row_pairs [list [expr {abs($y - $target_y)}] $y]
        }
      }
      foreach pair [lsort -integer -index 0 $row_pairs] {
        lassign $pair dy y
        if {$best ne "" && $dy >= $best_distance} {
          break
        }
        foreach span [dict get $spans $y] {
          lassign $span low high
          set origin $low
          set start [expr {max($low, min($high - $width, $target_x))}]
          set start [expr {$origin + (($start - $origin) / $site) * $site}]
          for {set step 0} {$step < 4000} {incr step} {
            set found ""
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
              set candidate_box [list $candidate $y [expr {$candidate + $width}] [expr {$y + 2 * $row}]]
              if {[spare_span_holds $spans $y $candidate [expr {$candidate + $width}]] eq ""
                  || [spare_span_holds $spans [expr {$y + $row}] $candidate [expr {$candidate + $width}]] eq ""} {
                continue
              }
              set clear 1
              foreach obstacle $obstacles {
                if {[spare_rect_overlaps $candidate_box $obstacle]} {
                  set clear 0
                  break
                }
              }
              if {$clear} {
                set found $candidate
                break
              }
            }
            if {$found ne ""} {
              set distance [expr {abs($found - $target_x) + $dy}]
              if {$best eq "" || $distance < $best_distance} {
                set best [list $found $y]
                set best_distance $distance
              }
              break
            }
            if {$step * $site > $best_distance && $best ne ""} {
              break
            }
          }
        }
      }
      if {$best eq ""} {
        error "spares: no free place for the group at [format %.1f $grid_x] [format %.1f $grid_y] um"
      }
      lassign $best group_x group_y
      lappend obstacles [list $group_x $group_y [expr {$group_x + $width}] [expr {$group_y + 2 * $row}]]
      lappend plan [list $group $group_x $group_y $grid_x $grid_y]
      incr group
    }
  }

  # cells, ties and their nets
  set cells 0
  set spares {}
  set spare_nets {}
  foreach entry $plan {
    lassign $entry group group_x group_y
    set prefix [format "spare_g%02d" $group]
    foreach placed $layout {
      lassign $placed cell offset row_index
      lassign $cell kind master low high
      set y [expr {$group_y + $row_index * $row}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
      $inst setOrient [spare_span_holds $spans $y [expr {$group_x + $offset}] [expr {$group_x + $offset + 1}]]
      $inst setLocation [expr {$group_x + $offset}] $y
      $inst setPlacementStatus FIRM
      lappend spares $inst
      incr cells
      if {[string match tie* $kind]} {
        set net [odb::dbNet_create $block ${prefix}_${kind}_net]
        [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
        lappend spare_nets $net
        set tie_net($kind) $net
      }
      foreach pin_tie $low {
        lassign $pin_tie pin tie
        [$inst findITerm $pin] connect $tie_net(tielo_$tie)
      }
      foreach pin $high {
        [$inst findITerm $pin] connect $tie_net(tiehi_0)
      }
    }
  }

  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach net $spare_nets {
    $net setDoNotTouch 1
  }

  # the plan, which the target script holds the layout to
  set out [open $build/reports/spares_plan.rpt w]
  puts $out "# group cell master x_um y_um orient grid_x_um grid_y_um"
  foreach entry $plan {
    lassign $entry group group_x group_y grid_x grid_y
    set prefix [format "spare_g%02d" $group]
    foreach placed $layout {
      set inst [$block findInst ${prefix}_[lindex $placed 0 0]]
      lassign [$inst getLocation] x y
      puts $out [format "%s %s %s %.2f %.2f %s %.2f %.2f" $prefix [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $grid_x $grid_y]
    }
  }
  close $out
  puts "spares: [llength $plan] groups of [llength $layout] cells, $cells cells, [format %.2f [expr {double($width) / $dbu}]] um wide in two rows"
}

# Each bit of a metal-programmable constant has a tie-high and a tie-low cell.
# The one that drives nothing has no pull on the placer, so it is put beside
# the other after global placement and kept from removal.
proc keep_cells {patterns} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
        break
      }
    }
  }
  puts "spares: $kept cells kept from removal"
  return $kept
}

proc pair_ties {patterns} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*\.)u_(high|low)$} $name -> base side]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    set partner [$block findInst ${base}u_[expr {$side eq "high" ? "low" : "high"}]]
    if {$partner eq "NULL"} {
      error "spares: $name has no partner"
    }
    lassign [$partner getLocation] x y
    $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
    incr moved
  }
  puts "spares: $moved unloaded tie cells put beside their partners"
}
