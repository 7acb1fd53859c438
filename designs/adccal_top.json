{
  "top": "adccal_top",
  "files": [
    "rtl/adccal_pkg.sv",
    "rtl/adccal_top.sv",
    "rtl/adccal_part.sv",
    "rtl/alignment_buffer.sv",
    "rtl/cfg_decoder.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/correction_lane.sv",
    "rtl/gearbox.sv",
    "rtl/lms_accumulator.sv",
    "rtl/lms_bank.sv",
    "rtl/lms_step.sv",
    "rtl/part_regs.sv",
    "rtl/ref_aligner.sv",
    "rtl/ref_capture.sv",
    "rtl/reset_phase.sv",
    "rtl/sram_128x64_2clk.sv",
    "rtl/sync_cell.sv",
    "rtl/trim_lane.sv",
    "rtl/trim_writer.sv",
    "models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_adc",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
      "tb/adccal_model.sv",
      "tb/adccal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=cal_reset",
      "+test=registers",
      "+test=latency",
      "+test=converge",
      "+test=freeze",
      "+test=ref_first",
      "+test=overload",
      "+test=trims",
      "+test=windows",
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
    "config": "flow/adccal_top/config.mk",
    "sdc": [
      "constraints/adccal_top.sdc"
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
