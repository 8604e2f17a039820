# The functional pass of the routed ECO, on the shift mode's result
# (flow/lib/eco_shift.tcl).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
load_stage eco_shift {slow fast}

source $flow/$level/eco.tcl
source $flow/lib/corners.tcl
source $flow/lib/clock_layers.tcl
source $flow/lib/eco_timing.tcl
eco_repair_timing $eco(setup_margin) $eco(hold_margin)
save_stage eco

extract_wires
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage_timing eco

# each memory's clock against its capture registers on the final database,
# each corner on its own wires
read_corner_parasitics $build/eco.spef
report_memory_clocks $build/reports/memory_clocks_eco.rpt
