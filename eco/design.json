{
  "top": "dundalk_dma",
  "files": [
    "build/eco/src/rtl/dundalk_pkg.sv",
    "build/eco/src/rtl/lib/clk_and2.sv",
    "build/eco/src/rtl/lib/clk_or3.sv",
    "build/eco/src/rtl/lib/clk_gate.sv",
    "build/eco/src/rtl/lib/sync2.sv",
    "build/eco/src/rtl/lib/sync2_rst.sv",
    "build/eco/src/rtl/lib/sram_2clk_64x64.sv",
    "build/eco/src/rtl/lib/sram_256x32.sv",
    "build/eco/src/rtl/lib/sram_64x256.sv",
    "build/eco/src/rtl/lib/sram_128x64.sv",
    "build/eco/src/rtl/dundalk_clk_mux.sv",
    "build/eco/src/rtl/dundalk_clk_mux_apb.sv",
    "build/eco/src/rtl/dundalk_ingest.sv",
    "build/eco/src/rtl/dundalk_block_front.sv",
    "build/eco/src/rtl/dundalk_block_back.sv",
    "build/eco/src/rtl/dundalk_block_emit.sv",
    "build/eco/src/rtl/dundalk_block_idle.sv",
    "build/eco/src/rtl/dundalk_block.sv",
    "build/eco/src/rtl/dundalk_realign.sv",
    "build/eco/src/rtl/dundalk_sbuf_bank.sv",
    "build/eco/src/rtl/dundalk_sbuf.sv",
    "build/eco/src/rtl/dundalk_wreng_rr.sv",
    "build/eco/src/rtl/dundalk_wreng_stream.sv",
    "build/eco/src/rtl/dundalk_wreng_cpl.sv",
    "build/eco/src/rtl/dundalk_wreng_rq.sv",
    "build/eco/src/rtl/dundalk_wreng.sv",
    "build/eco/src/rtl/dundalk_regs_core.sv",
    "build/eco/src/rtl/dundalk_regs.sv",
    "build/eco/src/rtl/dundalk_dma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pcie_gen5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcie_gen4_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "det_25g_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "det_10g_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pcie_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "det_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dundalk_tb",
    "files": [
      "build/eco/src/tb/dundalk_ref_pkg.sv",
      "build/eco/src/tb/dundalk_pcie_model.sv",
      "build/eco/src/tb/dundalk_det_driver.sv",
      "build/eco/src/tb/dundalk_apb_master.sv",
      "build/eco/src/tb/dundalk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=short",
      "+test=switch",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=ring",
      "+test=errors",
      "+test=closing",
      "+test=backpressure",
      "+test=regs",
      "+test=soak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/dundalk_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dundalk_dma.cfg.tcl",
    "sdc": [
      "constraints/dundalk_dma_full.sdc",
      "constraints/dundalk_dma_half.sdc",
      "constraints/dundalk_dma_shift.sdc"
    ]
  },
  "goal": {
    "figure": "rq_beats_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
