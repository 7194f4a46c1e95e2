{
  "top": "tlr",
  "files": [
    "rtl/tlr_pkg.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/tlr_clock_gate.sv",
    "rtl/tlr_sram.sv",
    "rtl/tlr_tile_capture.sv",
    "rtl/tlr_tile_fifo.sv",
    "rtl/tlr_tile_stepper.sv",
    "rtl/tlr_tile_span.sv",
    "rtl/tlr_tile_merge.sv",
    "rtl/tlr_tile_record_queue.sv",
    "rtl/tlr_tile_return.sv",
    "rtl/tlr_tile.sv",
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
    "rtl/tlr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "aclk",
      "period_ns": 1.600,
      "target_ns": 1.600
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
      "tb/tlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+case=backpressure +bp_strip=30 +bp_prim=20 +seed=1",
      "+case=small_draws,one_band",
      "+case=edges,drop_gap,free_tile,margin,flat_edges,wide_caps,multi_step,untouched,min_width,drained_tile,close_run",
      "+case=commit +hold_strip",
      "+case=reset",
      "+case=idle,one_column",
      "+case=draw_rate",
      "+case=peak_flush",
      "+case=tall +bp_strip=20 +seed=2",
      "+case=backpressure +bp_strip=60 +bp_prim=50 +seed=7",
      "+case=backpressure +hold_strip +bp_prim=10 +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "tlr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tlr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
