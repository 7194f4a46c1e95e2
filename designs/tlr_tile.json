{
  "top": "tlr_tile",
  "files": [
    "rtl/tlr_pkg.sv",
    "rtl/tlr_clock_gate.sv",
    "rtl/tlr_tile_capture.sv",
    "rtl/tlr_tile_fifo.sv",
    "rtl/tlr_tile_stepper.sv",
    "rtl/tlr_tile_span.sv",
    "rtl/tlr_tile_merge.sv",
    "rtl/tlr_tile_record_queue.sv",
    "rtl/tlr_tile_return.sv",
    "rtl/tlr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlr_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/tlr_sram.sv",
      "rtl/tlr_reset.sv",
      "rtl/tlr_in.sv",
      "rtl/tlr_expand.sv",
      "rtl/tlr_bound.sv",
      "rtl/tlr_setup.sv",
      "rtl/tlr_admit.sv",
      "rtl/tlr_disp.sv",
      "rtl/tlr_return.sv",
      "rtl/tlr_strip_q.sv",
      "rtl/tlr_out.sv",
      "rtl/tlr_collect.sv",
      "rtl/tlr_axi.sv",
      "rtl/tlr.sv",
      "tb/tlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_c0_r0",
    "plusargs": [
      "+test=workload",
      "+case=flat_edges,wide_caps,multi_step,untouched",
      "+case=idle,one_column"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tlr_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
