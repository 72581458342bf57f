{
  "top": "tavistock",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/rf_64x64.sv",
    "rtl/interp_taps.sv",
    "rtl/interp_read.sv",
    "rtl/interp_align.sv",
    "rtl/interp_compensate.sv",
    "rtl/interp_vertical.sv",
    "rtl/interp_horizontal.sv",
    "rtl/interp_pipe.sv",
    "rtl/win_fill.sv",
    "rtl/src_buf.sv",
    "rtl/anchor_store.sv",
    "rtl/direct_mv.sv",
    "rtl/pred_buf.sv",
    "rtl/sad_tree.sv",
    "rtl/mv_cost.sv",
    "rtl/ranker.sv",
    "rtl/res_out.sv",
    "rtl/desc_in.sv",
    "rtl/mb_seq.sv",
    "rtl/csr.sv",
    "rtl/reg_port.sv",
    "rtl/mbist.sv",
    "rtl/tavistock.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tavistock_tb",
    "files": [
      "tb/tavistock_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=latency",
      "+test=stalls",
      "+test=edges",
      "+test=direct",
      "+test=regs",
      "+test=mbist",
      "+test=mbist +stuck_macro=u_anchor_1",
      "+test=mbist +stuck_macro=u_",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tavistock_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tavistock_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_budget_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
