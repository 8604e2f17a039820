source [file dirname [info script]]/view.tcl

file mkdir $build/pictures
save_image -resolution [expr {$design(width) / 800.0}] $build/pictures/$stage.png
