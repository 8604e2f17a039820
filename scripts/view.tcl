set level $::env(LEVEL)
set stage $::env(STAGE)
set build $::env(BUILD_DIR)/$level
source $::env(KIT_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef [concat $kit(macro_lefs) $design(extra_lefs)] {
  read_lef $lef
}
read_def $build/$stage.def
