{
  "top": "ifp_top",
  "files": [
    "rtl/common/ifp_clock_gate.sv",
    "rtl/common/ifp_reset_sync.sv",
    "rtl/common/ifp_sram_256x16.sv",
    "rtl/common/ifp_sram_256x32.sv",
    "rtl/common/ifp_sram_2p_512x32.sv",
    "rtl/common/ifp_sram_512x64.sv",
    "rtl/common/ifp_sync.sv",
    "rtl/partition/ifp_butterfly.sv",
    "rtl/partition/ifp_cordic.sv",
    "rtl/partition/ifp_corner_turn.sv",
    "rtl/partition/ifp_fft_engine.sv",
    "rtl/partition/ifp_lane.sv",
    "rtl/partition/ifp_lane_load.sv",
    "rtl/partition/ifp_lane_output.sv",
    "rtl/partition/ifp_lane_reader.sv",
    "rtl/partition/ifp_lane_scale.sv",
    "rtl/partition/ifp_partition.sv",
    "rtl/partition/ifp_spectrum_port.sv",
    "rtl/partition/ifp_twiddle_rom.sv",
    "rtl/partition/ifp_window_table.sv",
    "rtl/top/ifp_gather.sv",
    "rtl/top/ifp_group_queue.sv",
    "rtl/top/ifp_id_table.sv",
    "rtl/top/ifp_merge.sv",
    "rtl/top/ifp_regport.sv",
    "rtl/top/ifp_regport_core.sv",
    "rtl/top/ifp_revision.sv",
    "rtl/top/ifp_sensor_pipe.sv",
    "rtl/top/ifp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "sensor_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifp_top_tb",
    "files": [
      "tb/ifp_tb_revision.sv",
      "tb/ifp_tb_pkg.sv",
      "tb/ifp_frame_store.sv",
      "tb/ifp_stream_checker.sv",
      "tb/ifp_reg_driver.sv",
      "tb/ifp_sensor_checker.sv",
      "tb/ifp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=traffic +seed=3",
      "+test=resets +seed=4",
      "+test=random_start +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=handover +seed=6",
      "+test=latency +seed=7",
      "+test=test_mode +seed=8",
      "+test=busy +seed=9",
      "+test=stray +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ifp_model.py",
  "macros": [
    "ifp_partition",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ifp_top_func_140.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
