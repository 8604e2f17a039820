set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
set corner $::env(CORNER)
set views $build/views
load_stage eco $corner
read_spef $build/eco.spef

write_timing_model -library_name ifp_partition_$corner $views/ifp_partition_$corner.lib

if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/ifp_partition.lef

# Metal4 obstructions stop short of every reserved track, but for the
# memories, whose own Metal4 covers some of them. TopMetal1 holds only the
# supply pins, so its obstruction goes, to let the top's grid reach them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [$tech findLayer $kit(reserved_layer)]
set keep_out [expr {([$layer getWidth] / 2.0 + [$layer getSpacing]) / $dbu}]
set period [expr {0.48 * $kit(reserved_every)}]
set first [expr {0.48 * $kit(reserved_phase)}]
set y0 [expr {double([$die yMin]) / $dbu}]
set y1 [expr {double([$die yMax]) / $dbu}]
set width [expr {double([$die xMax]) / $dbu}]

set strips {}
lappend strips [format "     RECT 0 %.3f %.3f %.3f ;" $y0 [expr {$first - $keep_out}] $y1]
for {set x $first} {$x < $width} {set x [expr {$x + $period}]} {
  set right [expr {min($x + $period - $keep_out, $width)}]
  if {$x + $keep_out < $right} {
    lappend strips [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {$x + $keep_out}] $y0 $right $y1]
  }
}
foreach memory [find_macros RM_IHPSG13_*] {
  set box [$memory getBBox]
  lappend strips [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# The pins sit on Metal2 at the south edge. Its obstruction starts at their
# top and leaves a window of the pin's own width below that, so that the
# top's wires reach each pin from outside and touch no other metal of the
# partition; Metal3 stops at the edge.
set pin_layer [$tech findLayer Metal2]
set windows {}
set pin_top $y0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer && [$box yMin] == [$die yMin]} {
        lappend windows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        set pin_top [expr {max($pin_top, double([$box yMax]) / $dbu)}]
      }
    }
  }
}
set band_top $pin_top
set pin_strips [list [format "     RECT 0 %.3f %.3f %.3f ;" $band_top $width $y1]]
set x 0.0
foreach window [lsort -real -index 0 $windows] {
  lassign $window left right
  if {$left > $x} {
    lappend pin_strips [format "     RECT %.3f %.3f %.3f %.3f ;" $x $y0 $left $band_top]
  }
  set x [expr {max($x, $right)}]
}
if {$x < $width} {
  lappend pin_strips [format "     RECT %.3f %.3f %.3f %.3f ;" $x $y0 $width $band_top]
}
set replaced($kit(reserved_layer)) $strips
set replaced(Metal2) $pin_strips
set replaced(Metal3) [list [format "     RECT 0 %.3f %.3f %.3f ;" $y0 $width $y1]]

set file [open $views/ifp_partition.lef]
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
    set skip [expr {[info exists replaced($name)] || $name eq "TopMetal1"}]
    if {[info exists replaced($name)]} {
      lappend out $line {*}$replaced($name)
      continue
    }
  }
  if {!($in_obs && $skip)} {
    lappend out $line
  }
}
set file [open $views/ifp_partition.lef w]
puts -nonewline $file [join $out "\n"]
close $file
puts "abstract: [llength $strips] $kit(reserved_layer) obstructions, reserved tracks left free"
puts "abstract: [llength $windows] pin windows in the Metal2 obstruction below [format %.2f $band_top] um"
