// Write engine: sends ready slots as posted writes, posts write pointers and keeps descriptor windows filled.
module dundalk_wreng
  import dundalk_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          port_rst_n,

  // STREAM BUFFER
  input  logic [NUM_STREAMS-1:0]        head_ready,
  input  logic [NUM_STREAMS-1:0][4:0]   head_slot,
  input  logic [NUM_STREAMS-1:0][31:8]  head_window,
  input  logic [NUM_STREAMS-1:0][2:0]   head_first,
  input  logic [NUM_STREAMS-1:0][2:0]   head_last,
  input  logic [NUM_STREAMS-1:0]        head_block_end,
  output logic                          pop_valid,
  output logic [3:0]                    pop_stream,
  output logic                          rd_en,
  output logic [4:0]                    rd_slot,
  output logic [2:0]                    rd_beat,
  input  logic [255:0]                  rd_data,
  input  logic [NUM_STREAMS-1:0]        stream_idle,
  input  logic [NUM_STREAMS-1:0]        stream_open_only,
  input  logic [NUM_STREAMS-1:0]        stream_discard,
  input  logic [NUM_STREAMS-1:0]        close_sent,
  input  logic [NUM_STREAMS-1:0]        close_landed,

  // REGISTERS
  input  logic [NUM_STREAMS-1:0]        stream_enable,
  input  logic [NUM_STREAMS-1:0][3:0]   ring_log2,
  input  logic [NUM_STREAMS-1:0][63:5]  desc_base,
  input  logic [NUM_STREAMS-1:0][63:2]  wptr_addr,
  input  logic [15:0]                   timeout,
  input  logic [NUM_STREAMS-1:0]        rearm_req,
  output logic [NUM_STREAMS-1:0][31:0]  wr_ptr,
  output logic [NUM_STREAMS-1:0][15:0]  block_number,   // next block of each stream
  output logic [NUM_STREAMS-1:0]        stream_err,
  output logic [NUM_STREAMS-1:0]        stream_lost,    // no tag left for a descriptor read
  output logic [NUM_STREAMS-1:0]        stream_drained,
  output logic [NUM_STREAMS-1:0][1:0]   err_cause,
  output logic [NUM_STREAMS-1:0]        evt_pulse,
  output logic [NUM_STREAMS-1:0]        err_pulse,
  output logic                          cpl_unexp_pulse,

  // EAST PORT
  output logic [255:0]                  pcie_rq_tdata,
  output logic [127:0]                  pcie_rq_thdr,
  output logic [7:0]                    pcie_rq_tkeep,
  output logic                          pcie_rq_tlast,
  output logic                          pcie_rq_tvalid,
  input  logic                          pcie_rq_tready,
  input  logic [255:0]                  pcie_cpl_tdata,
  input  logic [95:0]                   pcie_cpl_thdr,
  input  logic [7:0]                    pcie_cpl_tkeep,
  input  logic                          pcie_cpl_tlast,
  input  logic                          pcie_cpl_tvalid,
  output logic                          pcie_cpl_tready
);

  localparam int S = NUM_STREAMS;
  localparam int GROUPS = (S <= 8) ? 4 : 2;
  localparam int DESC_WIN = 4 * GROUPS;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_DRAIN = 3'd2;      // free a slot of a stream in error without sending it
  localparam logic [2:0] OP_POST = 3'd3;
  localparam logic [2:0] OP_SKIP_READ = 3'd4;  // read of a stream in error, never sent
  localparam logic [2:0] OP_SKIP = 3'd5;

  typedef struct packed {
    logic [2:0]  op;
    logic [3:0]  stream;
    logic [4:0]  slot;
    logic [2:0]  first;
    logic [2:0]  last;
    logic [31:8] window;
    logic        block_end;
    logic [3:0]  entry;
    logic [1:0]  tag;
  } pick_t;

  typedef struct packed {
    pick_t       pick;
    logic [63:5] addr;
  } request_t;

  // PER-STREAM SIGNALS
  logic [S-1:0]              want_drain;
  logic [S-1:0]              want_read;
  logic [S-1:0]              want_data;
  logic [S-1:0][3:0]         head_entry;
  logic [S-1:0][1:0]         read_tag;
  logic [S-1:0][9:0]         read_group;
  logic [S-1:0]              request;
  logic [S-1:0]              grant;
  logic [S-1:0]              grant_read;
  logic [S-1:0]              grant_data;
  logic [S-1:0]              head_masked;
  logic [S-1:0]              inflight;
  logic [S-1:0]              read_sent;
  logic [S-1:0]              read_dropped;
  logic [S-1:0]              post_sent;
  logic [S-1:0]              cpl_expected;
  logic [S-1:0]              cpl_stale;
  logic [S-1:0][1:0]         cpl_group;
  logic [S-1:0]              cpl_accept;
  logic [S-1:0]              fill_done;
  logic [S-1:0]              fill_abort;
  logic [S-1:0]              busy;

  // PICK
  logic                      room;
  pick_t                     pick_d;
  logic [9:0]                pick_group_d;
  logic                      pick_valid_q;
  pick_t                     pick_q;
  logic [9:0]                pick_group_q;
  logic [63:5]               pick_base;

  // REQUEST QUEUE
  request_t [QUEUE_DEPTH-1:0] queue_q;
  logic [1:0]                queue_head_q;
  logic [1:0]                queue_tail_q;
  logic [2:0]                queue_count_q;
  request_t                  queue_front;
  logic                      queue_front_busy;

  // SENDER
  logic                      cur_valid_q;
  logic [2:0]                cur_op_q;
  logic [3:0]                cur_stream_q;
  logic [4:0]                cur_slot_q;
  logic [2:0]                cur_beat_q;
  logic [2:0]                cur_first_q;
  logic [2:0]                cur_last_q;
  logic [31:8]               cur_window_q;
  logic                      cur_block_end_q;
  logic [3:0]                cur_entry_q;
  logic [1:0]                cur_tag_q;
  logic [63:2]               cur_addr_q;
  logic [31:0]               cur_value_q;
  logic                      cur_header_q;     // the next beat carries the header
  logic                      cur_busy;
  logic [63:2]               cur_wptr;
  logic                      rq_ready;
  logic                      passive;
  logic                      go;
  logic                      ends;
  logic                      to_post;
  logic                      advance;
  logic                      load;
  logic                      unstarted;
  logic                      header;
  logic [2:0]                load_op;
  logic [3:0]                beats;
  logic [31:5]               block_end_pos;

  // STAGE 2
  logic                      s2_valid_q;
  logic                      s2_desc_q;
  logic [63:2]               s2_addr_q;
  logic [9:0]                s2_length_q;
  logic [1:0]                s2_kind_q;
  logic [7:0]                s2_tag_q;
  logic [3:0]                s2_stream_q;
  logic [7:0]                s2_keep_q;
  logic                      s2_last_q;
  logic [31:0]               s2_value_q;

  // DESCRIPTOR MACRO
  logic                      desc_read;
  logic [6:0]                desc_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]               desc_rdata;       // bits 11:0 are written as zero
  // verilator lint_on UNUSEDSIGNAL

  // COMPLETIONS
  logic                      accept;
  logic [7:0]                accept_tag;
  logic [2:0]                accept_status;
  logic [3:0]                accept_stream;
  logic                      expected;
  logic                      stale;
  logic [1:0]                accept_group;
  logic                      abort;
  logic                      hold_load;
  logic                      hold_valid;
  logic [3:0]                hold_stream;
  logic [1:0]                hold_group;
  logic [1:0]                hold_index;
  logic [63:0]               hold_desc;
  logic                      hold_done;
  logic                      unexp_q;

  // TIME-OUT
  logic [3:0]                prescale_q;
  logic [15:0]               epoch_count_q;
  logic                      tick;
  logic                      epoch;

  // STREAMS

  for (genvar s = 0; s < S; s++) begin : g_stream
    dundalk_wreng_stream #(
      .GROUPS (GROUPS)
    ) u_stream (
      .clk          (clk),
      .rst          (rst),
      .enable       (stream_enable[s]),
      .ring_log2    (ring_log2[s]),
      .rearm_req    (rearm_req[s]),
      .idle         (stream_idle[s]),
      .open_only    (stream_open_only[s]),
      .inflight     (inflight[s]),
      .discard      (stream_discard[s]),
      .close_sent   (close_sent[s]),
      .close_landed (close_landed[s]),
      .head_ready   (head_ready[s]),
      .head_masked  (head_masked[s]),
      .head_page    (head_window[s][23:12]),
      .want_drain   (want_drain[s]),
      .want_read    (want_read[s]),
      .want_data    (want_data[s]),
      .head_entry   (head_entry[s]),
      .read_tag     (read_tag[s]),
      .read_group   (read_group[s]),
      .grant_read   (grant_read[s]),
      .grant_data   (grant_data[s]),
      .read_sent    (read_sent[s]),
      .read_dropped (read_dropped[s]),
      .issue_tag    (cur_tag_q),
      .post_sent    (post_sent[s]),
      .post_value   (cur_value_q),
      .epoch        (epoch),
      .cpl_tag      (accept_tag[1:0]),
      .cpl_expected (cpl_expected[s]),
      .cpl_stale    (cpl_stale[s]),
      .cpl_group    (cpl_group[s]),
      .cpl_accept   (cpl_accept[s]),
      .cpl_fail     (accept_status != 3'd0),
      .fill_done    (fill_done[s]),
      .fill_group   (hold_group),
      .check_group  (hold_valid ? hold_group : accept_group),
      .fill_abort   (fill_abort[s]),
      .busy         (busy[s]),
      .tags_lost    (stream_lost[s]),
      .drained      (stream_drained[s]),
      .cause        (err_cause[s]),
      .err_pulse    (err_pulse[s]),
      .evt_pulse    (evt_pulse[s]),
      .wr_ptr       (wr_ptr[s]),
      .block_number (block_number[s])
    );
  end

  assign stream_err = busy;

  // PICK

  // A pick is made only while the queue can take it besides the one in flight.
  assign room = (queue_count_q + 3'(pick_valid_q)) < 3'(QUEUE_DEPTH);
  assign request = (want_drain | want_read | want_data) & {S{room}};

  dundalk_wreng_rr #(
    .N (S)
  ) u_rr (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    pick_d = '0;
    pick_group_d = '0;
    for (int s = 0; s < S; s++) begin
      grant_read[s] = grant[s] & want_read[s];
      grant_data[s] = grant[s] & ~want_read[s] & want_data[s];
      pick_d.stream = pick_d.stream | ({4{grant[s]}} & SW'(s));
      pick_d.slot = pick_d.slot | ({5{grant[s]}} & head_slot[s]);
      pick_d.first = pick_d.first | ({3{grant[s]}} & head_first[s]);
      pick_d.last = pick_d.last | ({3{grant[s]}} & head_last[s]);
      pick_d.window = pick_d.window | ({24{grant[s]}} & head_window[s]);
      pick_d.block_end = pick_d.block_end | (grant[s] & head_block_end[s]);
      pick_d.entry = pick_d.entry | ({4{grant[s]}} & head_entry[s]);
      pick_d.tag = pick_d.tag | ({2{grant[s]}} & read_tag[s]);
      pick_group_d = pick_group_d | ({10{grant[s]}} & read_group[s]);
    end
    if ((grant & want_drain) != '0) begin
      pick_d.op = OP_DRAIN;
    end else if ((grant & want_read) != '0) begin
      pick_d.op = OP_READ;
    end else begin
      pick_d.op = OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= pick_d;
    pick_group_q <= pick_group_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= grant != '0;
    end
  end

  assign pop_valid = pick_valid_q & (pick_q.op != OP_READ);
  assign pop_stream = pick_q.stream;

  // REQUEST QUEUE

  always_comb begin
    pick_base = '0;
    queue_front = queue_q[queue_head_q];
    queue_front_busy = 1'b0;
    for (int s = 0; s < S; s++) begin
      if (pick_q.stream == SW'(s)) begin
        pick_base = desc_base[s];
      end
      if (queue_front.pick.stream == SW'(s)) begin
        queue_front_busy = busy[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid_q) begin
      queue_q[queue_tail_q].pick <= pick_q;
      queue_q[queue_tail_q].addr <= pick_base + 59'(pick_group_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (pick_valid_q) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (load) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(pick_valid_q) - 3'(load);
    end
  end

  always_comb begin
    for (int s = 0; s < S; s++) begin
      head_masked[s] = pop_valid & (pick_q.stream == SW'(s));
      inflight[s] = (pick_valid_q & (pick_q.stream == SW'(s)))
                  | (cur_valid_q & (cur_stream_q == SW'(s)));
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (3'(e) < queue_count_q && queue_q[2'(queue_head_q + 2'(e))].pick.stream == SW'(s)) begin
          inflight[s] = 1'b1;
        end
      end
    end
  end

  // SENDER

  always_comb begin
    cur_busy = 1'b0;
    cur_wptr = '0;
    for (int s = 0; s < S; s++) begin
      if (cur_stream_q == SW'(s)) begin
        cur_busy = busy[s];
        cur_wptr = wptr_addr[s];
      end
    end
  end

  // Drains and skips free their slot or tag without a port beat, so they need no ready.
  assign passive = (cur_op_q == OP_DRAIN) | (cur_op_q == OP_SKIP_READ) | (cur_op_q == OP_SKIP);
  assign go = cur_valid_q & (rq_ready | passive);
  assign ends = (cur_op_q != OP_WRITE) | (cur_beat_q == cur_last_q);
  assign to_post = go & (cur_op_q == OP_WRITE) & ends & cur_block_end_q & ~cur_busy;
  assign advance = ~cur_valid_q | (go & ends & ~to_post);
  assign load = advance & (queue_count_q != 3'd0);
  assign unstarted = ((cur_op_q == OP_WRITE) & cur_header_q) | (cur_op_q == OP_READ) | (cur_op_q == OP_POST);
  assign block_end_pos = {cur_window_q, cur_last_q} + 27'd1;

  always_comb begin
    load_op = queue_front.pick.op;
    if (queue_front_busy && queue_front.pick.op == OP_WRITE) begin
      load_op = OP_DRAIN;
    end
    if (queue_front_busy && queue_front.pick.op == OP_READ) begin
      load_op = OP_SKIP_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid_q <= 1'b0;
      cur_op_q <= OP_SKIP;
      cur_stream_q <= '0;
      cur_slot_q <= '0;
      cur_beat_q <= '0;
      cur_first_q <= '0;
      cur_last_q <= '0;
      cur_window_q <= '0;
      cur_block_end_q <= 1'b0;
      cur_entry_q <= '0;
      cur_tag_q <= '0;
      cur_addr_q <= '0;
      cur_value_q <= '0;
      cur_header_q <= 1'b0;
    end else if (load) begin
      cur_valid_q <= 1'b1;
      cur_op_q <= load_op;
      cur_stream_q <= queue_front.pick.stream;
      cur_slot_q <= queue_front.pick.slot;
      cur_beat_q <= (load_op == OP_DRAIN) ? queue_front.pick.last : queue_front.pick.first;
      cur_first_q <= queue_front.pick.first;
      cur_last_q <= queue_front.pick.last;
      cur_window_q <= queue_front.pick.window;
      cur_block_end_q <= queue_front.pick.block_end;
      cur_entry_q <= queue_front.pick.entry;
      cur_tag_q <= queue_front.pick.tag;
      cur_addr_q <= {queue_front.addr, 3'd0};
      cur_header_q <= 1'b1;
    end else if (to_post) begin
      cur_op_q <= OP_POST;
      cur_addr_q <= cur_wptr;
      cur_value_q <= {block_end_pos, 5'd0};
      cur_header_q <= 1'b1;
    end else if (advance) begin
      cur_valid_q <= 1'b0;
    end else if (go) begin
      cur_beat_q <= cur_beat_q + 3'd1;
      cur_header_q <= 1'b0;
    end else if (cur_busy && unstarted) begin
      // The stream went into error before this request started: drop it.
      if (cur_op_q == OP_WRITE) begin
        cur_op_q <= OP_DRAIN;
        cur_beat_q <= cur_last_q;
      end else if (cur_op_q == OP_READ) begin
        cur_op_q <= OP_SKIP_READ;
      end else begin
        cur_op_q <= OP_SKIP;
      end
    end
  end

  // ISSUE
  assign rd_en = go & ((cur_op_q == OP_WRITE) | (cur_op_q == OP_DRAIN));
  assign rd_slot = cur_slot_q;
  assign rd_beat = cur_beat_q;
  assign desc_read = go & (cur_op_q == OP_WRITE) & cur_header_q;
  assign header = go & (((cur_op_q == OP_WRITE) & cur_header_q) | (cur_op_q == OP_POST) | (cur_op_q == OP_READ));
  assign beats = 4'(cur_last_q) - 4'(cur_first_q) + 4'd1;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      read_sent[s] = go & (cur_op_q == OP_READ) & (cur_stream_q == SW'(s));
      read_dropped[s] = go & (cur_op_q == OP_SKIP_READ) & (cur_stream_q == SW'(s));
      post_sent[s] = go & (cur_op_q == OP_POST) & (cur_stream_q == SW'(s));
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    s2_valid_q <= go & ~passive;
    s2_desc_q <= desc_read;
    s2_addr_q <= '0;
    s2_length_q <= '0;
    s2_kind_q <= KIND_WRITE;
    s2_tag_q <= '0;
    s2_stream_q <= '0;
    s2_keep_q <= '0;
    s2_last_q <= 1'b0;
    s2_value_q <= '0;
    if (go && !passive) begin
      s2_last_q <= ends;
      s2_keep_q <= (cur_op_q == OP_WRITE) ? 8'hFF : (cur_op_q == OP_POST) ? 8'h01 : 8'h00;
    end
    if (header) begin
      s2_stream_q <= cur_stream_q;
      if (cur_op_q == OP_WRITE) begin
        s2_addr_q <= {52'd0, cur_window_q[11:8], cur_first_q, 3'd0};
        s2_length_q <= {3'd0, beats, 3'd0};
      end else if (cur_op_q == OP_POST) begin
        s2_addr_q <= cur_addr_q;
        s2_length_q <= 10'd1;
        s2_value_q <= cur_value_q;
      end else begin
        s2_addr_q <= cur_addr_q;
        s2_length_q <= 10'd8;
        s2_kind_q <= KIND_READ;
        s2_tag_q <= {2'd0, cur_stream_q, cur_tag_q};
      end
    end
  end

  // EAST PORT

  dundalk_wreng_rq u_rq (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .pcie_rq_tdata  (pcie_rq_tdata),
    .pcie_rq_thdr   (pcie_rq_thdr),
    .pcie_rq_tkeep  (pcie_rq_tkeep),
    .pcie_rq_tlast  (pcie_rq_tlast),
    .pcie_rq_tvalid (pcie_rq_tvalid),
    .pcie_rq_tready (pcie_rq_tready),
    .ready          (rq_ready),
    .beat_valid     (s2_valid_q),
    .beat_desc      (s2_desc_q),
    .beat_addr      (s2_addr_q),
    .beat_length    (s2_length_q),
    .beat_kind      (s2_kind_q),
    .beat_tag       (s2_tag_q),
    .beat_stream    (s2_stream_q),
    .beat_keep      (s2_keep_q),
    .beat_last      (s2_last_q),
    .beat_value     (s2_value_q),
    .rd_data        (rd_data),
    .desc_data      (desc_rdata[63:12])
  );

  dundalk_wreng_cpl u_cpl (
    .clk              (clk),
    .rst              (rst),
    .port_rst_n       (port_rst_n),
    .pcie_cpl_tdata   (pcie_cpl_tdata),
    .pcie_cpl_thdr    (pcie_cpl_thdr),
    .pcie_cpl_tkeep   (pcie_cpl_tkeep),
    .pcie_cpl_tlast   (pcie_cpl_tlast),
    .pcie_cpl_tvalid  (pcie_cpl_tvalid),
    .pcie_cpl_tready  (pcie_cpl_tready),
    .accept           (accept),
    .accept_tag       (accept_tag),
    .accept_status    (accept_status),
    .hold_load        (hold_load),
    .hold_load_stream (accept_stream),
    .hold_load_group  (accept_group),
    .hold_abort       (hold_valid & abort),
    .hold_grant       (~desc_read),
    .hold_valid       (hold_valid),
    .hold_stream      (hold_stream),
    .hold_group       (hold_group),
    .hold_index       (hold_index),
    .hold_desc        (hold_desc),
    .hold_done        (hold_done)
  );

  // COMPLETIONS

  assign accept_stream = accept_tag[5:2];

  always_comb begin
    expected = 1'b0;
    stale = 1'b0;
    accept_group = '0;
    abort = 1'b0;
    for (int s = 0; s < S; s++) begin
      if (accept_stream == SW'(s)) begin
        expected = cpl_expected[s] & (accept_tag[7:6] == 2'd0);
        stale = cpl_stale[s];
        accept_group = cpl_group[s];
      end
      if ((hold_valid ? hold_stream : accept_stream) == SW'(s)) begin
        abort = fill_abort[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < S; s++) begin
      cpl_accept[s] = accept & expected & (accept_stream == SW'(s));
      fill_done[s] = hold_done & (hold_stream == SW'(s));
    end
  end

  assign hold_load = accept & expected & ~stale & (accept_status == 3'd0) & ~abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      unexp_q <= 1'b0;
    end else begin
      unexp_q <= accept & ~expected;
    end
  end

  assign cpl_unexp_pulse = unexp_q;

  // DESCRIPTOR MACRO

  // Header reads of the sender come first, and held completions write in the free cycles.
  assign desc_addr = desc_read ? 7'(cur_stream_q * DESC_WIN + cur_entry_q)
                               : 7'(hold_stream * DESC_WIN + hold_group * 4 + hold_index);

  sram_128x64 u_desc (
    .clk   (clk),
    .ce    (desc_read | hold_valid),
    .we    (~desc_read),
    .addr  (desc_addr),
    .wdata (hold_desc),
    .rdata (desc_rdata)
  );

  // TIME-OUT

  // Tags age by one at each epoch of TIMEOUT x 16 cycles and expire at the second.
  assign tick = prescale_q == 4'd15;
  assign epoch = tick & (epoch_count_q >= timeout - 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_q <= '0;
      epoch_count_q <= '0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
      if (epoch) begin
        epoch_count_q <= '0;
      end else if (tick) begin
        epoch_count_q <= epoch_count_q + 16'd1;
      end
    end
  end

endmodule
