source [file dirname [info script]]/view.tcl

# cells, macros, pins and clock wires; signal and supply wires and fill
# would cover the rest
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/pictures/$stage.png"}]
file mkdir [file dirname $picture]
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $picture
