{
  "top": "srif",
  "files": [
    "rtl/srif_sram_256x128.sv",
    "rtl/srif_sram_256x64.sv",
    "rtl/srif_clock_gate.sv",
    "rtl/srif_sync.sv",
    "rtl/srif_reset_sync.sv",
    "rtl/srif_imu_link.sv",
    "rtl/srif_cfg.sv",
    "rtl/srif_ingest.sv",
    "rtl/srif_preint_program.sv",
    "rtl/srif_preint.sv",
    "rtl/srif_boundary.sv",
    "rtl/srif_rotation_cell.sv",
    "rtl/srif_backsub.sv",
    "rtl/srif_sequencer.sv",
    "rtl/srif.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "clk_imu",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_imu_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srif_tb",
    "files": [
      "tb/srif_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=zero_pivot",
      "+test=imu_block",
      "+test=marginalize",
      "+test=solve",
      "+test=cfg",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_imu",
      "+test=solve_open_frame",
      "+test=staging_full_keyframe"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srif_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
