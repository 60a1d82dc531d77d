// Admission front of the block builder, which admits fragments, closes blocks and writes table entries.
module dundalk_block_front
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   ing_tuser,        // bit 15 is reserved
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          ing_first,
  input  logic                          ing_last,
  input  logic                          ing_empty,
  input  logic [4:0]                    ing_lo,
  input  logic [4:0]                    ing_hi,
  input  logic                          ing_det_rst,

  // STREAM CONFIGURATION AND EVENTS
  input  logic [NUM_STREAMS-1:0]        stream_enable,
  input  logic [NUM_STREAMS-1:0]        stream_err,
  input  logic [NUM_STREAMS-1:0]        stream_lost,      // no descriptor can be read
  input  logic [NUM_STREAMS-1:0]        flush_req,
  input  logic [NUM_STREAMS-1:0]        rearm_req,
  input  logic [NUM_STREAMS-1:0][31:5]  rd_ptr,
  input  logic [NUM_STREAMS-1:0][3:0]   ring_log2,
  input  logic [NUM_STREAMS-1:0][31:0]  wr_ptr,
  input  logic [NUM_STREAMS-1:0][15:0]  block_number,
  output logic [NUM_STREAMS-1:0]        drop_pulse,
  output logic [NUM_STREAMS-1:0]        lenerr_pulse,
  output logic                          badtid_pulse,
  output logic [NUM_STREAMS-1:0]        block_open,
  output logic [NUM_STREAMS-1:0]        front_busy,       // a block or fragment open, or a first beat due

  // ITEMS TO THE EMITTER
  input  logic                          emit_room,
  output logic                          item_valid,
  output logic [SW-1:0]                 item_stream,
  output logic                          item_close,       // close before the beat
  output logic                          item_close_after, // close after the beat and its fill
  output logic [31:5]                   item_close_pos,
  output logic [CW-1:0]                 item_close_info,
  output logic                          item_discard,
  output logic                          item_beat,
  output logic [255:0]                  item_data,
  output logic [4:0]                    item_lo,
  output logic [4:0]                    item_hi,
  output logic                          item_none,
  output logic                          item_first,
  output logic                          item_last,
  output logic [31:4]                   item_pos,
  output logic [11:0]                   item_fill,

  // TABLE WRITES
  output logic                          table_write,
  output logic [7:0]                    table_addr,
  output logic [31:0]                   table_data,

  // CLOSING JOBS
  input  logic                          job_room,
  output logic                          job_push,
  output logic [SW-1:0]                 job_stream,
  output logic [4:0]                    job_row,
  output logic [4:0]                    job_count,
  output logic [31:0]                   job_held,
  input  logic                          job_done,
  input  logic [SW-1:0]                 job_done_stream
);

  localparam int S = NUM_STREAMS;
  localparam int WINDOW = (256 / S) / 8 * 8;    // table words per stream
  localparam int BLOCKS = WINDOW / 8;           // table blocks per stream window

  // ITEM KINDS
  localparam logic [1:0] ITEM_BEAT = 2'd0;
  localparam logic [1:0] ITEM_FLUSH = 2'd1;
  localparam logic [1:0] ITEM_REARM = 2'd2;
  localparam logic [1:0] ITEM_RESET_CLOSE = 2'd3;

  typedef struct packed {
    logic         block_open;
    logic [31:4]  next_start;     // where the next fragment starts if the block stays open
    logic [31:4]  after_close;    // where it starts if the block closes first
    logic [7:0]   left;           // 16-byte units the open block's fragments may still take
    logic [4:0]   fragments;
    logic [15:0]  event_id;
    logic [15:0]  block_number;
    logic [2:0]   slot;           // block slot in the stream's table window
    logic [15:0]  held;           // even entry waiting for its odd partner
    logic [15:0]  held_last;      // entry 15, which travels with the closing job
    logic         frag_open;
    logic         flush_armed;    // close the block when the open fragment ends
    logic         frag_drop;
    logic [11:0]  remaining;
    logic         frag_error;
    logic [3:0]   frag_index;
    logic [2:0]   frag_type;
    logic [11:0]  frag_length;
  } stream_state_t;

  // A block holds at most 252 units of fragments, so that with padding, table and trailer it
  // stays within 4 KB.
  localparam logic [7:0] BLOCK_UNITS = 8'd252;

  localparam stream_state_t STATE_RESET = '{
    after_close: 28'd4,
    left: BLOCK_UNITS,
    default: '0
  };

  function automatic logic [S-1:0] stream_select(input logic [SW-1:0] stream);
    for (int s = 0; s < S; s++) begin
      stream_select[s] = stream == SW'(s);
    end
  endfunction

  function automatic logic [S-1:0] lowest_set(input logic [S-1:0] bits);
    lowest_set = bits & (~bits + S'(1));
  endfunction

  // Ring positions wrap, so order is taken from the sign of the difference.
  function automatic logic not_after(input logic [31:4] position, input logic [31:4] bound);
    not_after = 28'(bound - position) < 28'h8000000;
  endfunction

  // A block moves a position by at most 257 units. Only the low nine bits take a full add,
  // and the upper bits pick their increment, which is formed beside that add.
  function automatic logic [31:4] position_plus(input logic [31:4] position, input logic [8:0] amount);
    logic [9:0]   low;
    logic [31:13] high;
    low = {1'b0, position[12:4]} + {1'b0, amount};
    high = low[9] ? position[31:13] + 19'd1 : position[31:13];
    position_plus = {high, low[8:0]};
  endfunction

  function automatic logic closes_block(input logic open, input logic [15:0] open_event, input logic [4:0] fragments,
                                        input logic [7:0] left, input logic [15:0] event_id, input logic [7:0] units);
    closes_block = open && (event_id != open_event || fragments == 5'(MAX_ENTRIES) || units > left);
  endfunction

  function automatic logic [SW-1:0] stream_number(input logic [S-1:0] select);
    stream_number = '0;
    for (int s = 0; s < S; s++) begin
      if (select[s]) begin
        stream_number = stream_number | SW'(s);
      end
    end
  endfunction

  // STREAM STATE
  stream_state_t [S-1:0]  state;
  logic [S-1:0][2:0]      unread;           // closed blocks whose table words are not read yet
  logic [S-1:0]           frag_open_now;

  // INTERNAL REQUESTS
  logic [S-1:0]           flush_pending;
  logic [S-1:0]           rearm_pending;
  logic [S-1:0]           reset_pending;
  logic [S-1:0]           rearm_retry;
  logic                   det_rst_seen;
  logic [S-1:0]           rearm_ready;
  logic [S-1:0]           flush_ready;
  logic                   inject;
  logic [S-1:0]           inject_select;
  logic [1:0]             inject_kind;

  // STAGE 1, LOOKUP
  logic                   advance;
  logic                   f1_valid;
  logic                   f1_move;
  logic                   f1_load;
  logic                   load_ing;
  logic [1:0]             f1_kind;
  logic [SW-1:0]          f1_stream;
  logic [S-1:0]           f1_select;
  logic [255:0]           f1_data;
  logic                   f1_first;
  logic                   f1_last;
  logic [4:0]             f1_lo;
  logic [4:0]             f1_hi;
  logic [5:0]             f1_bytes;
  logic [11:0]            f1_length;
  logic [2:0]             f1_type;
  logic [15:0]            f1_event;
  logic [7:0]             f1_units;
  logic [27:0]            f1_room;
  logic                   f1_too_big;       // the fragment can never fit its ring
  logic                   f1_badtid;
  logic                   f1_allowed;
  logic [31:5]            f1_rd;
  logic                   ing_allowed;
  logic [31:5]            ing_rd;
  logic [3:0]             ing_ring;
  logic [8:0]             ing_need;
  logic [27:0]            ing_room;         // ring size less the fragment's need, in 16-byte units
  logic                   ing_too_big;
  logic [31:4]            limit;
  logic                   f1_clk;
  logic                   f2_clk;
  stream_state_t          state_pre;
  logic [31:4]            rearm_start;
  logic [15:0]            rearm_number;
  logic                   first_cut;
  logic [11:0]            first_remaining;
  logic [4:0]             first_hi;

  // STAGE 2, ADMISSION LOOP
  logic                   f2_valid;
  logic [1:0]             f2_kind;
  logic [SW-1:0]          f2_stream;
  logic [S-1:0]           f2_select;
  logic [255:0]           f2_data;
  logic                   f2_first;
  logic                   f2_last;
  logic [4:0]             f2_lo;
  logic [4:0]             f2_hi;
  logic [5:0]             f2_bytes;
  logic [11:0]            f2_length;
  logic [2:0]             f2_type;
  logic [15:0]            f2_event;
  logic [7:0]             f2_units;
  logic                   f2_badtid;
  logic                   f2_allowed;
  logic                   f2_badlen;
  logic [31:4]            f2_limit;
  logic                   f2_too_big;
  logic [31:4]            f2_read;
  stream_state_t          f2_state;
  logic [31:4]            f2_rearm_start;
  logic [15:0]            f2_rearm_number;
  logic [31:4]            rearm_after;
  logic [4:0]             f2_base_row;
  logic                   f2_first_cut;
  logic [11:0]            f2_first_remaining;
  logic [4:0]             f2_first_hi;
  logic                   f2_wait;          // a first beat waits for its table-window slot
  logic                   f2_process;
  stream_state_t          st;
  stream_state_t          nx;
  logic [31:4]            grow_open;
  logic [31:4]            grow_closed;
  logic [31:4]            after_open;
  logic [31:4]            after_closed;
  logic                   fits_open;
  logic                   fits_closed;
  logic                   close_rule;
  logic                   closing;
  logic                   close_before;
  logic                   close_after;
  logic                   admit;
  logic                   finish;
  logic                   finish_error;
  logic [3:0]             finish_index;
  logic [2:0]             next_slot;
  logic [2:0]             finish_slot;
  logic [15:0]            entry;
  logic                   cut;
  logic [11:0]            remaining_after;
  logic [7:0]             close_beats;
  logic                   drop_event;
  logic                   lenerr_event;
  logic                   badtid_event;

  // TABLE WINDOW GUARD
  logic                   f1_behind_f2;
  logic                   f1_first_beat;
  logic                   f2_first_beat;
  logic [2:0]             f1_unread;
  logic [2:0]             f2_unread;
  logic                   f1_close_after_kept;
  logic                   f1_close_after_closed;
  logic                   wait_kept;
  logic                   wait_closed;
  logic                   wait_stay;
  logic                   wait_next;

  // INTERNAL REQUEST SELECTION
  for (genvar s = 0; s < S; s++) begin : g_open
    assign frag_open_now[s] = state[s].frag_open;
    assign block_open[s] = state[s].block_open;

    // A first beat taken while the stream was enabled is still admitted, with the ring room
    // of its stage 1 load.
    assign front_busy[s] = state[s].block_open || state[s].frag_open
                         || (f1_valid && f1_kind == ITEM_BEAT && f1_first && f1_allowed && f1_select[s])
                         || (f2_valid && f2_kind == ITEM_BEAT && f2_first && f2_allowed && f2_select[s]);
  end

  // A re-arm waits for the end of the stream's open fragment. A flush goes at once and is
  // armed in the stream state if it finds a fragment open.
  assign rearm_ready = rearm_pending & ~frag_open_now;
  assign flush_ready = flush_pending;
  assign inject = |{reset_pending, rearm_ready, flush_ready};

  always_comb begin
    if (|reset_pending) begin
      inject_select = lowest_set(reset_pending);
      inject_kind = ITEM_RESET_CLOSE;
    end else if (|rearm_ready) begin
      inject_select = lowest_set(rearm_ready);
      inject_kind = ITEM_REARM;
    end else begin
      inject_select = lowest_set(flush_ready);
      inject_kind = ITEM_FLUSH;
    end
  end

  assign advance = emit_room && job_room;
  assign f1_move = advance && !f2_wait;
  assign f1_load = !f2_wait && (!f1_valid || advance);
  assign ing_ready = f1_load && !inject;
  assign load_ing = ing_ready && ing_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      det_rst_seen <= 1'b0;
      flush_pending <= '0;
      rearm_pending <= '0;
      reset_pending <= '0;
    end else begin
      det_rst_seen <= ing_det_rst;
      for (int s = 0; s < S; s++) begin
        if (flush_req[s]) begin
          flush_pending[s] <= 1'b1;
        end else if (f1_load && inject && inject_kind == ITEM_FLUSH && inject_select[s]) begin
          flush_pending[s] <= 1'b0;
        end
        if (rearm_req[s] || (f2_process && rearm_retry[s])) begin
          rearm_pending[s] <= 1'b1;
        end else if (f1_load && inject && inject_kind == ITEM_REARM && inject_select[s]) begin
          rearm_pending[s] <= 1'b0;
        end
        if (ing_det_rst && !det_rst_seen) begin
          reset_pending[s] <= 1'b1;
        end else if (f1_load && inject && inject_kind == ITEM_RESET_CLOSE && inject_select[s]) begin
          reset_pending[s] <= 1'b0;
        end
      end
    end
  end

  // STAGE 1 CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else if (f1_load) begin
      f1_valid <= load_ing || inject;
    end
  end

  clk_gate u_f1_gate (
    .clk(clk),
    .en(f1_load),
    .test_en(scan_en),
    .gclk(f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_kind <= inject ? inject_kind : ITEM_BEAT;
    f1_stream <= inject ? stream_number(inject_select) : ing_tid;
    f1_select <= inject ? inject_select : stream_select(ing_tid);
    f1_first <= ing_first;
    f1_last <= ing_last;
    f1_lo <= ing_lo;
    f1_hi <= ing_hi;
    f1_bytes <= ing_empty ? 6'd0 : {1'b0, ing_hi} - {1'b0, ing_lo} + 6'd1;
    f1_length <= ing_tuser[TUSER_LEN_LSB +: TUSER_LEN_W];
    f1_type <= ing_tuser[TUSER_TYPE_LSB +: TUSER_TYPE_W];
    f1_event <= ing_tuser[TUSER_EVENT_LSB +: TUSER_EVENT_W];
    f1_units <= 8'((13'(ing_tuser[TUSER_LEN_LSB +: TUSER_LEN_W]) + 13'd15) >> 4);
    f1_room <= ing_room;
    f1_too_big <= ing_too_big;
    f1_badtid <= ing_tid >= SW'(S);
    f1_allowed <= ing_allowed;
    f1_rd <= ing_rd;
    f1_data <= ing_data;
  end

  // RING ROOM
  // The ring size less the fragment's need is taken as (size - 1) XOR (need - 1), which
  // keeps carries off the ingest path. A need above the size comes only with one page.
  assign ing_need = 9'((13'(ing_tuser[TUSER_LEN_LSB +: TUSER_LEN_W]) + 13'd111) >> 4);
  assign ing_room = ((28'd1 << (5'(ing_ring) + 5'd8)) - 28'd1) ^ 28'(ing_need - 9'd1);
  assign ing_too_big = ing_need > 9'd256 && ing_ring == 4'd0;

  always_comb begin
    ing_allowed = 1'b0;
    ing_rd = '0;
    ing_ring = '0;
    for (int s = 0; s < S; s++) begin
      if (ing_tid == SW'(s)) begin
        ing_allowed = stream_enable[s] && !stream_err[s] && !stream_lost[s];
        ing_rd = rd_ptr[s];
        ing_ring = ring_log2[s] > RING_LOG2_MAX ? RING_LOG2_MAX : ring_log2[s];
      end
    end
  end

  // ROOM LIMIT AND STATE READ
  // limit is the last start position whose fragment, table and trailer still fit the ring.
  assign limit = {f1_rd, 1'b0} + f1_room;

  always_comb begin
    state_pre = '0;
    rearm_start = '0;
    rearm_number = '0;
    for (int s = 0; s < S; s++) begin
      if (f1_select[s]) begin
        state_pre = state[s];
        rearm_start = wr_ptr[s][31:4];
        rearm_number = block_number[s];
      end
    end
  end

  assign first_cut = 12'(f1_bytes) > f1_length;
  assign first_remaining = first_cut ? 12'd0 : f1_length - 12'(f1_bytes);
  assign first_hi = first_cut ? f1_lo + f1_length[4:0] - 5'd1 : f1_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else if (f1_move) begin
      f2_valid <= f1_valid;
    end
  end

  clk_gate u_f2_gate (
    .clk(clk),
    .en(f1_move),
    .test_en(scan_en),
    .gclk(f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_kind <= f1_kind;
    f2_stream <= f1_stream;
    f2_select <= f1_select;
    f2_first <= f1_first;
    f2_last <= f1_last;
    f2_lo <= f1_lo;
    f2_hi <= f1_hi;
    f2_bytes <= f1_bytes;
    f2_length <= f1_length;
    f2_type <= f1_type;
    f2_event <= f1_event;
    f2_units <= f1_units;
    f2_badtid <= f1_badtid;
    f2_allowed <= f1_allowed;
    f2_badlen <= f1_length == 12'd0 || f1_length > 12'(MAX_FRAGMENT);
    f2_limit <= limit;
    f2_too_big <= f1_too_big;
    f2_read <= {f1_rd, 1'b0};
    f2_state <= (f2_valid && f2_stream == f1_stream) ? nx : state_pre;
    f2_rearm_start <= rearm_start;
    f2_rearm_number <= rearm_number;
    f2_base_row <= 5'(f1_stream * BLOCKS);
    f2_first_cut <= first_cut;
    f2_first_remaining <= first_remaining;
    f2_first_hi <= first_hi;
    f2_data <= f1_data;
  end

  // ADMISSION LOOP
  // Every position the stream can move to is formed in parallel, so that only the admit
  // and close decisions sit between the stage 2 state and the state registers. A beat of
  // the stream that stage 2 works on takes the new state straight into stage 2. The loop
  // closes through that register, and no bypass select sits in front of the adders.
  assign f2_process = f1_move && f2_valid;
  assign st = f2_state;
  assign grow_open = position_plus(st.next_start, 9'(f2_units));
  assign grow_closed = position_plus(st.after_close, 9'(f2_units));
  assign after_open = position_plus(st.next_start, 9'(f2_units) + 9'd4 + 9'(st.next_start[4] ^ f2_units[0]));
  assign after_closed = position_plus(st.after_close, 9'(f2_units) + 9'd4 + 9'(f2_units[0]));
  // A start behind the read position only comes from a bad RD_PTR and is refused, as the
  // modular room rule would refuse it.
  assign fits_open = not_after(st.next_start, f2_limit) && not_after(f2_read, st.next_start) && !f2_too_big;
  assign fits_closed = not_after(st.after_close, f2_limit) && not_after(f2_read, st.after_close) && !f2_too_big;
  assign close_rule = st.block_open && (f2_event != st.event_id || st.fragments == 5'(MAX_ENTRIES) || f2_units > st.left);
  assign rearm_after = position_plus(f2_rearm_start, 9'(f2_rearm_start[4]) + 9'd4);
  assign cut = 12'(f2_bytes) > st.remaining;
  assign remaining_after = cut ? 12'd0 : st.remaining - 12'(f2_bytes);
  assign close_beats = 8'((9'(BLOCK_UNITS - st.left) + 9'd1) >> 1) + 8'd2;
  assign next_slot = st.slot == 3'(BLOCKS - 1) ? 3'd0 : st.slot + 3'd1;
  assign finish_slot = (admit && close_rule) ? next_slot : st.slot;

  always_comb begin
    nx = st;
    close_before = 1'b0;
    close_after = 1'b0;
    admit = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_index = st.frag_index;
    drop_event = 1'b0;
    lenerr_event = 1'b0;
    badtid_event = 1'b0;
    rearm_retry = '0;
    item_discard = 1'b0;
    item_beat = 1'b0;
    item_first = 1'b0;
    item_pos = f2_rearm_start;
    item_hi = f2_hi;
    item_none = 1'b0;
    item_fill = '0;

    case (f2_kind)
      ITEM_BEAT: begin
        if (f2_first) begin
          if (f2_badtid) begin
            badtid_event = 1'b1;
          end else if (!f2_allowed) begin
            drop_event = 1'b1;
            nx.frag_drop = !f2_last;
          end else if (f2_badlen) begin
            lenerr_event = 1'b1;
            nx.frag_drop = !f2_last;
          end else begin
            admit = close_rule ? fits_closed : fits_open;
            close_before = st.block_open && (close_rule || !admit);
            drop_event = !admit;
            nx.frag_drop = !admit && !f2_last;
            finish = admit && f2_last;
            finish_error = f2_first_cut || f2_first_remaining != 12'd0;
            finish_index = close_rule ? 4'd0 : st.fragments[3:0];
            item_fill = finish ? f2_first_remaining : 12'd0;
          end
        end else if (st.frag_open) begin
          item_beat = 1'b1;
          item_hi = cut ? f2_lo + st.remaining[4:0] - 5'd1 : f2_hi;
          item_none = f2_bytes == 6'd0 || st.remaining == 12'd0;
          nx.remaining = remaining_after;
          nx.frag_error = st.frag_error || cut;
          if (f2_last) begin
            finish = 1'b1;
            finish_error = st.frag_error || cut || remaining_after != 12'd0;
            item_fill = remaining_after;
          end
        end else if (f2_last) begin
          nx.frag_drop = 1'b0;
        end
      end
      ITEM_FLUSH: begin
        if (st.frag_open) begin
          nx.flush_armed = 1'b1;
        end else begin
          close_before = st.block_open;
        end
      end
      ITEM_REARM: begin
        if (st.frag_open) begin
          rearm_retry = f2_select;
        end else begin
          item_discard = 1'b1;
          nx.block_open = 1'b0;
          nx.next_start = f2_rearm_start;
          nx.after_close = rearm_after;
          nx.left = BLOCK_UNITS;
          nx.fragments = '0;
          nx.block_number = f2_rearm_number;
        end
      end
      default: begin
        if (st.frag_open) begin
          finish = 1'b1;
          finish_error = 1'b1;
          item_fill = st.remaining;
        end
        nx.frag_drop = 1'b0;
      end
    endcase

    // End of a fragment
    entry = {finish_error, (admit ? f2_type : st.frag_type), (admit ? f2_length : st.frag_length)};
    if (finish) begin
      lenerr_event = finish_error;
      if (!finish_index[0]) begin
        nx.held = entry;
      end
      if (finish_index == 4'd15) begin
        nx.held_last = entry;
      end
    end
    close_after = finish && !admit && st.flush_armed;

    // Close the open block
    closing = close_before || close_after;
    if (closing) begin
      nx.flush_armed = 1'b0;
      nx.block_open = 1'b0;
      nx.next_start = st.after_close;
      nx.after_close = position_plus(st.after_close, 9'd4);
      nx.left = BLOCK_UNITS;
      nx.fragments = '0;
      nx.block_number = st.block_number + 16'd1;
      nx.slot = next_slot;
    end

    // Admit a fragment
    if (admit) begin
      item_beat = 1'b1;
      item_first = 1'b1;
      item_hi = f2_first_hi;
      item_pos = close_rule ? st.after_close : st.next_start;
      item_none = f2_bytes == 6'd0;
      nx.block_open = 1'b1;
      nx.next_start = close_rule ? grow_closed : grow_open;
      nx.after_close = close_rule ? after_closed : after_open;
      nx.left = (close_rule ? BLOCK_UNITS : st.left) - f2_units;
      nx.fragments = (close_rule ? 5'd0 : st.fragments) + 5'd1;
      nx.event_id = f2_event;
      nx.frag_index = finish_index;
      nx.frag_type = f2_type;
      nx.frag_length = f2_length;
      nx.remaining = f2_first_remaining;
      nx.frag_error = f2_first_cut;
    end

    if (admit) begin
      nx.frag_open = !f2_last;
    end else if (finish) begin
      nx.frag_open = 1'b0;
    end
  end

  // STATE UPDATE
  for (genvar s = 0; s < S; s++) begin : g_state
    logic           state_clk;
    stream_state_t  state_q;

    clk_gate u_gate (
      .clk(clk),
      .en(rst || (f2_process && f2_select[s])),
      .test_en(scan_en),
      .gclk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        state_q <= STATE_RESET;
      end else begin
        state_q <= nx;
      end
    end

    assign state[s] = state_q;
  end

  // TABLE WINDOW GUARD
  // A first beat waits in stage 2 while its stream's unread blocks, plus one if it closes the
  // open block, reach BLOCKS, because the block it opens would then take a window slot whose
  // table the back has not read yet. The wait is a register formed a cycle ahead from the
  // stage registers, to keep the guard off the ingest ready path. For a beat that follows one
  // of its own stream, the close is judged on the state that one may leave, and a close
  // decided in stage 2 only selects between the precomputed answers.
  assign f1_behind_f2 = f2_valid && f2_stream == f1_stream;
  assign f1_first_beat = f1_valid && f1_kind == ITEM_BEAT && f1_first;
  assign f2_first_beat = f2_valid && f2_kind == ITEM_BEAT && f2_first;

  always_comb begin
    f1_unread = '0;
    f2_unread = '0;
    for (int s = 0; s < S; s++) begin
      if (f1_select[s]) begin
        f1_unread = unread[s];
      end
      if (f2_select[s]) begin
        f2_unread = unread[s];
      end
    end
  end

  // The stage 2 item either leaves the block as it found it or admits into it, and one that
  // closes leaves no block or a block of its own fragment only. A stream with no open block
  // keeps fragments at 0 and left at BLOCK_UNITS, so the sums also hold for a new block.
  always_comb begin
    if (f1_behind_f2) begin
      f1_close_after_kept = closes_block(st.block_open, st.event_id, st.fragments, st.left, f1_event, f1_units)
        || (f2_kind == ITEM_BEAT && f2_first && (f1_event != f2_event || st.fragments == 5'(MAX_ENTRIES - 1)
            || 9'(f1_units) + 9'(f2_units) > 9'(st.left)));
    end else begin
      f1_close_after_kept = closes_block(state_pre.block_open, state_pre.event_id, state_pre.fragments, state_pre.left,
        f1_event, f1_units);
    end
    f1_close_after_closed = f2_kind == ITEM_BEAT && f2_first
      && (f1_event != f2_event || 9'(f1_units) + 9'(f2_units) > 9'(BLOCK_UNITS));
  end

  assign wait_kept = f1_first_beat && 4'(f1_unread) + 4'(f1_close_after_kept) >= 4'(BLOCKS);
  assign wait_closed = f1_first_beat && 4'(f1_unread) + 4'd1 + 4'(f1_close_after_closed) >= 4'(BLOCKS);
  assign wait_stay = f2_first_beat && 4'(f2_unread) + 4'(close_rule) >= 4'(BLOCKS);

  always_comb begin
    if (job_push && f1_behind_f2) begin
      wait_next = wait_closed;
    end else if (f1_move) begin
      wait_next = wait_kept;
    end else begin
      wait_next = wait_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_wait <= 1'b0;
    end else begin
      f2_wait <= wait_next;
    end
  end

  // ITEM TO THE EMITTER
  assign item_valid = f2_process && (closing || item_discard || item_beat || item_fill != 12'd0);
  assign item_stream = f2_stream;
  assign item_close = close_before;
  assign item_close_after = close_after;
  assign item_close_pos = st.after_close[31:5] - 27'd2;
  assign item_close_info = CW'({close_beats, st.fragments, f2_stream, st.block_number, st.event_id});
  assign item_data = f2_data;
  assign item_lo = f2_lo;
  assign item_last = (item_beat && f2_last && item_fill == 12'd0);

  // TABLE ENTRY WRITE
  // Entry 15 ends a block that can only close. It goes with the job and saves the back a
  // read, which leaves the port room for reads at one fragment per cycle.
  assign table_write = f2_process && finish && finish_index[0] && finish_index != 4'd15;
  assign table_addr = {f2_base_row + 5'(finish_slot), finish_index[3:1]};
  assign table_data = {entry, st.held};

  // CLOSING JOB
  assign job_push = f2_process && closing;
  assign job_stream = f2_stream;
  assign job_row = f2_base_row + 5'(st.slot);
  assign job_count = st.fragments;
  assign job_held[15:0] = close_after && !finish_index[0] ? entry : st.held;
  assign job_held[31:16] = close_after && finish_index == 4'd15 ? entry : st.held_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      for (int s = 0; s < S; s++) begin
        unread[s] <= unread[s] + 3'(job_push && f2_select[s]) - 3'(job_done && job_done_stream == SW'(s));
      end
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= '0;
      lenerr_pulse <= '0;
      badtid_pulse <= 1'b0;
    end else begin
      drop_pulse <= (f2_process && drop_event) ? f2_select : '0;
      lenerr_pulse <= (f2_process && lenerr_event) ? f2_select : '0;
      badtid_pulse <= f2_process && badtid_event;
    end
  end

  // INVARIANTS
`ifndef SYNTHESIS
  // The synchronized reset starts at a random level, so the checks stay off until rst has been seen high.
  // The flag is sampled in the antecedent, because disable iff takes current values, which a simulator may
  // already have updated at the edge.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    reset_seen && f2_valid && f2_kind == ITEM_BEAT && f2_first && !f2_badtid |-> !st.frag_open);

  assert property (@(posedge clk) disable iff (rst)
    reset_seen && job_done |-> unread[job_done_stream] != 3'd0);
`endif

endmodule
