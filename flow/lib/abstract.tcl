source $::env(FLOW_DIR)/lib/common.tcl
set corner $::env(CORNER)
set views $build/abstract
load_stage place $corner
estimate_parasitics -placement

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
    set skip [expr {$name eq $kit(reserved_layer) || $name eq "TopMetal1"}]
    if {$name eq $kit(reserved_layer)} {
      lappend out $line {*}$strips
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
