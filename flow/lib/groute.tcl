set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
source $flow/lib/scan.tcl
load_stage clock {slow fast}
source $flow/$level/route.tcl

global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_first

# repair on global routes, with the routes of moved cells redone
global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
repair_timing -setup -skip_pin_swap -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
global_route -end_incremental

repair_antennas $kit(antenna_cell) -ratio_margin 30
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage_timing groute
save_stage groute
