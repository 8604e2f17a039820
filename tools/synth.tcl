source $::env(KIT_DIR)/kit.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner, memories after the cells
foreach lib $kit(libs,slow) {
  read_liberty $lib
}
read_lef -tech $kit(tech_lef)
read_lef -library $kit(cell_lef)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhr* sg13g2_dllr*}

# registers pair by name with the RTL, so that the register check and the
# equivalence proof find every one of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none

foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
link_design $top

# instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the revision byte's tie cells stay, the unloaded one of each pair too
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

# register enables become clock gates, so that a register that holds is not
# clocked in every cycle; the flow ties each gate's test enable to test_mode
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
set_layout_estimate -no_port_buffers

synthesize -effort medium

write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
