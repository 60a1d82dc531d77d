{
  "top": "dundalk_dma",
  "files": [
    "rtl/dundalk_pkg.sv",
    "rtl/lib/clk_and2.sv",
    "rtl/lib/clk_or3.sv",
    "rtl/lib/clk_gate.sv",
    "rtl/lib/sync2.sv",
    "rtl/lib/sync2_rst.sv",
    "rtl/lib/sram_2clk_64x64.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/dundalk_clk_mux.sv",
    "rtl/dundalk_clk_mux_apb.sv",
    "rtl/dundalk_ingest.sv",
    "rtl/dundalk_block_front.sv",
    "rtl/dundalk_block_back.sv",
    "rtl/dundalk_block_emit.sv",
    "rtl/dundalk_block_idle.sv",
    "rtl/dundalk_block.sv",
    "rtl/dundalk_realign.sv",
    "rtl/dundalk_sbuf_bank.sv",
    "rtl/dundalk_sbuf.sv",
    "rtl/dundalk_wreng_rr.sv",
    "rtl/dundalk_wreng_stream.sv",
    "rtl/dundalk_wreng_cpl.sv",
    "rtl/dundalk_wreng_rq.sv",
    "rtl/dundalk_wreng.sv",
    "rtl/dundalk_regs_core.sv",
    "rtl/dundalk_regs.sv",
    "rtl/dundalk_dma.sv"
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
      "tb/dundalk_ref_pkg.sv",
      "tb/dundalk_pcie_model.sv",
      "tb/dundalk_det_driver.sv",
      "tb/dundalk_apb_master.sv",
      "tb/dundalk_tb.sv"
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
  "model": "tb/dundalk_ref_pkg.sv",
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