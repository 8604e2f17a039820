# The routed ECO in shift mode, run with the shift constraints as SDC.
# ECO_SHIFT=repair: the first pass, on the routed database, repairs hold
# alone and saves eco_shift, which the functional pass starts from.
# ECO_SHIFT=report: times the final database in shift mode, on the
# functional pass's parasitics, into reports/eco_shift_timing.rpt.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
source $flow/$level/eco.tcl
source $flow/lib/corners.tcl
source $flow/lib/clock_layers.tcl
source $flow/lib/eco_timing.tcl

switch -- $::env(ECO_SHIFT) {
  repair {
    load_stage route {slow fast}
    eco_repair_timing $eco(setup_margin) $eco(hold_margin) eco_shift 0
    save_stage eco_shift
  }
  report {
    load_stage eco {slow fast}
    read_corner_parasitics $build/eco.spef
    report_stage_timing eco_shift
  }
  default {
    error "eco_shift: ECO_SHIFT is $::env(ECO_SHIFT), not repair or report"
  }
}
