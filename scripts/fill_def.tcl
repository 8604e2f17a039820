# A copy of a level's routed DEF with its metal fill as one grounded special
# net, FILL_PROBE, so that an extraction counts the fill. A grounded
# conductor takes more capacitance than floating fill does, so timing on
# this copy bounds the fill's effect from above. Inputs: LEVEL, FILL_BOXES
# (from scripts/fill_boxes.py), OUT_DEF.
source $::env(FLOW_DIR)/lib/common.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set net [odb::dbNet_create $block FILL_PROBE]
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]
set file [open $::env(FILL_BOXES)]
set count 0
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    error "fill_def: unreadable line '$line' in $::env(FILL_BOXES)"
  }
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "fill_def: no layer $name"
  }
  odb::dbSBox_create $swire $layer [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] FILLWIRE
  incr count
}
close $file
if {$count == 0} {
  error "fill_def: no fill boxes in $::env(FILL_BOXES)"
}
puts "fill_def: $count fill boxes in FILL_PROBE"
write_def $::env(OUT_DEF)
