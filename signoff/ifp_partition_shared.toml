# ifp_partition: the part of the sign-off configuration that both speed grades
# share (specification, section "Speed grades"); signoff/ifp_partition.toml
# (130 MHz) and signoff/ifp_partition_140.toml (140 MHz) include it beside
# their own limits, design file and constraints

# another build folder: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ifp_partition/synth/synth.v"
def = "$build/ifp_partition/eco.def"
gds = "$build/ifp_partition/eco.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the top's bench, which tests the partition in place, holds the merge buffer
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# budgets from the top's return path and its registered partition ports
[[timing.port]]
name = ["beat_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[allow]]
what = "constant_output"
names = ["spec_tag[3]"]
reason = "bit 3 of the spectrum tag is specified as 0; the tag names one of eight pixels"

# the equivalence proof of the final netlist (tools/equiv) covers these registers
[[retimed]]
registers = ["g_lane[0].u_lane.u_cordic.*", "g_lane[0].u_lane.u_reader.*", "g_lane[0].u_lane.u_scale.*"]
reason = "synthesis merges and recodes the valid and hold registers behind the lane's gated pipeline clock; the equivalence checker proves the final netlist equal to the RTL, but the register-by-register check cannot pair them"

# the GDS stage draws metal and active fill, so the kit's density rules apply
[decks]
density = true
