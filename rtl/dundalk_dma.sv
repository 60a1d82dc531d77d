// Dundalk-DMA multi-stream DMA writer, flat block top level.
module dundalk_dma
  import dundalk_pkg::*;
#(
  parameter int NUM_STREAMS = 6
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         pcie_gen5_clk,
  input  logic         pcie_gen4_clk,
  input  logic         pcie_rst_n,
  input  logic         det_25g_clk,
  input  logic         det_10g_clk,
  input  logic         det_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // WEST PORT
  input  logic [255:0] det_tdata,
  input  logic [31:0]  det_tkeep,
  input  logic [3:0]   det_tid,
  input  logic [31:0]  det_tuser,
  input  logic         det_tlast,
  input  logic         det_tvalid,
  output logic         det_tready,

  // EAST PORT
  output logic [255:0] pcie_rq_tdata,
  output logic [127:0] pcie_rq_thdr,
  output logic [7:0]   pcie_rq_tkeep,
  output logic         pcie_rq_tlast,
  output logic         pcie_rq_tvalid,
  input  logic         pcie_rq_tready,
  input  logic [255:0] pcie_cpl_tdata,
  input  logic [95:0]  pcie_cpl_thdr,
  input  logic [7:0]   pcie_cpl_tkeep,
  input  logic         pcie_cpl_tlast,
  input  logic         pcie_cpl_tvalid,
  output logic         pcie_cpl_tready,

  // SOUTH PORT
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [1:0]   irq
);

  localparam int S = NUM_STREAMS;

  // Clocks and resets
  logic                 clk_core;
  logic                 rst_core;
  logic                 clk_det;
  logic                 rst_det;
  logic                 clk_apb;
  logic                 rst_apb_bus;
  logic                 rst_apb_cfg;
  logic                 core_en_a;
  logic                 core_en_b;
  logic                 det_en_a;
  logic                 det_en_b;
  logic                 rate_half;
  logic                 rate_ready;

  // Ingest to block builder
  logic                 ing_valid;
  logic                 ing_ready;
  logic [255:0]         ing_data;
  logic [3:0]           ing_tid;
  logic [31:0]          ing_tuser;
  logic                 ing_first;
  logic                 ing_last;
  logic                 ing_empty;
  logic [4:0]           ing_lo;
  logic [4:0]           ing_hi;
  logic                 ing_det_rst;

  // Block builder to realigner
  logic                 adm_valid;
  logic                 adm_ready;
  logic [3:0]           adm_stream;
  logic [1:0]           adm_kind;
  logic [255:0]         adm_data;
  logic [4:0]           adm_lo;
  logic [4:0]           adm_hi;
  logic                 adm_none;
  logic                 adm_first;
  logic                 adm_last;
  logic [31:4]          adm_pos;
  logic [CW-1:0]        adm_close_info;

  // Realigner to stream buffer
  logic                 rl_valid;
  logic                 rl_ready;
  logic [3:0]           rl_stream;
  logic [1:0]           rl_kind;
  logic                 rl_two;
  logic [31:5]          rl_pos;
  logic [255:0]         rl_data0;
  logic [255:0]         rl_data1;
  logic [CW-1:0]        rl_close_info;

  // Closing jobs and table beats
  logic                 cj_valid;
  logic                 cj_ready;
  logic [CW-1:0]        cj_info;
  logic [4:0]           cj_slot_table;
  logic [2:0]           cj_beat_table;
  logic [4:0]           cj_slot_trailer;
  logic [2:0]           cj_beat_trailer;
  logic                 tb_valid;
  logic                 tb_ready;
  logic [4:0]           tb_slot;
  logic [2:0]           tb_beat;
  logic [255:0]         tb_data;

  // Stream buffer to write engine
  logic [S-1:0]         head_ready;
  logic [S-1:0][4:0]    head_slot;
  logic [S-1:0][31:8]   head_window;
  logic [S-1:0][2:0]    head_first;
  logic [S-1:0][2:0]    head_last;
  logic [S-1:0]         head_block_end;
  logic                 pop_valid;
  logic [3:0]           pop_stream;
  logic                 rd_en;
  logic [4:0]           rd_slot;
  logic [2:0]           rd_beat;
  logic [255:0]         rd_data;
  logic [S-1:0]         stream_idle;
  logic [S-1:0]         stream_open_only;
  logic [S-1:0]         stream_discard;
  logic [S-1:0]         stream_close;
  logic [S-1:0]         close_sent;

  // Registers and stream state
  logic [S-1:0]         stream_enable;
  logic [S-1:0][3:0]    ring_log2;
  logic [S-1:0][63:5]   desc_base;
  logic [S-1:0][63:2]   wptr_addr;
  logic [15:0]          timeout;
  logic [7:0]           idle_limit;
  logic [S-1:0][31:5]   rd_ptr;
  logic [S-1:0]         flush_req;
  logic [S-1:0]         rearm_req;
  logic [S-1:0][31:0]   wr_ptr;
  logic [S-1:0][15:0]   block_number;
  logic [S-1:0]         stream_err;
  logic [S-1:0]         stream_lost;
  logic [S-1:0]         stream_drained;
  logic [S-1:0]         front_busy;
  logic [S-1:0][1:0]    err_cause;
  logic [S-1:0]         block_open;
  logic [S-1:0]         evt_pulse;
  logic [S-1:0]         err_pulse;
  logic [S-1:0]         drop_pulse;
  logic [S-1:0]         lenerr_pulse;
  logic                 badtid_pulse;
  logic                 cpl_unexp_pulse;

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // CLOCKING

  dundalk_clk_mux u_core_clk (
    .clk_a(pcie_gen5_clk),
    .clk_b(pcie_gen4_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .sel_b(rate_half),
    .rst_async(~pcie_rst_n),
    .clk_out(clk_core),
    .rst(rst_core),
    .en_a(core_en_a),
    .en_b(core_en_b)
  );

  dundalk_clk_mux u_det_clk (
    .clk_a(det_25g_clk),
    .clk_b(det_10g_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .sel_b(rate_half),
    .rst_async(~det_rst_n | ~pcie_rst_n),
    .clk_out(clk_det),
    .rst(rst_det),
    .en_a(det_en_a),
    .en_b(det_en_b)
  );

  dundalk_clk_mux_apb u_apb_clk (
    .clk_in(apb_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .bus_rst_async(~apb_rst_n | ~pcie_rst_n),
    .cfg_rst_async(~pcie_rst_n),
    .clk_out(clk_apb),
    .rst_bus(rst_apb_bus),
    .rst_cfg(rst_apb_cfg)
  );

  // DATA PATH

  dundalk_ingest u_ingest (
    .clk_det(clk_det),
    .rst_det(rst_det),
    .det_rst_n(det_rst_n),
    .pcie_rst_n(pcie_rst_n),
    .scan_en(scan_en),
    .rate_ready(rate_ready),
    .det_tdata(det_tdata),
    .det_tkeep(det_tkeep),
    .det_tid(det_tid),
    .det_tuser(det_tuser),
    .det_tlast(det_tlast),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .clk(clk_core),
    .rst(rst_core),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_tid(ing_tid),
    .ing_tuser(ing_tuser),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .ing_empty(ing_empty),
    .ing_lo(ing_lo),
    .ing_hi(ing_hi),
    .ing_det_rst(ing_det_rst)
  );

  dundalk_block #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_block (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_tid(ing_tid),
    .ing_tuser(ing_tuser),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .ing_empty(ing_empty),
    .ing_lo(ing_lo),
    .ing_hi(ing_hi),
    .ing_det_rst(ing_det_rst),
    .adm_valid(adm_valid),
    .adm_ready(adm_ready),
    .adm_stream(adm_stream),
    .adm_kind(adm_kind),
    .adm_data(adm_data),
    .adm_lo(adm_lo),
    .adm_hi(adm_hi),
    .adm_none(adm_none),
    .adm_first(adm_first),
    .adm_last(adm_last),
    .adm_pos(adm_pos),
    .adm_close_info(adm_close_info),
    .cj_valid(cj_valid),
    .cj_ready(cj_ready),
    .cj_info(cj_info),
    .cj_slot_table(cj_slot_table),
    .cj_beat_table(cj_beat_table),
    .cj_slot_trailer(cj_slot_trailer),
    .cj_beat_trailer(cj_beat_trailer),
    .tb_valid(tb_valid),
    .tb_ready(tb_ready),
    .tb_slot(tb_slot),
    .tb_beat(tb_beat),
    .tb_data(tb_data),
    .stream_enable(stream_enable),
    .stream_err(stream_err),
    .stream_lost(stream_lost),
    .flush_req(flush_req),
    .idle_limit(idle_limit),
    .rearm_req(rearm_req),
    .rd_ptr(rd_ptr),
    .ring_log2(ring_log2),
    .wr_ptr(wr_ptr),
    .block_number(block_number),
    .drop_pulse(drop_pulse),
    .lenerr_pulse(lenerr_pulse),
    .badtid_pulse(badtid_pulse),
    .block_open(block_open),
    .front_busy(front_busy),
    .close_sent(close_sent)
  );

  dundalk_realign #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_realign (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .adm_valid(adm_valid),
    .adm_ready(adm_ready),
    .adm_stream(adm_stream),
    .adm_kind(adm_kind),
    .adm_data(adm_data),
    .adm_lo(adm_lo),
    .adm_hi(adm_hi),
    .adm_none(adm_none),
    .adm_first(adm_first),
    .adm_last(adm_last),
    .adm_pos(adm_pos),
    .adm_close_info(adm_close_info),
    .rl_valid(rl_valid),
    .rl_ready(rl_ready),
    .rl_stream(rl_stream),
    .rl_kind(rl_kind),
    .rl_two(rl_two),
    .rl_pos(rl_pos),
    .rl_data0(rl_data0),
    .rl_data1(rl_data1),
    .rl_close_info(rl_close_info)
  );

  dundalk_sbuf #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_sbuf (
    .clk(clk_core),
    .rst(rst_core),
    .rl_valid(rl_valid),
    .rl_ready(rl_ready),
    .rl_stream(rl_stream),
    .rl_kind(rl_kind),
    .rl_two(rl_two),
    .rl_pos(rl_pos),
    .rl_data0(rl_data0),
    .rl_data1(rl_data1),
    .rl_close_info(rl_close_info),
    .cj_valid(cj_valid),
    .cj_ready(cj_ready),
    .cj_info(cj_info),
    .cj_slot_table(cj_slot_table),
    .cj_beat_table(cj_beat_table),
    .cj_slot_trailer(cj_slot_trailer),
    .cj_beat_trailer(cj_beat_trailer),
    .tb_valid(tb_valid),
    .tb_ready(tb_ready),
    .tb_slot(tb_slot),
    .tb_beat(tb_beat),
    .tb_data(tb_data),
    .head_ready(head_ready),
    .head_slot(head_slot),
    .head_window(head_window),
    .head_first(head_first),
    .head_last(head_last),
    .head_block_end(head_block_end),
    .pop_valid(pop_valid),
    .pop_stream(pop_stream),
    .rd_en(rd_en),
    .rd_slot(rd_slot),
    .rd_beat(rd_beat),
    .rd_data(rd_data),
    .stream_idle(stream_idle),
    .stream_open_only(stream_open_only),
    .stream_discard(stream_discard),
    .stream_close(stream_close)
  );

  dundalk_wreng #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_wreng (
    .clk(clk_core),
    .rst(rst_core),
    .port_rst_n(pcie_rst_n),
    .pcie_rq_tdata(pcie_rq_tdata),
    .pcie_rq_thdr(pcie_rq_thdr),
    .pcie_rq_tkeep(pcie_rq_tkeep),
    .pcie_rq_tlast(pcie_rq_tlast),
    .pcie_rq_tvalid(pcie_rq_tvalid),
    .pcie_rq_tready(pcie_rq_tready),
    .pcie_cpl_tdata(pcie_cpl_tdata),
    .pcie_cpl_thdr(pcie_cpl_thdr),
    .pcie_cpl_tkeep(pcie_cpl_tkeep),
    .pcie_cpl_tlast(pcie_cpl_tlast),
    .pcie_cpl_tvalid(pcie_cpl_tvalid),
    .pcie_cpl_tready(pcie_cpl_tready),
    .head_ready(head_ready),
    .head_slot(head_slot),
    .head_window(head_window),
    .head_first(head_first),
    .head_last(head_last),
    .head_block_end(head_block_end),
    .pop_valid(pop_valid),
    .pop_stream(pop_stream),
    .rd_en(rd_en),
    .rd_slot(rd_slot),
    .rd_beat(rd_beat),
    .rd_data(rd_data),
    .stream_idle(stream_idle),
    .stream_open_only(stream_open_only),
    .stream_discard(stream_discard),
    .close_sent(close_sent),
    .close_landed(stream_close),
    .stream_enable(stream_enable),
    .ring_log2(ring_log2),
    .desc_base(desc_base),
    .wptr_addr(wptr_addr),
    .timeout(timeout),
    .rearm_req(rearm_req),
    .wr_ptr(wr_ptr),
    .block_number(block_number),
    .stream_err(stream_err),
    .stream_lost(stream_lost),
    .stream_drained(stream_drained),
    .err_cause(err_cause),
    .evt_pulse(evt_pulse),
    .err_pulse(err_pulse),
    .cpl_unexp_pulse(cpl_unexp_pulse)
  );

  // REGISTERS

  dundalk_regs #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_regs (
    .clk_apb(clk_apb),
    .rst_apb_bus(rst_apb_bus),
    .rst_apb_cfg(rst_apb_cfg),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .rate_half(rate_half),
    .rate_ready(rate_ready),
    .core_en_a(core_en_a),
    .core_en_b(core_en_b),
    .det_en_a(det_en_a),
    .det_en_b(det_en_b),
    .clk(clk_core),
    .rst(rst_core),
    .stream_enable(stream_enable),
    .ring_log2(ring_log2),
    .desc_base(desc_base),
    .wptr_addr(wptr_addr),
    .timeout(timeout),
    .idle_limit(idle_limit),
    .rd_ptr(rd_ptr),
    .flush_req(flush_req),
    .rearm_req(rearm_req),
    .wr_ptr(wr_ptr),
    .stream_err(stream_err),
    .err_cause(err_cause),
    .block_open(block_open),
    .front_busy(front_busy),
    .stream_drained(stream_drained),
    .evt_pulse(evt_pulse),
    .err_pulse(err_pulse),
    .drop_pulse(drop_pulse),
    .lenerr_pulse(lenerr_pulse),
    .badtid_pulse(badtid_pulse),
    .cpl_unexp_pulse(cpl_unexp_pulse)
  );

endmodule
