source $::env(FLOW_DIR)/lib/common.tcl
source $flow/lib/scan.tcl

read_physical_views
read_timing_views slow
read_verilog $build/synth/synth.v
link_design $design(top)

set die [list 0 0 $design(width) $design(height)]
set margin_east [expr {[info exists design(margin_east)] ? $design(margin_east) : $design(margin_x)}]
set core [list $design(margin_x) $design(margin_y) [expr {$design(width) - $margin_east}] [expr {$design(height) - $design(margin_y)}]]
initialize_floorplan -die_area $die -core_area $core -site $kit(site)
source $flow/lib/tracks.tcl
source $flow/$level/floorplan.tcl

scan_replace $design(scan_enable)
connect_gate_test_enables $design(scan_enable) $design(test_mode)

# the top's crossing exceptions name flops that the swap above replaces, so
# the constraints are read after it
read_constraints

source $flow/lib/spares.tcl
place_spares
keep_cells $design(kept_cells)

apply_kit_rules
report_stage_timing floorplan
save_stage floorplan
