{
  "top": "staghorn",
  "files": [
    "build/staghorn24/src/rtl/staghorn_pkg.sv",
    "build/staghorn24/src/rtl/staghorn_clock_gate.sv",
    "build/staghorn24/src/rtl/staghorn_sync.sv",
    "build/staghorn24/src/rtl/staghorn_reset_sync.sv",
    "build/staghorn24/src/rtl/staghorn_sram_512x64.sv",
    "build/staghorn24/src/rtl/staghorn_sram_256x64.sv",
    "build/staghorn24/src/rtl/staghorn_config.sv",
    "build/staghorn24/src/rtl/staghorn_unpacker.sv",
    "build/staghorn24/src/rtl/staghorn_frame_ctrl.sv",
    "build/staghorn24/src/rtl/staghorn_block_buffer.sv",
    "build/staghorn24/src/rtl/staghorn_sad_lane.sv",
    "build/staghorn24/src/rtl/staghorn_matcher.sv",
    "build/staghorn24/src/rtl/staghorn_subpixel.sv",
    "build/staghorn24/src/rtl/staghorn_shift_field.sv",
    "build/staghorn24/src/rtl/staghorn_line_banks.sv",
    "build/staghorn24/src/rtl/staghorn_tap_select.sv",
    "build/staghorn24/src/rtl/staghorn_warp.sv",
    "build/staghorn24/src/rtl/staghorn_out_fifo.sv",
    "build/staghorn24/src/rtl/staghorn_axis_out.sv",
    "build/staghorn24/src/rtl/staghorn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_disp",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_disp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "staghorn_tb",
    "files": [
      "build/staghorn24/src/tb/staghorn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=surfaces",
      "+test=backpressure +seed=7",
      "+test=back_to_back +then=late_abandon",
      "+test=borders",
      "+test=malformed +then=abandon",
      "+test=core_reset",
      "+test=disp_reset",
      "+test=both_resets",
      "+test=random_resets +seed=11",
      "+test=edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/staghorn_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_pair_cycles_1024",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
