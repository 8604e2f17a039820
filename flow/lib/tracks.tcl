set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# cell grid: 0.48 um across and 0.42 um up on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Metal4 gets four of every five tracks of one grid from the die origin; the
# fifth is left out, and blocked after the power grid (reserve.tcl)
set layer [$tech findLayer $kit(reserved_layer)]
set pitch [expr {round(0.48 * $dbu)}]
set period [expr {$pitch * $kit(reserved_every)}]
set width [$layer getWidth]
set grid [odb::dbTrackGrid_create $block $layer]
set columns [expr {[$die xMax] / $period + 1}]
for {set track 0} {$track < $kit(reserved_every)} {incr track} {
  if {$track != $kit(reserved_phase)} {
    $grid addGridPatternX [expr {$track * $pitch}] $columns $period
  }
}
$grid addGridPatternY 0 [expr {[$die yMax] / round(0.42 * $dbu) + 1}] [expr {round(0.42 * $dbu)}]
