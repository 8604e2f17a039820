set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set root [pwd]
foreach {name folder} {BUILD_DIR build KIT_DIR build/kit FLOW_DIR flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $root/$folder
  }
}
set kit_dir $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/$level/$stage.def"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$::env(BUILD_DIR)/$level/reports"}]

# Metal1 to Metal3 of an upper clock net counts as a stub only within this
# distance of a pin of the same net; it covers the via stack and one access jog
set stub_reach 1.0

set failures 0
set lines {}
set spans {}

proc result {status name text} {
  global failures lines
  if {$status eq "FAIL"} {
    incr failures
  }
  set line [format "%-6s %-10s %s" $status $name $text]
  lappend lines [list result $name $line]
  puts $line
}

proc detail {text} {
  global lines
  lappend lines [list detail "" "       $text"]
}

# what each rule holds the layout to, for the report
array set checked {
  clock   "Every wire and via of the clock nets above the last buffer level, traced from the clock ports of the functional constraints, lies on Metal4 or Metal5 (a via by its lower metal), but for stubs within 1 um of a pin of the net."
  padding "Every cell with five or more signal pins has at least one site free to its neighbours on both sides in its row. Fill and decap cells are not neighbours."
  tracks  "No Metal4 comes closer to a reserved track than half a wire width plus the spacing, over any part of the die's height. Counted are the wires, vias, patches, supply shapes and pins of the layout, the kit SRAMs' own Metal4 (their LEF obstructions and pins), the SRAM outlines that the hand-off abstract obstructs on Metal4, and the Metal4 of each placed partition's abstract. The tracks are every fifth Metal4 track from the die origin, and a partition must sit on their grid. The figure is the number of tracks blocked."
  spans   "Each blocked stretch of a reserved track is listed below by source, owner (instance, net or pin) and track, merged for each owner."
}

# the layout's identity: its file, checksum and date, the checkout, and
# whether the last sign-off run read the same file
proc layout_origin {} {
  global def_file root level
  set lines {}
  if {[catch {exec sha256sum $def_file} sum]} {
    return [list "layout: $def_file (unreadable)"]
  }
  set sum [lindex $sum 0]
  set date [clock format [file mtime $def_file] -format "%Y-%m-%d %H:%M" -timezone :UTC]
  lappend lines "layout: $def_file, [file size $def_file] bytes, written $date UTC"
  lappend lines "sha256: $sum"
  if {[catch {exec git -C $root rev-parse --short HEAD} commit]} {
    set commit "unknown"
  } elseif {![catch {exec git -C $root status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    append commit ", with local changes"
  }
  lappend lines "checkout: commit $commit"
  set record [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : "$::env(BUILD_DIR)/signoff_runs/$level/report.json"}]
  if {[catch {
    package require json
    set channel [open $record]
    set report [::json::json2dict [read $channel]]
    close $channel
  }]} {
    lappend lines "sign-off: no record read from $record"
    return $lines
  }
  set judged ""
  dict for {path hash} [dict get $report inputs] {
    if {[string match *.def $path]} {
      set judged $hash
    }
  }
  if {$judged eq $sum} {
    lappend lines "sign-off: this layout, verdict [dict get $report verdict] ($record)"
  } elseif {$judged eq ""} {
    lappend lines "sign-off: $record names no DEF"
  } else {
    lappend lines "sign-off: not this layout; the last run read sha256 $judged ($record)"
  }
  return $lines
}

proc finish {} {
  global failures lines reports level stage spans checked
  file mkdir $reports
  set out [open $reports/conformance.rpt w]
  puts $out "manufacturability rules, $level at $stage"
  foreach line [layout_origin] {
    puts $out $line
  }
  puts $out ""
  set held {}
  foreach entry $lines {
    lassign $entry kind name text
    if {$kind eq "detail"} {
      lappend held $text
      continue
    }
    puts $out $text
    if {[info exists checked($name)]} {
      set line "       checked:"
      foreach word $checked($name) {
        if {[string length "$line $word"] > 100} {
          puts $out $line
          set line [string repeat " " 15]
        }
        append line " $word"
      }
      puts $out $line
    }
    foreach line $held {
      puts $out $line
    }
    set held {}
  }
  puts $out ""
  set verdict [expr {$failures ? "conformance: $failures rules violated or not checked" : "conformance: zero violations"}]
  puts $out $verdict
  if {[llength $spans]} {
    puts $out ""
    puts $out "Metal4 on reserved tracks by source (um)"
    puts $out [format "%-10s %-48s %-34s %10s %10s %10s" source owner master track y_from y_to]
    foreach span $spans {
      puts $out $span
    }
  }
  close $out
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# inputs
foreach file [list $kit_dir/kit.tcl $def_file] {
  if {![file readable $file]} {
    result FAIL inputs "cannot read $file"
    finish
  }
}
source $kit_dir/kit.tcl
# the constraints are those of the level's module
set extra_lefs {}
set module $level
if {[info exists ::env(EXTRA_LEFS)]} {
  set extra_lefs $::env(EXTRA_LEFS)
} elseif {[file readable $flow_dir/$level/setup.tcl]} {
  source $flow_dir/$level/setup.tcl
  set extra_lefs $design(extra_lefs)
  set module $design(top)
}
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
} else {
  set sdc $root/constraints/${module}_func.sdc
  if {![file readable $sdc]} {
    result FAIL inputs "cannot read $sdc for the clock ports"
    finish
  }
  set channel [open $sdc]
  set clock_ports [regexp -all -inline -line {^\s*create_clock\s.*get_ports\s+\{?(\w+)} [read $channel]]
  close $channel
  set clock_ports [lmap {whole port} $clock_ports {set port}]
}
if {[llength $clock_ports] == 0} {
  result FAIL inputs "no clock port found"
  finish
}

# partitions are the blocks of the extra abstracts, the levels below this one
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
set partition_masters {}
foreach lef [concat $kit(macro_lefs) $extra_lefs] {
  if {![file readable $lef]} {
    result FAIL inputs "cannot read $lef"
    finish
  }
  read_lef $lef
  if {$lef in $extra_lefs} {
    foreach master [[lindex [[ord::get_db] getLibs] end] getMasters] {
      if {[$master isBlock]} {
        lappend partition_masters [$master getName]
      }
    }
  }
}
if {[catch {read_def $def_file} message]} {
  result FAIL inputs "read_def: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set stub_reach [expr {round($stub_reach * $dbu)}]

# wire shapes of a net as {layer x0 y0 x1 y1 via}, where via names the via
# that a shape belongs to, so that a via counts by its lower metal
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set width 0
  array set points {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op [list \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous ""
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set id [$decoder getJunctionValue]
        set previous [expr {[info exists points($id)] ? $points($id) : ""}]
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$op == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        }
        set points([$decoder getJunctionId]) [list $x $y]
        if {$previous ne ""} {
          lassign $previous px py
          set half [expr {$width / 2}]
          if {$px == $x} {
            lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {min($y, $py) - $extension}] \
              [expr {$x + $half}] [expr {max($y, $py) + $extension}] {}]
          } else {
            lappend shapes [list [$layer getName] [expr {min($x, $px) - $extension}] [expr {$y - $half}] \
              [expr {max($x, $px) + $extension}] [expr {$y + $half}] {}]
          }
        }
        set previous [list $x $y]
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lassign $previous x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [[$via getBottomLayer] getName]]
        }
        set layer [$via getTopLayer]
        set width [$layer getWidth]
      } \
    ]
  }
  global patches
  if {[info exists patches([$net getName])]} {
    set shapes [concat $shapes $patches([$net getName])]
  }
  return $shapes
}

# The decoder cannot hand its rectangle patches to Tcl, so they are read
# from the routing text of the DEF.
array set patches {}
set channel [open $def_file]
set in_nets 0
set net ""
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    foreach {whole layer x y x0 y0 x1 y1} [regexp -all -inline {(\w+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      lappend patches($net) [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] {}]
    }
  }
}
close $channel

proc level_of {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "unknown layer $name in the routing"
  }
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  return -1
}

# (a) upper clock nets on Metal4 and Metal5
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_input {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
    return 1
  }
  if {[string match sg13g2_*gcp_* $master] && $pin eq "CLK"} {
    return 1
  }
  return 0
}

set clock_nets {}
set upper_nets {}
set frontier {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result FAIL clock "no net on clock port $port"
    finish
  }
  lappend frontier [$bterm getNet]
}
array set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  lappend clock_nets $net
  set upper 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_input $iterm]} {
      set upper 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  if {$upper} {
    lappend upper_nets $net
  }
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin {shape boxes} {
  global stub_reach
  lassign $shape layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 - $stub_reach && $x1 <= $bx1 + $stub_reach && $y0 >= $by0 - $stub_reach && $y1 <= $by1 + $stub_reach} {
      return 1
    }
  }
  return 0
}

set metal4 [level_of Metal4]
set metal5 [level_of Metal5]
set routed_upper 0
set stubs 0
set clock_faults 0
foreach net $upper_nets {
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    continue
  }
  incr routed_upper
  set boxes [pin_boxes $net]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 via
    set metal [level_of [expr {$via ne "" ? $via : $layer}]]
    if {$metal < 0} {
      continue
    }
    if {$metal == $metal4 || ($metal == $metal5 && $via eq "")} {
      continue
    }
    if {$metal < $metal4 && [near_pin $shape $boxes]} {
      incr stubs
      continue
    }
    incr clock_faults
    if {$clock_faults <= 20} {
      detail "clock [$net getName]: [expr {$via ne "" ? "via from $via" : $layer}] at ([um $x0] [um $y0]) ([um $x1] [um $y1])"
    }
  }
}
set text "[llength $upper_nets] upper clock nets of [llength $clock_nets] from $clock_ports, $routed_upper routed"
if {$routed_upper == 0} {
  result FAIL clock "$text: no routed upper clock net, so the rule was not checked"
} elseif {$clock_faults} {
  result FAIL clock "$text: $clock_faults shapes off Metal4 and Metal5 beyond the pin stubs ($stubs stub shapes)"
} else {
  result PASS clock "$text: all on Metal4 and Metal5 but $stubs stub shapes within [um $stub_reach] um of their pins"
}

# (b) one site of padding beside every cell with five or more signal pins
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
array set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [expr {[signal_pins $master] >= 5}] [$inst getName]]
}
set padded 0
set crowded 0
foreach y [array names rows] {
  set row [lsort -integer -index 0 $rows($y)]
  for {set i 0} {$i < [llength $row]} {incr i} {
    lassign [lindex $row $i] x0 x1 needs name
    if {!$needs} {
      continue
    }
    incr padded
    set gaps {}
    if {$i > 0} {
      lappend gaps [expr {$x0 - [lindex $row [expr {$i - 1}] 1]}] [lindex $row [expr {$i - 1}] 3]
    }
    if {$i < [llength $row] - 1} {
      lappend gaps [expr {[lindex $row [expr {$i + 1}] 0] - $x1}] [lindex $row [expr {$i + 1}] 3]
    }
    foreach {gap neighbour} $gaps {
      if {$gap < $site_width} {
        incr crowded
        if {$crowded <= 20} {
          detail "padding $name: [um $gap] um from $neighbour"
        }
      }
    }
  }
}
if {$padded == 0} {
  result FAIL padding "no cell with five or more signal pins found"
} elseif {$crowded} {
  result FAIL padding "$crowded neighbours closer than one site ([um $site_width] um) to the $padded cells with five or more signal pins"
} else {
  result PASS padding "all $padded cells with five or more signal pins have one site ([um $site_width] um) free on each side"
}

# (c) every fifth Metal4 track free, die-wide
set layer [$tech findLayer $kit(reserved_layer)]
set pitch [$layer getPitchX]
if {$pitch <= 0} {
  set pitch [$layer getPitch]
}
set period [expr {$pitch * $kit(reserved_every)}]
set origin [expr {$kit(reserved_phase) * $pitch}]
set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set reserved_count [expr {([$die xMax] - $origin) / $period + 1}]

# the reserved tracks that come closer than a wire width and spacing to x0..x1
proc reserved_between {x0 x1} {
  global origin period keep_out
  set first [expr {int(ceil(double($x0 - $keep_out + 1 - $origin) / $period))}]
  set tracks {}
  for {set x [expr {$origin + $first * $period}]} {$x < $x1 + $keep_out} {incr x $period} {
    lappend tracks $x
  }
  return $tracks
}

# Every stretch of a reserved track that some Metal4 takes, by source, as
# cover(x) {source owner master y0 y1}. A chip router sees a kit SRAM by its
# LEF and a partition by its abstract, and the hand-off abstract obstructs the
# whole outline of every kit SRAM on Metal4, so all of these count.
array set cover {}
array set counted {flow 0 sram 0 abstract 0 partition 0}
proc take {source owner master x0 y0 x1 y1} {
  global cover counted
  set tracks [reserved_between $x0 $x1]
  foreach x $tracks {
    lappend cover($x) [list $source $owner $master $y0 $y1]
  }
  if {[llength $tracks]} {
    incr counted($source)
  }
  return $tracks
}

# Metal4 of a placed block's LEF, obstructions and pins, in the level's frame
proc block_metal4 {inst} {
  global layer
  set master [$inst getMaster]
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes $box
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes $box
        }
      }
    }
  }
  set placed {}
  foreach box $boxes {
    if {$orient in {R0 MX}} {
      set x0 [expr {[$outline xMin] + [$box xMin]}]
      set x1 [expr {[$outline xMin] + [$box xMax]}]
    } else {
      set x0 [expr {[$outline xMax] - [$box xMax]}]
      set x1 [expr {[$outline xMax] - [$box xMin]}]
    }
    if {$orient in {R0 MY}} {
      set y0 [expr {[$outline yMin] + [$box yMin]}]
      set y1 [expr {[$outline yMin] + [$box yMax]}]
    } else {
      set y0 [expr {[$outline yMax] - [$box yMax]}]
      set y1 [expr {[$outline yMax] - [$box yMin]}]
    }
    lappend placed [list $x0 $y0 $x1 $y1]
  }
  return $placed
}

# kit SRAMs and partitions
array set sram_boxes {}
set srams 0
set partitions 0
set turned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    incr turned
    detail "[$inst getName] is turned [$inst getOrient], so its Metal4 was not read"
    continue
  }
  if {[$master getName] in $partition_masters} {
    incr partitions
    foreach box [block_metal4 $inst] {
      take partition [$inst getName] [$master getName] {*}$box
    }
    continue
  }
  incr srams
  foreach box [block_metal4 $inst] {
    foreach x [take sram [$inst getName] [$master getName] {*}$box] {
      lappend sram_boxes($x) $box
    }
  }
  set outline [$inst getBBox]
  take abstract [$inst getName] [$master getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
}

# A flow shape that lies wholly on an SRAM's own Metal4 (the vias on its
# supply pins) counts too. It is told apart only in the report.
set on_sram 0
proc count_block {owner kind what x0 y0 x1 y1} {
  global on_sram sram_boxes counted
  set tracks [take flow $owner $kind $x0 $y0 $x1 $y1]
  if {[llength $tracks] == 0} {
    return
  }
  if {$counted(flow) <= 20} {
    detail "track [um [lindex $tracks 0]]: $what at ([um $x0] [um $y0]) ([um $x1] [um $y1])"
  }
  foreach x $tracks {
    if {![info exists sram_boxes($x)]} {
      continue
    }
    foreach box $sram_boxes($x) {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        incr on_sram
        return
      }
    }
  }
}

set metal4_shapes 0
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape name x0 y0 x1 y1
    if {$name eq [$layer getName]} {
      incr metal4_shapes
      count_block [$net getName] net "net [$net getName]" $x0 $y0 $x1 $y1
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            incr metal4_shapes
            count_block [$net getName] supply "supply [$net getName] via [$via getName]" [expr {$x + [$via_box xMin]}] \
              [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        incr metal4_shapes
        count_block [$net getName] supply "supply [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        incr metal4_shapes
        count_block [$bterm getName] pin "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# partitions must sit on the grid so that their free tracks meet the top's
set off_grid 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $partition_masters} {
    lassign [$inst getOrigin] x y
    if {$x % $period != 0 || [$inst getOrient] ni {R0 MX}} {
      incr off_grid
      detail "track grid: [$inst getName] at x [um $x] um, [$inst getOrient], off the [um $period] um grid"
    }
  }
}

proc merged {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval y0 y1
    if {[llength $result] && $y0 <= [lindex $result end 1]} {
      lset result end 1 [expr {max($y1, [lindex $result end 1])}]
    } else {
      lappend result [list $y0 $y1]
    }
  }
  return $result
}

proc length_of {intervals} {
  set length 0
  foreach interval $intervals {
    incr length [expr {[lindex $interval 1] - [lindex $interval 0]}]
  }
  return $length
}

# blocked length of each track, over all sources and by source
set sources {flow sram abstract partition}
array set source_tracks {flow 0 sram 0 abstract 0 partition 0}
array set source_length {flow 0 sram 0 abstract 0 partition 0}
array set source_spans {flow 0 sram 0 abstract 0 partition 0}
set blocked_length 0
set blocked_spans 0
set span_rows {}
foreach x [array names cover] {
  array unset by_owner
  array unset by_source
  set all {}
  foreach entry $cover($x) {
    lassign $entry source owner master y0 y1
    lappend by_owner([list $source $owner $master]) [list $y0 $y1]
    lappend by_source($source) [list $y0 $y1]
    lappend all [list $y0 $y1]
  }
  foreach key [array names by_owner] {
    lassign $key source owner master
    foreach interval [merged $by_owner($key)] {
      lappend span_rows [list [lsearch $sources $source] $owner $master $x {*}$interval]
      incr source_spans($source)
    }
  }
  foreach source [array names by_source] {
    incr source_tracks($source)
    incr source_length($source) [length_of [merged $by_source($source)]]
  }
  set all [merged $all]
  incr blocked_spans [llength $all]
  incr blocked_length [length_of $all]
}
set blocked [array size cover]
set span_rows [lsort -integer -index 3 $span_rows]
set span_rows [lsort -integer -index 0 [lsort -dictionary -index 1 $span_rows]]
set spans {}
foreach row $span_rows {
  lassign $row source owner master x y0 y1
  lappend spans [format "%-10s %-48s %-34s %10s %10s %10s" [lindex $sources $source] $owner $master [um $x] [um $y0] [um $y1]]
}

detail "flow's own: $counted(flow) of $metal4_shapes Metal4 shapes on $source_tracks(flow) tracks over [um $source_length(flow)] um, $on_sram of them wholly on kit SRAM Metal4"
detail "kit SRAM Metal4: $counted(sram) shapes of $srams SRAMs on $source_tracks(sram) tracks over [um $source_length(sram)] um"
detail "SRAM outlines that the abstract obstructs: $counted(abstract) on $source_tracks(abstract) tracks over [um $source_length(abstract)] um"
detail "partition abstract: $counted(partition) shapes of $partitions partitions on $source_tracks(partition) tracks over [um $source_length(partition)] um"
set track_length [expr {$reserved_count * ([$die yMax] - [$die yMin])}]
set text "$reserved_count tracks every [um $period] um from x [um $origin] um, keep-out [um $keep_out] um each side"
set shape_counts "from the flow $counted(flow) of $metal4_shapes ($on_sram wholly on kit SRAM Metal4), kit SRAM $counted(sram), SRAM outlines $counted(abstract), partition abstract $counted(partition)"
if {$blocked || $off_grid || $turned} {
  result FAIL tracks "$text: $blocked blocked over [um $blocked_length] of [um $track_length] um in $blocked_spans spans, shapes on reserved tracks $shape_counts, and $off_grid partitions off the grid, $turned blocks turned and not read"
} else {
  result PASS tracks "$text: none blocked, $metal4_shapes Metal4 shapes drawn"
}

file mkdir $reports
set out [open $reports/reserved_tracks_sram.rpt w]
puts $out "Metal4 on reserved tracks by source, $level at $stage (um)"
puts $out ""
puts $out [format "%-10s %-48s %-34s %10s %10s %10s" source owner master track y_from y_to]
foreach span $spans {
  puts $out $span
}
close $out
result NOTE spans "[llength $spans] spans on reserved tracks (flow $source_spans(flow), kit SRAM $source_spans(sram), SRAM outlines $source_spans(abstract), partition abstract $source_spans(partition)), listed in reserved_tracks_sram.rpt and at the end of conformance.rpt"

finish
