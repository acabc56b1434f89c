{
  "top": "dint",
  "files": [
    "rtl/dint_apb.sv",
    "rtl/dint_asm.sv",
    "rtl/dint_asm_gen.sv",
    "rtl/dint_asm_load.sv",
    "rtl/dint_asm_win.sv",
    "rtl/dint_csr.sv",
    "rtl/dint_csr_counter.sv",
    "rtl/dint_icg.sv",
    "rtl/dint_lane.sv",
    "rtl/dint_pack.sv",
    "rtl/dint_pgm.sv",
    "rtl/dint_rstsync.sv",
    "rtl/dint_sram.sv",
    "rtl/dint_sync.sv",
    "rtl/dint_tx.sv",
    "rtl/dint_wft.sv",
    "rtl/dint.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rxclk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rxclk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dint_tb",
    "files": [
      "model/dint_model_pkg.sv",
      "tb/dint_tb_pkg.sv",
      "tb/dint_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/window_cases.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=short",
      "+test=commit",
      "+test=release",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=credit",
      "+test=clock_stop",
      "+test=malformed",
      "+test=storage",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dint_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dint_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
