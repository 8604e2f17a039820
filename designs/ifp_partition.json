{
  "top": "ifp_partition",
  "files": [
    "rtl/common/ifp_sram_512x64.sv",
    "rtl/common/ifp_sram_256x32.sv",
    "rtl/common/ifp_sram_256x16.sv",
    "rtl/common/ifp_clock_gate.sv",
    "rtl/partition/ifp_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 7.692, "target_ns": 7.692}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/ifp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ifp_partition_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
