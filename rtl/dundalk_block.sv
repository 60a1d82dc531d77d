// Block builder that admits fragments, closes blocks and appends their table and trailer beats.
module dundalk_block
  import dundalk_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // INGEST FIFO
  input  logic                          ing_valid,
  output logic                          ing_ready,
  input  logic [255:0]                  ing_data,
  input  logic [SW-1:0]                 ing_tid,
  input  logic [31:0]                   ing_tuser,
  input  logic                          ing_first,
  input  logic                          ing_last,
  input  logic                          ing_empty,
  input  logic [4:0]                    ing_lo,
  input  logic [4:0]                    ing_hi,
  input  logic                          ing_det_rst,

  // ADMITTED BEATS AND COMMANDS
  output logic                          adm_valid,
  input  logic                          adm_ready,
  output logic [SW-1:0]                 adm_stream,
  output logic [1:0]                    adm_kind,
  output logic [255:0]                  adm_data,
  output logic [4:0]                    adm_lo,
  output logic [4:0]                    adm_hi,
  output logic                          adm_none,
  output logic                          adm_first,
  output logic                          adm_last,
  output logic [31:4]                   adm_pos,
  output logic [CW-1:0]                 adm_close_info,

  // CLOSING JOBS FROM THE STREAM BUFFER
  input  logic                          cj_valid,
  output logic                          cj_ready,
  input  logic [CW-1:0]                 cj_info,
  input  logic [4:0]                    cj_slot_table,
  input  logic [2:0]                    cj_beat_table,
  input  logic [4:0]                    cj_slot_trailer,
  input  logic [2:0]                    cj_beat_trailer,
  output logic                          tb_valid,
  input  logic                          tb_ready,
  output logic [4:0]                    tb_slot,
  output logic [2:0]                    tb_beat,
  output logic [255:0]                  tb_data,

  // STREAM CONFIGURATION AND EVENTS
  input  logic [NUM_STREAMS-1:0]        stream_enable,
  input  logic [NUM_STREAMS-1:0]        stream_err,
  input  logic [NUM_STREAMS-1:0]        stream_lost,
  input  logic [NUM_STREAMS-1:0]        flush_req,
  input  logic [7:0]                    idle_limit,
  input  logic [NUM_STREAMS-1:0]        rearm_req,
  input  logic [NUM_STREAMS-1:0][31:5]  rd_ptr,
  input  logic [NUM_STREAMS-1:0][3:0]   ring_log2,
  input  logic [NUM_STREAMS-1:0][31:0]  wr_ptr,
  input  logic [NUM_STREAMS-1:0][15:0]  block_number,   // next block after a re-arm
  output logic [NUM_STREAMS-1:0]        drop_pulse,
  output logic [NUM_STREAMS-1:0]        lenerr_pulse,
  output logic                          badtid_pulse,
  output logic [NUM_STREAMS-1:0]        block_open,
  output logic [NUM_STREAMS-1:0]        front_busy,
  output logic [NUM_STREAMS-1:0]        close_sent      // a block close leaves the front
);

  // FLUSH REQUESTS
  logic [NUM_STREAMS-1:0] beat;
  logic [NUM_STREAMS-1:0] idle_req;
  logic [NUM_STREAMS-1:0] flush_any;

  // FRONT TO EMITTER
  logic                 emit_room;
  logic                 item_valid;
  logic [SW-1:0]        item_stream;
  logic                 item_close;
  logic                 item_close_after;
  logic [31:5]          item_close_pos;
  logic [CW-1:0]        item_close_info;
  logic                 item_discard;
  logic                 item_beat;
  logic [255:0]         item_data;
  logic [4:0]           item_lo;
  logic [4:0]           item_hi;
  logic                 item_none;
  logic                 item_first;
  logic                 item_last;
  logic [31:4]          item_pos;
  logic [11:0]          item_fill;

  // FRONT TO BACK
  logic                 job_room;
  logic                 job_push;
  logic [SW-1:0]        job_stream;
  logic [4:0]           job_row;
  logic [4:0]           job_count;
  logic [31:0]          job_held;
  logic                 job_done;
  logic [SW-1:0]        job_done_stream;

  // TABLE PORT
  logic                 entry_write;
  logic [7:0]           entry_addr;
  logic [31:0]          entry_data;
  logic                 write_valid;
  logic [7:0]           write_addr;
  logic [31:0]          write_data;
  logic                 read_request;
  logic [7:0]           read_addr;
  logic                 read_grant;
  logic [31:0]          read_data;

  // IDLE FLUSH

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_beat
    assign beat[s] = ing_valid & ing_ready & (ing_tid == SW'(s));
    assign close_sent[s] = job_push & (job_stream == SW'(s));
  end

  dundalk_block_idle #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_idle (
    .clk(clk),
    .rst(rst),
    .idle_limit(idle_limit),
    .beat(beat),
    .stream_enable(stream_enable),
    .stream_err(stream_err),
    .block_open(block_open),
    .idle_req(idle_req)
  );

  assign flush_any = flush_req | idle_req;

  dundalk_block_front #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_front (
    .clk(clk),
    .rst(rst),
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
    .stream_enable(stream_enable),
    .stream_err(stream_err),
    .stream_lost(stream_lost),
    .flush_req(flush_any),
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
    .emit_room(emit_room),
    .item_valid(item_valid),
    .item_stream(item_stream),
    .item_close(item_close),
    .item_close_after(item_close_after),
    .item_close_pos(item_close_pos),
    .item_close_info(item_close_info),
    .item_discard(item_discard),
    .item_beat(item_beat),
    .item_data(item_data),
    .item_lo(item_lo),
    .item_hi(item_hi),
    .item_none(item_none),
    .item_first(item_first),
    .item_last(item_last),
    .item_pos(item_pos),
    .item_fill(item_fill),
    .table_write(entry_write),
    .table_addr(entry_addr),
    .table_data(entry_data),
    .job_room(job_room),
    .job_push(job_push),
    .job_stream(job_stream),
    .job_row(job_row),
    .job_count(job_count),
    .job_held(job_held),
    .job_done(job_done),
    .job_done_stream(job_done_stream)
  );

  dundalk_block_emit u_emit (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .emit_room(emit_room),
    .item_valid(item_valid),
    .item_stream(item_stream),
    .item_close(item_close),
    .item_close_after(item_close_after),
    .item_close_pos(item_close_pos),
    .item_close_info(item_close_info),
    .item_discard(item_discard),
    .item_beat(item_beat),
    .item_data(item_data),
    .item_lo(item_lo),
    .item_hi(item_hi),
    .item_none(item_none),
    .item_first(item_first),
    .item_last(item_last),
    .item_pos(item_pos),
    .item_fill(item_fill),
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
    .adm_close_info(adm_close_info)
  );

  dundalk_block_back u_back (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_room(job_room),
    .job_push(job_push),
    .job_stream(job_stream),
    .job_row(job_row),
    .job_count(job_count),
    .job_held(job_held),
    .job_done(job_done),
    .job_done_stream(job_done_stream),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .read_data(read_data),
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
    .tb_data(tb_data)
  );

  // TABLE PORT
  // Entry writes are registered once and always win the port, so the front never waits for
  // the back; the back reads in the cycles that are left.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= entry_write;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      write_addr <= entry_addr;
      write_data <= entry_data;
    end
  end

  assign read_grant = read_request && !write_valid;

  sram_256x32 u_table (
    .clk(clk),
    .ce(write_valid || read_grant),
    .we(write_valid),
    .addr(write_valid ? write_addr : read_addr),
    .wdata(write_data),
    .rdata(read_data)
  );

endmodule
