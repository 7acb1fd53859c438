{
  "top": "adccal_part",
  "files": [
    "rtl/adccal_pkg.sv",
    "rtl/adccal_part.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/correction_lane.sv",
    "rtl/gearbox.sv",
    "rtl/lms_accumulator.sv",
    "rtl/lms_bank.sv",
    "rtl/lms_step.sv",
    "rtl/part_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_adc",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "sync_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adccal_tb",
    "files": [
      "rtl/adccal_top.sv",
      "rtl/alignment_buffer.sv",
      "rtl/cfg_decoder.sv",
      "rtl/clock_mux.sv",
      "rtl/ref_aligner.sv",
      "rtl/ref_capture.sv",
      "rtl/reset_phase.sv",
      "rtl/sram_128x64_2clk.sv",
      "rtl/sync_cell.sv",
      "rtl/trim_lane.sv",
      "rtl/trim_writer.sv",
      "models/fakeregfile_128x64.sv",
      "tb/adccal_model.sv",
      "tb/adccal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "instance": "dut.u_part0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/adccal_part/config.mk",
    "sdc": [
      "constraints/adccal_part.sdc"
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
