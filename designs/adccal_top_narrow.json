{
  "top": "adccal_top",
  "files": [
    "build/rel21/src/rtl/adccal_pkg.sv",
    "build/rel21/src/rtl/adccal_top.sv",
    "build/rel21/src/rtl/adccal_part.sv",
    "build/rel21/src/rtl/alignment_buffer.sv",
    "build/rel21/src/rtl/cfg_decoder.sv",
    "build/rel21/src/rtl/clock_divider.sv",
    "build/rel21/src/rtl/clock_gate.sv",
    "build/rel21/src/rtl/clock_mux.sv",
    "build/rel21/src/rtl/correction_lane.sv",
    "build/rel21/src/rtl/gearbox.sv",
    "build/rel21/src/rtl/lms_accumulator.sv",
    "build/rel21/src/rtl/lms_bank.sv",
    "build/rel21/src/rtl/lms_step.sv",
    "build/rel21/src/rtl/part_regs.sv",
    "build/rel21/src/rtl/ref_aligner.sv",
    "build/rel21/src/rtl/ref_capture.sv",
    "build/rel21/src/rtl/reset_phase.sv",
    "build/rel21/src/rtl/sram_128x64_2clk.sv",
    "build/rel21/src/rtl/sync_cell.sv",
    "build/rel21/src/rtl/trim_lane.sv",
    "build/rel21/src/rtl/trim_writer.sv",
    "models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_adc",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ck_scan",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "adccal_tb",
    "files": [
      "build/rel30/src/tb/adccal_model.sv",
      "build/rel30/src/tb/adccal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=reset +then=hold_reset",
      "+test=cal_reset +then=hold_ctrl",
      "+test=registers +then=cfg_err",
      "+test=latency +then=latency_write",
      "+test=converge +then=shift_phases",
      "+test=freeze +then=hold_long",
      "+test=ref_first +then=saturate",
      "+test=overload +then=cfg_err_reset",
      "+test=trims +then=hold_frame",
      "+test=windows +then=cal_reset_spacing",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/adccal_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "adccal_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adccal_top_narrow/config.mk",
    "sdc": [
      "constraints/adccal_top_1250.sdc"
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
