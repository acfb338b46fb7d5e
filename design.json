{
  "top": "gemv_slice",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/leading_zeros.sv",
    "rtl/fp_align.sv",
    "rtl/fp16_mul.sv",
    "rtl/fp_sum4.sv",
    "rtl/fp_pair.sv",
    "rtl/fp32_add.sv",
    "rtl/fp_merge.sv",
    "rtl/lane.sv",
    "rtl/act_buffer.sv",
    "rtl/idx_unpacker.sv",
    "rtl/table_store.sv",
    "rtl/result_packer.sv",
    "rtl/sequencer.sv",
    "rtl/axil_regs.sv",
    "rtl/gemv_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemv_slice_tb",
    "files": [
      "tb/gemv_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=east_ready",
      "+test=vector",
      "+test=tables",
      "+test=shapes",
      "+test=specials",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=axil"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gemv_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gemv_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}