set root [pwd]
foreach {name folder} {BUILD_DIR build KIT_DIR build/kit FLOW_DIR flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $root/$folder
  }
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ifp_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/$level/$stage.def"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$::env(BUILD_DIR)/ir_sources"}]
set supplies {VDD VSS}

proc fail {text} {
  puts "ir sources: FAIL $text"
  exit 1
}

# inputs
foreach file [list $::env(KIT_DIR)/kit.tcl $::env(FLOW_DIR)/$level/setup.tcl $def_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
source $::env(KIT_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level/setup.tcl
foreach lef [concat $kit(tech_lef) $kit(cell_lef) $kit(macro_lefs) $design(extra_lefs)] {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

# supply vias from TopMetal1 to TopMetal2, by net, as {x y} in database units
proc upper_vias {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend found [$box getViaXY]
      }
    }
  }
  return $found
}

# Partition: the top's TopMetal2 straps meet each partition's TopMetal1 supply
# pins in via arrays. The centre of each array is taken into the partition's
# own frame. A via over the outline that lies on no pin of the partition joins
# a strap of the top's own grid and is counted apart.
set partitions {}
foreach name [dict keys $design(partition_chains)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no partition $name in $def_file"
  }
  lappend partitions $inst
}
set masters [lsort -unique [lmap inst $partitions {[$inst getMaster] getName}]]
if {[llength $masters] != 1} {
  fail "the setup of $level names partitions of [llength $masters] masters: $masters"
}
set partition [lindex $masters 0]

foreach net_name $supplies {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $def_file"
  }
  set vias($net_name) [upper_vias $net]
}

foreach inst $partitions {
  set name [$inst getName]
  set master [$inst getMaster]
  set height [$master getHeight]
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name is placed $orient, and only R0 and MX are taken"
  }
  foreach net_name $supplies {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      fail "$partition has no pin $net_name"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set points {}
    set others 0
    foreach xy $vias($net_name) {
      lassign $xy x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set local_x [expr {$x - $origin_x}]
      set local_y [expr {$orient eq "R0" ? $y - $origin_y : $height - ($y - $origin_y)}]
      set on_pin 0
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$local_x >= $x0 && $local_x <= $x1 && $local_y >= $y0 && $local_y <= $y1} {
          set on_pin 1
          break
        }
      }
      if {$on_pin} {
        lappend points [list $local_x $local_y]
      } else {
        incr others
      }
    }
    if {[llength $points] == 0} {
      fail "no TopMetal2 strap of $net_name meets a pin of $name"
    }
    set feeds($name,$net_name) [lsort -unique $points]
    puts "ir sources: $name $net_name [llength $feeds($name,$net_name)] points, $others vias of the top's own straps over its outline"
  }
}

# Every partition gets the same count of feeds when the straps cross all of
# them alike. Where they do not, only the points common to all are kept, so
# that the drop is not understated for any copy. The top's own points are
# still written when the copies share none, and the run fails after them.
set unshared {}
foreach net_name $supplies {
  set common $feeds([[lindex $partitions 0] getName],$net_name)
  foreach inst [lrange $partitions 1 end] {
    set other $feeds([$inst getName],$net_name)
    set kept {}
    foreach point $common {
      if {$point in $other} {
        lappend kept $point
      }
    }
    set common $kept
  }
  if {[llength $common] == 0} {
    lappend unshared $net_name
  }
  set partition_feeds($net_name) $common
}

# Top: the chip's supply ring meets every TopMetal2 strap at both ends, on the
# west and the east edge. Each feed sits half a strap width inside the edge.
foreach net_name $supplies {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set half [expr {([$box yMax] - [$box yMin]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        lappend points [list [expr {[$die xMin] + $half}] $y]
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend points [list [expr {[$die xMax] - $half}] $y]
      }
    }
  }
  if {[llength $points] == 0} {
    fail "no TopMetal2 strap of $net_name reaches the west or east edge"
  }
  set top_feeds($net_name) [lsort -unique $points]
  puts "ir sources: $level $net_name [llength $top_feeds($net_name)] points"
}

proc write_sources {file layer feeds_name note} {
  upvar $feeds_name feeds
  global supplies def_file level
  set channel [open $file w]
  puts $channel "# generated by scripts/ir_sources.tcl from [file tail $def_file] of $level, do not edit"
  puts $channel "# $note"
  puts $channel "\[power\]"
  foreach net_name $supplies {
    puts $channel "sources.$net_name = \["
    foreach point $feeds($net_name) {
      lassign $point x y
      puts $channel "  \[\"$layer\", [um $x], [um $y]\],"
    }
    puts $channel "\]"
  }
  close $channel
  puts "ir sources: wrote $file"
}

file mkdir $out
write_sources $out/${level}_sources.toml TopMetal2 top_feeds \
  "the ends of the TopMetal2 straps at the west and east edges, where the chip's supply ring meets them"
if {[llength $unshared]} {
  fail "the partitions share no feed point of [join $unshared { and }], so $out/${partition}_sources.toml was not written"
}
write_sources $out/${partition}_sources.toml TopMetal1 partition_feeds \
  "where the top's TopMetal2 straps meet the partition's TopMetal1 supply pins"
