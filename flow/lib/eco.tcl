set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
load_stage route {slow fast}

source $flow/$level/eco.tcl
save_stage eco

extract_wires
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage_timing eco
