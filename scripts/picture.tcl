source [file dirname [info script]]/view.tcl

# cells, macros, pins and clock wires; signal and supply wires and fill
# would cover the rest
file mkdir $build/pictures
save_image -resolution [expr {$design(width) / 800.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $build/pictures/$stage.png
