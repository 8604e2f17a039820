source $::env(FLOW_DIR)/lib/common.tcl
source $flow/lib/scan.tcl
load_stage power slow
apply_kit_rules
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# every switching port gets a buffer of its own, which also gives the
# partition's outputs the drive for the top's long nets
buffer_ports -inputs -outputs -buffer_cell $design(port_buffer)

global_placement -timing_driven -density $design(place_density)
scan_stitch $design(scan_chains)
place_capture_registers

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
