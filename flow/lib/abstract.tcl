set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
set corner $::env(CORNER)
set views [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/views"}]

# The model leaves out the inputs' driving cell, the clock port's included,
# since that cell would count into every arc. The top's constraints set it
# unconditionally, so the command does nothing while they are read.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
load_stage eco $corner
source $flow/lib/corners.tcl
read_spef [corner_spef $build/eco.spef $corner]

# the functional model keeps its plain name, and the shift mode's model
# holds the reset bypass that test_mode opens
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set model [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $model $views/$model.lib

if {$corner ne "slow" || $mode ne "func"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/$level.lef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {double([$die xMin]) / $dbu}]
set y0 [expr {double([$die yMin]) / $dbu}]
set x1 [expr {double([$die xMax]) / $dbu}]
set y1 [expr {double([$die yMax]) / $dbu}]

proc rect {left bottom right top} {
  return [format "     RECT %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
}

proc box_um {box} {
  global dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Metal4 obstructions stop short of every reserved track, but for the
# memories, whose own Metal4 covers some of them. At the top a partition's
# memories come from its own abstract, as the boxes that cover a track.
set layer [$tech findLayer $kit(reserved_layer)]
set keep_out [expr {([$layer getWidth] / 2.0 + [$layer getSpacing]) / $dbu}]
set period [expr {0.48 * $kit(reserved_every)}]
set first [expr {0.48 * $kit(reserved_phase)}]
set strips [list [rect $x0 $y0 [expr {$first - $keep_out}] $y1]]
for {set x $first} {$x < $x1} {set x [expr {$x + $period}]} {
  set right [expr {min($x + $period - $keep_out, $x1)}]
  if {$x + $keep_out < $right} {
    lappend strips [rect [expr {$x + $keep_out}] $y0 $right $y1]
  }
}
set memories 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend strips [rect {*}[box_um [$inst getBBox]]]
    incr memories
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set height [$master getHeight]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    lassign [box_um $box] left bottom right top
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {double($height) / $dbu - $top}] [expr {double($height) / $dbu - $bottom}]] bottom top
    } elseif {[$inst getOrient] ne "R0"} {
      error "abstract: [$inst getName] is turned [$inst getOrient]"
    }
    set left [expr {$left + double($origin_x) / $dbu}]
    set right [expr {$right + double($origin_x) / $dbu}]
    set bottom [expr {$bottom + double($origin_y) / $dbu}]
    set top [expr {$top + double($origin_y) / $dbu}]
    set track [expr {ceil(($left - $keep_out - $first) / $period) * $period + $first}]
    if {$track + $keep_out <= $left + 0.0005} {
      set track [expr {$track + $period}]
    }
    if {$track - $keep_out < $right - 0.0005} {
      lappend strips [rect $left $bottom $right $top]
      incr memories
    }
  }
}
set replaced($kit(reserved_layer)) $strips

# Each signal pin gets a window of its own width, from the die edge to the
# depth of the deepest pin on that edge and layer, so that the parent's wires
# reach it from outside and touch no other metal of the block.
set supply_layer ""
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$supply} {
        set level_of_supply [[$box getTechLayer] getRoutingLevel]
        if {$supply_layer eq "" || $level_of_supply > [[$tech findLayer $supply_layer] getRoutingLevel]} {
          set supply_layer $name
        }
        continue
      }
      lassign [box_um $box] left bottom right top
      if {$bottom <= $y0} {
        set edge south
        set window [list $left $right]
        set depth [expr {$top - $y0}]
      } elseif {$top >= $y1} {
        set edge north
        set window [list $left $right]
        set depth [expr {$y1 - $bottom}]
      } elseif {$left <= $x0} {
        set edge west
        set window [list $bottom $top]
        set depth [expr {$right - $x0}]
      } elseif {$right >= $x1} {
        set edge east
        set window [list $bottom $top]
        set depth [expr {$x1 - $left}]
      } else {
        error "abstract: pin [$bterm getName] is not on an edge"
      }
      lappend windows($name,$edge) $window
      if {![info exists band($name,$edge)] || $depth > $band($name,$edge)} {
        set band($name,$edge) $depth
      }
    }
  }
}

# the pieces of from..to that the windows leave
proc between_windows {from to windows} {
  set pieces {}
  set position $from
  foreach window [lsort -real -index 0 $windows] {
    lassign $window low high
    if {$low > $position} {
      lappend pieces [list $position $low]
    }
    set position [expr {max($position, $high)}]
  }
  if {$position < $to} {
    lappend pieces [list $position $to]
  }
  return $pieces
}

# The other signal layers are obstructed over the die alone, with the pin
# windows left open, so that nothing reaches past the edge into the parent's
# routing to the pins.
lassign [split $kit(signal_layers) -] lowest highest
for {set level_index [[$tech findLayer $lowest] getRoutingLevel]} \
    {$level_index <= [[$tech findLayer $highest] getRoutingLevel]} {incr level_index} {
  set name [[$tech findRoutingLayer $level_index] getName]
  if {[info exists replaced($name)]} {
    continue
  }
  foreach edge {south north west east} {
    if {![info exists band($name,$edge)]} {
      set band($name,$edge) 0.0
      set windows($name,$edge) {}
    }
  }
  set south [expr {$y0 + $band($name,south)}]
  set north [expr {$y1 - $band($name,north)}]
  set west [expr {$x0 + $band($name,west)}]
  set east [expr {$x1 - $band($name,east)}]
  set shapes [list [rect $west $south $east $north]]
  if {$band($name,south) > 0} {
    foreach piece [between_windows $x0 $x1 $windows($name,south)] {
      lappend shapes [rect [lindex $piece 0] $y0 [lindex $piece 1] $south]
    }
  }
  if {$band($name,north) > 0} {
    foreach piece [between_windows $x0 $x1 $windows($name,north)] {
      lappend shapes [rect [lindex $piece 0] $north [lindex $piece 1] $y1]
    }
  }
  if {$band($name,west) > 0} {
    foreach piece [between_windows $south $north $windows($name,west)] {
      lappend shapes [rect $x0 [lindex $piece 0] $west [lindex $piece 1]]
    }
  }
  if {$band($name,east) > 0} {
    foreach piece [between_windows $south $north $windows($name,east)] {
      lappend shapes [rect $east [lindex $piece 0] $x1 [lindex $piece 1]]
    }
  }
  set replaced($name) $shapes
}

# The grid's top layer holds the supply pins and nothing else, so its
# obstruction goes, to let the parent's grid reach them.
set file [open $views/$level.lef]
set lines [split [read $file] "\n"]
close $file
set out {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set skip [expr {[info exists replaced($name)] || $name eq $supply_layer}]
    if {[info exists replaced($name)]} {
      lappend out $line {*}$replaced($name)
      continue
    }
  }
  if {!($in_obs && $skip)} {
    lappend out $line
  }
  if {[info exists design(symmetry)] && [regexp {^\s*CLASS\s+BLOCK} $line]} {
    lappend out "  SYMMETRY $design(symmetry) ;"
  }
}
set file [open $views/$level.lef w]
puts -nonewline $file [join $out "\n"]
close $file
puts "abstract: [llength $strips] $kit(reserved_layer) obstructions with $memories memory outlines, reserved tracks left free"
foreach key [lsort [array names windows]] {
  if {[llength $windows($key)]} {
    puts [format "abstract: %d pin windows on %s, %.2f um deep" [llength $windows($key)] [string map {, " at the "} $key] $band($key)]
  }
}
puts "abstract: no obstruction on $supply_layer, which holds the supply pins"
