set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
set mode $::env(MODE)
set out $::env(OUT)
read_timing_views slow
read_db $build/eco.odb

# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same wires, with the corner's capacitance scale in its unit
# (flow/lib/corners.tcl), as sign-off reads them.
source $flow/lib/corners.tcl
if {$mode eq "func"} {
  extract_wires
  write_spef $out/${level}_typ.spef
  foreach corner {slow fast} {
    file rename -force [corner_spef $out/${level}_typ.spef $corner] $out/${level}_$corner.spef
  }
}
read_spef $out/${level}_slow.spef

# The constraints place each port budget against the register nearest the
# mean clock arrival, so they are read once the wires are known. The written
# file names that register instead of the helper that found it.
read_constraints
write_sdc -map_hpins $out/${level}_$mode.sdc

if {$mode eq "func"} {
  write_verilog $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_supply.v
}
