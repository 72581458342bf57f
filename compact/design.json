{
  "top": "tavistock",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/rf_64x64.sv",
    "build/eco/src/rtl/interp_taps.sv",
    "build/eco/src/rtl/interp_read.sv",
    "build/eco/src/rtl/interp_align.sv",
    "build/eco/src/rtl/interp_compensate.sv",
    "build/eco/src/rtl/interp_vertical.sv",
    "build/eco/src/rtl/interp_horizontal.sv",
    "build/eco/src/rtl/interp_pipe.sv",
    "build/eco/src/rtl/win_fill.sv",
    "build/eco/src/rtl/src_buf.sv",
    "build/eco/src/rtl/anchor_store.sv",
    "build/eco/src/rtl/direct_mv.sv",
    "build/eco/src/rtl/pred_buf.sv",
    "build/eco/src/rtl/sad_tree.sv",
    "build/eco/src/rtl/mv_cost.sv",
    "build/eco/src/rtl/ranker.sv",
    "build/eco/src/rtl/res_out.sv",
    "build/eco/src/rtl/desc_in.sv",
    "build/eco/src/rtl/mb_seq.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/tavistock.sv"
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
      "build/eco/src/tb/tavistock_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/tavistock_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_compact.mk",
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
