set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
source $flow/lib/scan.tcl
source $flow/lib/clock_layers.tcl
load_stage clock {slow fast}
source $flow/$level/route.tcl

# Global routing found room across the memories on layers that their
# obstructions cover whole, and a net at the top was timed straight across
# the merge buffer (0.07 pF) where detailed routing led it 950 um round.
# Those layers get no capacity over such a macro.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set covered {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
        && double([$obstruction getDX]) * [$obstruction getDY] >= 0.99 * $area} {
      lappend covered [$layer getName]
    }
  }
  foreach layer [lsort -unique $covered] {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_first

# repair on global routes, with the routes of moved cells redone
global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
repair_timing -setup -skip_pin_swap -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
buffer_memory_clocks $route(memory_leads)
detailed_placement
align_clock_cells
global_route -end_incremental

# The incremental update still led a net that repair had moved (_01870_ at
# the top) straight across the merge buffer, so a full route and a second
# repair follow.
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_second
global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
repair_timing -setup -skip_pin_swap -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
align_clock_cells
global_route -end_incremental

repair_antennas $kit(antenna_cell) -ratio_margin 30
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage_timing groute
save_stage groute
