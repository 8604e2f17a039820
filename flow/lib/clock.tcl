source $::env(FLOW_DIR)/lib/common.tcl
source $flow/lib/scan.tcl
load_stage place {slow fast}

# the level's own trees
source $flow/$level/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew_tree.rpt

# memories ahead of their capture registers, each by at most its limit,
# the first pattern that matches its name counting
foreach memory [find_macros $clock(memories)] {
  foreach {pattern limit} $clock(memory_advance) {
    if {[string match $pattern [$memory getName]]} {
      advance_memory_clock $memory $limit
      break
    }
  }
}
detailed_placement

# Port delays count from the mean arrival of the built tree, so the
# constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $clock(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.rpt
report_memory_clocks $build/reports/memory_clocks.rpt
report_stage_timing clock
save_stage clock
