{
  "top": "tdec",
  "files": [
    "rtl/tdec_sync.sv",
    "rtl/tdec_rstsync.sv",
    "rtl/tdec_clkgate.sv",
    "rtl/tdec_sram.sv",
    "rtl/tdec_clkrst.sv",
    "rtl/tdec_regs.sv",
    "rtl/tdec_tonemap.sv",
    "rtl/tdec_demap.sv",
    "rtl/tdec_combine.sv",
    "rtl/tdec_chbuf.sv",
    "rtl/tdec_ilv.sv",
    "rtl/tdec_xbar.sv",
    "rtl/tdec_acs.sv",
    "rtl/tdec_siso.sv",
    "rtl/tdec_nii.sv",
    "rtl/tdec_iter.sv",
    "rtl/tdec_out.sv",
    "rtl/tdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mods +seed=1",
      "+test=rates",
      "+test=robo",
      "+test=perm3",
      "+test=frames",
      "+test=early +stall=15000",
      "+test=early_cap +verilator+rand+reset+2 +verilator+seed+4",
      "+test=backpressure +case=workload +seed=3 +stall=15000",
      "+test=core_reset +case=lowsnr +seed=5",
      "+test=apb_reset +seed=9",
      "+test=random +case=lowsnr +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
