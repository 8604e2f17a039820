# Metal-only change on the routed database of the base. The change list
# connects spare cells and moves pins of placed cells to other nets, so that
# no cell is added, removed, resized or moved. The nets whose pins changed
# lose their wires and are routed again.
# METAL=apply: the change, with the functional constraints, saved as metal.
# METAL=report: the result timed in shift mode, with the shift constraints.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
source $flow/lib/corners.tcl
source $flow/lib/clock_layers.tcl
source $flow/lib/eco_timing.tcl

if {$::env(METAL) eq "report"} {
  load_stage metal {slow fast}
  read_corner_parasitics $build/metal.spef
  report_stage_timing metal_shift
  exit
}
if {$::env(METAL) ne "apply"} {
  error "eco_metal: METAL is $::env(METAL), not apply or report"
}

read_timing_views {slow fast}
read_db $::env(BASE_DB)
read_constraints
apply_kit_rules
set block [ord::get_db_block]

# the base's cells, to show that none changed
proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set cells_before [cell_list]

# A net in the change list is a name of the base, +NAME for a net that the
# change adds, or @INSTANCE/PIN for the net on that pin in the base.
proc change_net {text} {
  set block [ord::get_db_block]
  if {[string index $text 0] eq "+"} {
    set name [string range $text 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {[string index $text 0] eq "@"} {
    set slash [string last / $text]
    set inst [$block findInst [string range $text 1 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_metal: no instance for $text"
    }
    set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_metal: no net on $text"
    }
    return [$iterm getNet]
  }
  set net [$block findNet $text]
  if {$net eq "NULL"} {
    error "eco_metal: no net $text"
  }
  return $net
}

# Lines are: a spare's name or 'move', its function, then PIN=NET for a
# spare or INSTANCE/PIN=NET for a move, separated by '|'. Every net is
# resolved before any pin moves, so that @ names the base's nets.
set changes {}
set used {}
set list_file [open $::env(CHANGES)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  set fields [split $line |]
  if {[llength $fields] != 3} {
    error "eco_metal: unreadable line '$line'"
  }
  lassign $fields target function connections
  set target [string trim $target]
  foreach connection [string trim $connections] {
    if {![regexp {^(.+)=(.+)$} $connection -> pin net]} {
      error "eco_metal: unreadable connection '$connection' in '$line'"
    }
    if {$target eq "move"} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set pin [string range $pin [expr {$slash + 1}] end]
    } else {
      if {![string match spare* $target]} {
        error "eco_metal: $target is not a spare cell"
      }
      set inst [$block findInst $target]
      lappend used $target
    }
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco_metal: no pin $pin on [expr {$target eq "move" ? [lindex [split $connection =] 0] : $target}]"
    }
    lappend changes [list [$inst findITerm $pin] [change_net $net]]
  }
}
close $list_file

# spares and their tie nets are dont_touch, which bars any connection
global_route -start_incremental
array set touched {}
set kept {}
foreach change $changes {
  lassign $change iterm net
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set touched($old) 1
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  $iterm connect $net
  set touched($net) 1
}
foreach inst [lsort -unique $kept] {
  $inst setDoNotTouch 1
}
# A spare's output was open in the base, so the router left it no access,
# and wires of other nets on Metal1 and Metal2 may cross the cell. Those
# within half a micron of a used spare are routed again with the change.
set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach name [lsort -unique $used] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [info exists touched($net)]} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape level x0 y0 x1 y1
    if {$level > 2} {
      continue
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        set touched($net) 1
        incr crossing
        break
      }
    }
    if {[info exists touched($net)]} {
      break
    }
  }
}
puts "eco_metal: $crossing more nets on Metal1 and Metal2 at the used spares"

set nets [array names touched]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_metal: [llength $changes] pins moved, [llength [lsort -unique $used]] spares used, [llength $nets] nets to route again"

if {[cell_list] ne $cells_before} {
  error "eco_metal: the cells differ from the base's"
}

# The router keeps every wire that it finds and routes the nets without
# one. Holding the other nets as special wires instead left false spacing
# markers between their wires and the partitions' pins. The upper clock nets
# are held on Metal4 and Metal5 as in the base's ECO.
global_route -end_incremental
set upper [upper_clock_nets]
foreach net $upper {
  $net setSpecial
}
lassign [split $kit(signal_layers) -] bottom top
detailed_route -output_drc $build/reports/metal_drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom -top_routing_layer $top {*}[route_options]
foreach net $upper {
  $net clearSpecial
}
check_antennas -report_file $build/reports/metal_antenna.rpt
if {[cell_list] ne $cells_before} {
  error "eco_metal: routing changed the cells"
}
save_stage metal

extract_wires
write_spef $build/metal.spef
read_corner_parasitics $build/metal.spef
report_stage_timing metal
