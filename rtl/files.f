rtl/dundalk_pkg.sv
rtl/lib/clk_and2.sv
rtl/lib/clk_or3.sv
rtl/lib/clk_gate.sv
rtl/lib/sync2.sv
rtl/lib/sync2_rst.sv
rtl/lib/sram_2clk_64x64.sv
rtl/lib/sram_256x32.sv
rtl/lib/sram_64x256.sv
rtl/lib/sram_128x64.sv
rtl/dundalk_clk_mux.sv
rtl/dundalk_clk_mux_apb.sv
rtl/dundalk_ingest.sv
rtl/dundalk_block_front.sv
rtl/dundalk_block_back.sv
rtl/dundalk_block_emit.sv
rtl/dundalk_block_idle.sv
rtl/dundalk_block.sv
rtl/dundalk_realign.sv
rtl/dundalk_sbuf_bank.sv
rtl/dundalk_sbuf.sv
rtl/dundalk_wreng_rr.sv
rtl/dundalk_wreng_stream.sv
rtl/dundalk_wreng_cpl.sv
rtl/dundalk_wreng_rq.sv
rtl/dundalk_wreng.sv
rtl/dundalk_regs_core.sv
rtl/dundalk_regs.sv
rtl/dundalk_dma.sv
