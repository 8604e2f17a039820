source $::env(FLOW_DIR)/lib/common.tcl
source $flow/lib/scan.tcl
source $flow/lib/spares.tcl
load_stage power slow

# every switching port gets a buffer of its own, which also gives the
# partition's outputs the drive for the top's long nets
buffer_ports -inputs -outputs -buffer_cell $design(port_buffer)
keep_port_buffers

global_placement -timing_driven -density $design(place_density)
pair_ties $design(kept_cells)
scan_stitch $design(scan_chains)
join_partition_chains $design(partition_chains)
place_port_buffers
place_capture_registers
keep_in_bands $design(bands)
if {[info exists design(boxes)]} {
  keep_in_boxes $design(boxes)
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
report_design_area > $build/reports/place_area.rpt
save_stage place
