proc tree_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A"} {
    return 1
  }
  return [expr {[string match sg13g2_*gcp_* $master] && $pin eq "CLK"}]
}

# Clock nets above the last buffer level route on Metal4 and Metal5 only. A
# net is above that level when one of its sinks is the input of a buffer,
# inverter, delay cell or clock gate, walking forward from the clock ports.
proc upper_clock_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend frontier [$bterm getNet]
      }
    }
  }
  set upper {}
  array set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![tree_input $iterm]} {
        continue
      }
      set feeds_tree 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
    if {$feeds_tree} {
      lappend upper $net
    }
  }
  return $upper
}

# A memory clock pin that the clock advance left on an upper net gets a
# buffer of its own. The kit memories have their clock pin on Metal2 at the
# macro edge, and the router's way from there up to Metal4 ran as far as
# 1.4 um beyond the pin, so the pin is kept below the last buffer level.
# The buffer is fed from that net or the one above it and sized from the
# clock buffers, whichever gives the memory the largest lead over its
# capture registers within its limit (the smallest lead where none is
# within it). A net further down was not taken, since the buffer's load
# slowed the registers on that branch. limits: a list of memory instance
# patterns and their limits in ns, the first match counting.
proc buffer_memory_clocks {limits} {
  global kit
  set block [ord::get_db_block]
  set count 0
  foreach net [upper_clock_nets] {
    foreach iterm [$net getITerms] {
      set memory [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {![[$memory getMaster] isBlock] || ![regexp {^([AB])_CLK$} $pin -> port]} {
        continue
      }
      set captures [capture_clock_pins $memory $port]
      set limit ""
      foreach {pattern value} $limits {
        if {$limit eq "" && [string match $pattern [$memory getName]]} {
          set limit $value
        }
      }
      if {$limit eq ""} {
        error "clock layers: no lead limit for [$memory getName]"
      }
      estimate_parasitics -placement
      set lead [expr {[earliest_arrival $captures] - [late_arrival $iterm]}]
      set master [[ord::get_db] findMaster [lindex $kit(clock_buffers) 0]]
      set buffer [odb::dbInst_create $block $master memory_clock_buffer_$count]
      set output [odb::dbNet_create $block memory_clock_$count]
      $output setSigType CLOCK
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count

      # one level up gives back about the delay that the buffer adds, where
      # that net has room for one more load under the fanout limit of 8
      set feeds [list $net]
      set driver [driver_of $net]
      if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getITerms]] - 1 < 8} {
          lappend feeds $upper
        }
      }
      set best {}
      foreach name $kit(clock_buffers) {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        foreach feed $feeds {
          set input [$buffer findITerm A]
          $input disconnect
          $input connect $feed
          estimate_parasitics -placement
          set ahead [expr {[earliest_arrival $captures] - [late_arrival $iterm]}]
          # within the limit ranks above beyond it, then the larger lead
          # within, or the smaller beyond
          set rank [expr {$ahead <= $limit ? -$ahead : 1000.0 + $ahead}]
          puts [format "clock layers: %s/%s could take %s from %s, %.3f ns ahead" \
            [$memory getName] $pin $name [$feed getName] $ahead]
          if {$best eq "" || $rank < [lindex $best 0]} {
            set best [list $rank $name $feed]
          }
        }
      }
      lassign $best rank name feed
      $buffer swapMaster [[ord::get_db] findMaster $name]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      set ahead [expr {[earliest_arrival $captures] - [late_arrival $iterm]}]
      puts [format "clock layers: %s/%s on %s from %s, %.3f ns ahead of its capture registers (%.3f before)" \
        [$memory getName] $pin $name [$feed getName] $ahead $lead]
    }
  }
  puts "clock layers: $count memory clock pins on buffers of their own"
}

# x of the free Metal4 tracks; the reserved ones are not in the grid
proc metal4_tracks {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal4]]
  return [lsort -integer -unique [$grid getGridX]]
}

# free Metal4 tracks over the lowest-layer shapes of a pin, with its cell
# moved by dx; a via needs 0.1 um of the pin on each side of the track
proc tracks_over {iterm dx tracks} {
  set inset 100
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set count 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] != 1} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      set low [expr {[$rect xMin] + $dx + $inset}]
      set high [expr {[$rect xMax] + $dx - $inset}]
      foreach x $tracks {
        if {$x > $high} {
          break
        }
        if {$x >= $low} {
          incr count
        }
      }
    }
  }
  return $count
}

proc aligned {pins dx tracks} {
  foreach iterm $pins {
    if {[tracks_over $iterm $dx $tracks] == 0} {
      return 0
    }
  }
  return 1
}

# whether a cell fits dx further along its row, padding included
proc fits_in_row {inst dx rows cells} {
  upvar $rows row_spans $cells row_cells
  global kit
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set box [$inst getBBox]
  set y [$box yMin]
  set low [expr {[$box xMin] + $dx}]
  set high [expr {[$box xMax] + $dx}]
  set inside 0
  foreach span $row_spans($y) {
    lassign $span start end
    if {$low >= $start && $high <= $end} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set padded [expr {[[$inst getMaster] getName] in $kit(padded_masters)}]
  foreach cell $row_cells($y) {
    lassign $cell start end other
    if {$other eq $inst} {
      continue
    }
    set gap [expr {$padded || [[$other getMaster] getName] in $kit(padded_masters) ? $site : 0}]
    if {$start < $high + $gap && $end > $low - $gap} {
      return 0
    }
  }
  return 1
}

# Every cell with a pin on an upper clock net is moved along its row until a
# free Metal4 track crosses each such pin, so that the router can climb from
# the pin by a via stack. One in five sites puts a narrow input (buf_4 A,
# clock gate CLK) under a reserved track, and its stack then has to jog more
# than 1 um. A cell with no room nearby is set where it aligns and held
# there while the cells around it are legalized.
proc align_clock_cells {} {
  global kit
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set tracks [metal4_tracks]
  set upper [upper_clock_nets]
  for {set round 1} {$round <= 3} {incr round} {
    array unset pins
    foreach net $upper {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
          lappend pins($inst) $iterm
        }
      }
    }
    array unset row_spans
    array unset row_cells
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
      }
    }

    set moved 0
    set held {}
    foreach inst [array names pins] {
      if {[aligned $pins($inst) 0 $tracks]} {
        continue
      }
      set offsets {}
      foreach step {1 -1 2 -2 3 -3 4 -4} {
        if {[aligned $pins($inst) [expr {$step * $site}] $tracks]} {
          lappend offsets [expr {$step * $site}]
        }
      }
      if {[llength $offsets] == 0} {
        continue
      }
      set dx [lindex $offsets 0]
      foreach offset $offsets {
        if {[fits_in_row $inst $offset row_spans row_cells]} {
          set dx $offset
          break
        }
      }
      set y [[$inst getBBox] yMin]
      if {![fits_in_row $inst $dx row_spans row_cells]} {
        # a held cell may be pushed against others, but never onto a fixed
        # one (a spare) or one held before it, into such a cell's padding or
        # off its row, which legalizing could not clear
        set box [$inst getBBox]
        set padded [expr {[[$inst getMaster] getName] in $kit(padded_masters)}]
        set blocked 1
        foreach span $row_spans($y) {
          lassign $span start end
          if {[$box xMin] + $dx >= $start && [$box xMax] + $dx <= $end} {
            set blocked 0
          }
        }
        foreach cell $row_cells($y) {
          lassign $cell start end other
          set gap [expr {$padded || [[$other getMaster] getName] in $kit(padded_masters) ? $site : 0}]
          if {$other ne $inst && ([$other isFixed] || $other in $held)
              && $start < [$box xMax] + $dx + $gap && $end > [$box xMin] + $dx - $gap} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        lappend held $inst
      }
      set updated {}
      foreach cell $row_cells($y) {
        lassign $cell start end other
        if {$other eq $inst} {
          set cell [list [expr {$start + $dx}] [expr {$end + $dx}] $inst]
        }
        lappend updated $cell
      }
      set row_cells($y) $updated
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] $y
      incr moved
    }
    foreach inst $held {
      $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }

    set missed 0
    foreach inst [array names pins] {
      if {![aligned $pins($inst) 0 $tracks]} {
        incr missed
      }
    }
    puts "clock layers: round $round, [array size pins] cells on upper clock nets, $moved moved ([llength $held] held while legalizing), $missed off a free Metal4 track"
    if {$missed == 0} {
      break
    }
  }
}

proc wire_shapes {wire} {
  set result {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set level [[$via getBottomLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    lappend result [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $result
}

# Metal1 to Metal3 wire and vias of the nets given that lie more than reach
# um beyond the pins they serve, as a list of nets and their boxes
proc clock_layer_faults {nets reach} {
  set tech [ord::get_db_tech]
  set metal4 [[$tech findLayer Metal4] getRoutingLevel]
  set reach [expr {round($reach * [$tech getDbUnitsPerMicron])}]
  set faults {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set boxes {}
    foreach shape [wire_shapes $wire] {
      lassign $shape level x0 y0 x1 y1
      if {$level == 0 || $level >= $metal4} {
        continue
      }
      set near 0
      foreach pin $pins {
        lassign $pin left bottom right top
        if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    if {[llength $boxes]} {
      lappend faults $net $boxes
    }
  }
  return $faults
}

# signal nets with wire within margin um of the boxes
proc nets_near {boxes margin skip} {
  upvar $skip skipped
  set margin [expr {round($margin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [info exists skipped($net)]} {
      continue
    }
    set extent [$wire getBBox]
    set candidates {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$extent xMin] <= $x1 + $margin && [$extent xMax] >= $x0 - $margin
          && [$extent yMin] <= $y1 + $margin && [$extent yMax] >= $y0 - $margin} {
        lappend candidates $box
      }
    }
    if {[llength $candidates] == 0} {
      continue
    }
    set hit 0
    foreach shape [wire_shapes $wire] {
      lassign $shape level a b c d
      foreach box $candidates {
        lassign $box x0 y0 x1 y1
        if {$a <= $x1 + $margin && $c >= $x0 - $margin && $b <= $y1 + $margin && $d >= $y0 - $margin} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# the router's own options, from the tools' settings
proc route_options {} {
  return [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
}

# Only the nets given are routed. Every other net is marked special
# meanwhile, which the router leaves as it is.
proc route_nets_alone {nets layers report} {
  array set routed {}
  foreach net $nets {
    set routed($net) 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![info exists routed($net)]} {
      $net setSpecial
      lappend held $net
    }
  }
  lassign [split $layers -] bottom top
  detailed_route -output_drc $report -verbose 1 -bottom_routing_layer $bottom -top_routing_layer $top {*}[route_options]
  foreach net $held {
    $net clearSpecial
  }
}

# The upper clock nets are routed first and alone, on Metal4 and Metal5 with
# access below only at their pins, and then every net with the signal
# layers. That second pass moves a few clock wires to make way, and the
# router then takes them down to Metal2 and Metal3. Each such clock net is
# taken up with the signal wires within 5 um of its faults, routed alone
# again, and held as it is while the second pass routes those signal nets
# anew. Holding every clock net in the second pass instead left the signal
# wires packed against them (13% more clock capacitance in the partition)
# and left markers at the top's partition pins.
proc route_clock_first {report clock_report rounds} {
  global kit
  set upper [upper_clock_nets]
  route_nets_alone $upper $kit(clock_layers) $clock_report
  lassign [split $kit(signal_layers) -] bottom top
  set held {}
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach net $held {
      $net setSpecial
    }
    detailed_route -output_drc $report -verbose 1 -bottom_routing_layer $bottom -top_routing_layer $top {*}[route_options]
    foreach net $held {
      $net clearSpecial
    }
    set faults [clock_layer_faults $upper 0.9]
    puts "clock layers: pass $round, [llength $upper] upper clock nets, [llength $held] held, [expr {[llength $faults] / 2}] moved off Metal4 and Metal5"
    if {[llength $faults] == 0 || $round == $rounds} {
      break
    }

    array unset clock_net
    foreach net $upper {
      set clock_net($net) 1
    }
    set boxes {}
    set moved {}
    foreach {net found} $faults {
      lappend moved $net
      lappend boxes {*}$found
    }
    set near [nets_near $boxes 5.0 clock_net]
    foreach net [concat $moved $near] {
      odb::dbWire_destroy [$net getWire]
    }
    puts "clock layers: [llength $near] signal nets beside them taken up"
    route_nets_alone $moved $kit(clock_layers) $clock_report
    lappend held {*}$moved
  }
}
