{
  "top": "moco",
  "files": [
    "rtl/moco_sram_1024x64.sv",
    "rtl/moco_sram_512x64.sv",
    "rtl/moco_clock_gate.sv",
    "rtl/moco_sync.sv",
    "rtl/moco_reset_sync.sv",
    "rtl/moco_reset_retime.sv",
    "rtl/moco_input.sv",
    "rtl/moco_binning.sv",
    "rtl/moco_correlator_window.sv",
    "rtl/moco_correlator_lane.sv",
    "rtl/moco_correlator.sv",
    "rtl/moco_peak.sv",
    "rtl/moco_field_band.sv",
    "rtl/moco_field_slots.sv",
    "rtl/moco_field_stream.sv",
    "rtl/moco_field.sv",
    "rtl/moco_warp_decode.sv",
    "rtl/moco_warp_schedule.sv",
    "rtl/moco_warp_queue.sv",
    "rtl/moco_warp_gather.sv",
    "rtl/moco_warp_blend.sv",
    "rtl/moco_warp.sv",
    "rtl/moco_output.sv",
    "rtl/moco_record_write.sv",
    "rtl/moco_record_read.sv",
    "rtl/moco_record.sv",
    "rtl/moco.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "rec_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moco_tb",
    "files": [
      "tb/moco_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=notemplate",
      "+test=packets",
      "+test=short",
      "+test=resets",
      "+test=backpressure",
      "+test=template_timing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/moco_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/moco_func.sdc",
      "constraints/moco_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
