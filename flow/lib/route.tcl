set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
load_stage groute {slow fast}
source $flow/lib/clock_layers.tcl

# fillers go in before detailed routing; decap cells are left out, because
# they break the kit's Metal1 spacing beside routed wires
filler_placement $kit(fillers)
global_connect
check_placement -verbose

route_clock_first $build/reports/route_drc.rpt $build/reports/route_clock_drc.rpt 6
check_antennas -report_file $build/reports/route_antenna.rpt
save_stage route

# extraction drops the router's patches, so it follows the save
extract_wires
write_spef $build/route.spef
read_spef $build/route.spef
report_stage_timing route
