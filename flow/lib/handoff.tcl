set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
set corner $::env(CORNER)
set out $::env(OUT)
load_stage eco $corner

# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same wires and differs from the others only in its cells' timing.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

if {$corner ne "slow"} {
  exit
}
write_verilog $out/$level.v
write_sdc -map_hpins $out/${level}_func.sdc
write_abstract_lef -bloat_occupied_layers $out/$level.lef
