include = "signoff/ifp_partition.limits.toml"
design = "designs/ifp_partition.json"

[files]
synth = "build/ifp_partition/1_synth.v"
def = "build/ifp_partition/6_final.def"
gds = "build/ifp_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifp_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_partition_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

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
