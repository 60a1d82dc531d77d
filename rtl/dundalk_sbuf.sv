// Stream buffer: a pool of 256-byte slots, each covering one ring window of a stream, queued in ring order.
module dundalk_sbuf
  import dundalk_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  // REALIGNER
  input  logic                          rl_valid,
  output logic                          rl_ready,
  input  logic [3:0]                    rl_stream,
  input  logic [1:0]                    rl_kind,
  input  logic                          rl_two,
  input  logic [31:5]                   rl_pos,
  input  logic [255:0]                  rl_data0,
  input  logic [255:0]                  rl_data1,
  input  logic [CW-1:0]                 rl_close_info,

  // CLOSING BACK
  output logic                          cj_valid,
  input  logic                          cj_ready,
  output logic [CW-1:0]                 cj_info,
  output logic [4:0]                    cj_slot_table,
  output logic [2:0]                    cj_beat_table,
  output logic [4:0]                    cj_slot_trailer,
  output logic [2:0]                    cj_beat_trailer,
  input  logic                          tb_valid,
  output logic                          tb_ready,
  input  logic [4:0]                    tb_slot,
  input  logic [2:0]                    tb_beat,
  input  logic [255:0]                  tb_data,

  // WRITE ENGINE
  output logic [NUM_STREAMS-1:0]        head_ready,
  output logic [NUM_STREAMS-1:0][4:0]   head_slot,
  output logic [NUM_STREAMS-1:0][31:8]  head_window,
  output logic [NUM_STREAMS-1:0][2:0]   head_first,
  output logic [NUM_STREAMS-1:0][2:0]   head_last,
  output logic [NUM_STREAMS-1:0]        head_block_end,
  input  logic                          pop_valid,
  input  logic [3:0]                    pop_stream,
  input  logic                          rd_en,
  input  logic [4:0]                    rd_slot,
  input  logic [2:0]                    rd_beat,
  output logic [255:0]                  rd_data,
  output logic [NUM_STREAMS-1:0]        stream_idle,
  output logic [NUM_STREAMS-1:0]        stream_open_only, // its one slot is the open slot
  output logic [NUM_STREAMS-1:0]        stream_discard, // a re-arm's discard reaches the stream
  output logic [NUM_STREAMS-1:0]        stream_close    // a block close reaches the stream
);

  localparam int S = NUM_STREAMS;
  localparam int BANKS = 4;
  localparam int BANK_DEPTH = 4;
  localparam int JOB_DEPTH = 2;

  typedef struct packed {
    logic [CW-1:0] info;
    logic [4:0]    slot_table;
    logic [2:0]    beat_table;
    logic [4:0]    slot_trailer;
    logic [2:0]    beat_trailer;
  } job_t;

  typedef struct packed {
    logic [1:0]    bank;
    logic [5:0]    row;
    logic [255:0]  data;
  } table_t;

  // SLOT RECORDS
  logic [SLOTS-1:0][31:8]    window_q;
  logic [SLOTS-1:0][2:0]     first_q;
  logic [SLOTS-1:0][2:0]     last_q;
  logic [SLOTS-1:0]          block_end_q;
  logic [SLOTS-1:0]          closed_q;
  logic [SLOTS-1:0][7:0]     pending_q;       // beats reserved or queued that have not reached their bank
  logic [SLOTS-1:0][4:0]     next_q;
  logic [SLOTS-1:0]          closed_d;
  logic [SLOTS-1:0][7:0]     pending_d;
  logic [SLOTS-1:0][7:0]     landed;
  logic [SLOTS-1:0]          readable;

  // STREAM QUEUES
  logic [S-1:0]              open_q;
  logic [S-1:0][4:0]         open_slot_q;
  logic [S-1:0][4:0]         queue_head_q;
  logic [S-1:0][4:0]         queue_tail_q;
  logic [S-1:0][5:0]         queue_count_q;

  // HEAD COPIES
  logic [S-1:0]              head_ready_q;
  logic [S-1:0][31:8]        head_window_q;
  logic [S-1:0][2:0]         head_first_q;
  logic [S-1:0][2:0]         head_last_q;
  logic [S-1:0]              head_block_end_q;
  logic                      reload_q;        // the head of reload_stream_q moved at the last edge
  logic [3:0]                reload_stream_q;
  logic [4:0]                reload_slot;

  // FREE LIST
  logic [SLOTS-1:0][4:0]     free_slot_q;
  logic [4:0]                free_head_q;
  logic [4:0]                free_tail_q;
  logic [5:0]                free_count_q;
  logic [5:0]                free_count_d;
  logic                      free_push;
  logic                      read_q;
  logic [4:0]                read_slot_q;
  logic [2:0]                read_beat_q;

  // CLOSING JOBS
  job_t [JOB_DEPTH-1:0]      job_q;
  logic                      job_head_q;
  logic                      job_tail_q;
  logic [1:0]                job_count_q;
  logic [1:0]                job_count_d;
  logic                      job_pop;

  // TABLE AND TRAILER BEATS
  table_t [1:0]              table_q;
  logic                      table_head_q;
  logic                      table_tail_q;
  logic [1:0]                table_count_q;
  logic [1:0]                table_count_d;
  table_t                    table_front;
  logic                      table_take;
  logic                      table_go;
  logic                      rl_ready_q;
  logic                      tb_ready_q;

  // BANKS
  logic [BANKS-1:0]          bank_read;
  logic [BANKS-1:0][255:0]   bank_rdata;
  logic [BANKS-1:0]          bank_write;
  logic [BANKS-1:0][5:0]     bank_row;
  logic [BANKS-1:0][255:0]   bank_wdata;
  logic [BANKS-1:0]          bank_room;
  logic [BANKS-1:0]          bank_room_next;
  logic [BANKS-1:0]          bank_done;
  logic [BANKS-1:0][5:0]     bank_done_row;
  logic [BANKS-1:0]          front_bank0;
  logic [BANKS-1:0]          front_bank1;

  // FRONT
  logic                      take;
  logic                      is_data;
  logic                      is_close;
  logic                      is_discard;
  logic                      place;           // a data beat or a reservation goes into a slot
  logic                      pair;            // a second beat follows at rl_pos + 1
  logic                      spill;           // the second beat falls into the next window
  logic                      same;            // both beats fall into slot0
  logic [2:0]                beat0;
  logic [2:0]                beat1;
  logic [31:8]               window0;
  logic [31:8]               window1;
  logic                      open_now;
  logic [4:0]                open_slot;
  logic [4:0]                head_now;
  logic [4:0]                tail_now;
  logic [5:0]                count_now;
  logic                      alloc0;
  logic                      alloc1;
  logic [1:0]                alloc_count;
  logic [4:0]                slot_a;
  logic [4:0]                slot_b;
  logic [4:0]                slot0;
  logic [4:0]                slot1;
  logic [4:0]                slot_beat1;
  logic [2:0]                last0;
  logic                      closed0;
  logic                      block_end0;
  logic [7:0]                pending0;
  logic                      popped_here;
  logic                      empty_before;
  logic                      append;
  logic                      link;
  logic [4:0]                new_tail;
  logic                      head_hit;

  // POP
  logic [4:0]                pop_head;
  logic [5:0]                pop_count;
  logic                      pop_single;
  logic [4:0]                pop_next;
  logic [S-1:0]              stream_here;
  logic [S-1:0]              stream_popped;

  // FRONT DECODE
  assign take = rl_valid & rl_ready_q;
  assign is_data = take & (rl_kind == CMD_DATA);
  assign is_close = take & (rl_kind == CMD_CLOSE);
  assign is_discard = take & (rl_kind == CMD_DISCARD);
  assign place = is_data | is_close;
  assign pair = is_close | (is_data & rl_two);
  assign beat0 = rl_pos[7:5];
  assign beat1 = beat0 + 3'd1;
  assign window0 = rl_pos[31:8];
  assign window1 = window0 + 24'd1;
  assign spill = pair & (beat0 == 3'd7);
  assign same = pair & ~spill;

  always_comb begin
    open_now = 1'b0;
    open_slot = '0;
    head_now = '0;
    tail_now = '0;
    count_now = '0;
    for (int s = 0; s < S; s++) begin
      if (rl_stream == SW'(s)) begin
        open_now = open_q[s];
        open_slot = open_slot_q[s];
        head_now = queue_head_q[s];
        tail_now = queue_tail_q[s];
        count_now = queue_count_q[s];
      end
    end
  end

  // SLOT CHOICE
  // The realigner emits every position of a stream in order, so the open slot always
  // takes the next beat and only the second beat of a pair can leave its window.
  assign alloc0 = place & ~open_now;
  assign alloc1 = spill;
  assign alloc_count = {1'b0, alloc0} + {1'b0, alloc1};
  assign slot_a = free_slot_q[free_head_q];
  assign slot_b = free_slot_q[free_head_q + 5'd1];
  assign slot0 = alloc0 ? slot_a : open_slot;
  assign slot1 = alloc0 ? slot_b : slot_a;
  assign slot_beat1 = spill ? slot1 : slot0;
  assign last0 = same ? beat1 : beat0;
  assign closed0 = is_close | (last0 == 3'd7);
  assign block_end0 = is_close & same;
  assign pending0 = (8'd1 << beat0) | (same ? (8'd1 << beat1) : 8'd0);

  // QUEUE APPEND
  assign popped_here = pop_valid & (pop_stream == rl_stream);
  assign empty_before = (count_now == 6'd0) | (popped_here & (count_now == 6'd1));
  assign append = alloc_count != 2'd0;
  assign link = append & ~empty_before;
  assign new_tail = (alloc_count == 2'd2) ? slot_b : slot_a;
  assign head_hit = place & ~alloc0 & (head_now == open_slot);

  // POP
  always_comb begin
    pop_head = '0;
    pop_count = '0;
    reload_slot = '0;
    for (int s = 0; s < S; s++) begin
      stream_here[s] = rl_stream == SW'(s);
      stream_popped[s] = pop_valid & (pop_stream == SW'(s));
      if (pop_stream == SW'(s)) begin
        pop_head = queue_head_q[s];
        pop_count = queue_count_q[s];
      end
      if (reload_stream_q == SW'(s)) begin
        reload_slot = queue_head_q[s];
      end
    end
  end

  assign pop_single = pop_count == 6'd1;
  assign pop_next = next_q[pop_head];

  // SLOT STATE
  always_comb begin
    landed = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_done[b]) begin
        landed[bank_done_row[b][5:1]][{bank_done_row[b][0], 2'(b)}] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      readable[k] = closed_q[k] & (pending_q[k] == 8'd0);
      closed_d[k] = closed_q[k];
      pending_d[k] = pending_q[k] & ~landed[k];
      if (place && slot0 == 5'(k)) begin
        closed_d[k] = closed0;
        pending_d[k] = (alloc0 ? 8'd0 : pending_d[k]) | pending0;
      end
      if (spill && slot1 == 5'(k)) begin
        closed_d[k] = is_close;
        pending_d[k] = 8'd1;
      end
      if (is_discard && open_now && open_slot == 5'(k)) begin
        closed_d[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_q <= '0;
      pending_q <= '0;
    end else begin
      closed_q <= closed_d;
      pending_q <= pending_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (place && slot0 == 5'(k)) begin
        last_q[k] <= last0;
        block_end_q[k] <= block_end0;
        if (alloc0) begin
          window_q[k] <= window0;
          first_q[k] <= beat0;
        end
      end
      if (spill && slot1 == 5'(k)) begin
        window_q[k] <= window1;
        first_q[k] <= 3'd0;
        last_q[k] <= 3'd0;
        block_end_q[k] <= is_close;
      end
      if (link && tail_now == 5'(k)) begin
        next_q[k] <= slot_a;
      end
      if (alloc_count == 2'd2 && slot_a == 5'(k)) begin
        next_q[k] <= slot_b;
      end
    end
  end

  // STREAM STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      open_slot_q <= '0;
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      head_ready_q <= '0;
      head_window_q <= '0;
      head_first_q <= '0;
      head_last_q <= '0;
      head_block_end_q <= '0;
      reload_q <= 1'b0;
      reload_stream_q <= '0;
    end else begin
      for (int s = 0; s < S; s++) begin
        // open slot
        if (stream_here[s] && is_data) begin
          open_q[s] <= spill | (last0 != 3'd7);
          open_slot_q[s] <= slot_beat1;
        end
        if (stream_here[s] && (is_close || is_discard)) begin
          open_q[s] <= 1'b0;
        end

        // queue
        queue_count_q[s] <= queue_count_q[s] - 6'(stream_popped[s]) + (stream_here[s] ? 6'(alloc_count) : 6'd0);
        if (stream_popped[s] && !pop_single) begin
          queue_head_q[s] <= pop_next;
        end
        if (stream_here[s] && append) begin
          queue_tail_q[s] <= new_tail;
          if (empty_before) begin
            queue_head_q[s] <= slot_a;
          end
        end

        // head copy
        if (reload_q && reload_stream_q == SW'(s)) begin
          head_window_q[s] <= window_q[reload_slot];
          head_first_q[s] <= first_q[reload_slot];
          head_last_q[s] <= last_q[reload_slot];
          head_block_end_q[s] <= block_end_q[reload_slot];
        end
        if (stream_here[s] && append && empty_before) begin
          head_window_q[s] <= window0;
          head_first_q[s] <= beat0;
          head_last_q[s] <= last0;
          head_block_end_q[s] <= block_end0;
        end
        if (stream_here[s] && head_hit) begin
          head_last_q[s] <= last0;
          head_block_end_q[s] <= block_end0;
        end

        // A popped head reads as not ready for one cycle, until its successor is in the copy.
        head_ready_q[s] <= (queue_count_q[s] != 6'd0) & readable[queue_head_q[s]] & ~stream_popped[s];
      end
      reload_q <= pop_valid & ~pop_single;
      reload_stream_q <= pop_stream;
    end
  end

  assign head_ready = head_ready_q;
  assign head_slot = queue_head_q;
  assign head_window = head_window_q;
  assign head_first = head_first_q;
  assign head_last = head_last_q;
  assign head_block_end = head_block_end_q;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      stream_idle[s] = queue_count_q[s] == 6'd0;
      stream_open_only[s] = (queue_count_q[s] == 6'd1) & open_q[s];
      stream_discard[s] = stream_here[s] & is_discard;
      stream_close[s] = stream_here[s] & is_close;
    end
  end

  // FREE LIST
  // A slot returns to the list when the read of its last beat has been issued, so a
  // new owner's writes always reach the bank after that read.
  assign free_push = read_q & (read_beat_q == last_q[read_slot_q]);
  assign free_count_d = free_count_q - 6'(alloc_count) + 6'(free_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SLOTS; k++) begin
        free_slot_q[k] <= 5'(k);
      end
      free_head_q <= '0;
      free_tail_q <= '0;
      free_count_q <= 6'(SLOTS);
      read_q <= 1'b0;
      read_slot_q <= '0;
      read_beat_q <= '0;
    end else begin
      if (free_push) begin
        free_slot_q[free_tail_q] <= read_slot_q;
        free_tail_q <= free_tail_q + 5'd1;
      end
      free_head_q <= free_head_q + 5'(alloc_count);
      free_count_q <= free_count_d;
      read_q <= rd_en;
      read_slot_q <= rd_slot;
      read_beat_q <= rd_beat;
    end
  end

  // CLOSING JOBS
  assign job_pop = cj_valid & cj_ready;
  assign job_count_d = job_count_q + 2'(is_close) - 2'(job_pop);
  assign cj_valid = job_count_q != 2'd0;
  assign cj_info = job_q[job_head_q].info;
  assign cj_slot_table = job_q[job_head_q].slot_table;
  assign cj_beat_table = job_q[job_head_q].beat_table;
  assign cj_slot_trailer = job_q[job_head_q].slot_trailer;
  assign cj_beat_trailer = job_q[job_head_q].beat_trailer;

  always_ff @(posedge clk) begin
    if (is_close) begin
      job_q[job_tail_q] <= '{info: rl_close_info, slot_table: slot0, beat_table: beat0,
                             slot_trailer: slot_beat1, beat_trailer: beat1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_head_q <= 1'b0;
      job_tail_q <= 1'b0;
      job_count_q <= '0;
    end else begin
      if (is_close) begin
        job_tail_q <= ~job_tail_q;
      end
      if (job_pop) begin
        job_head_q <= ~job_head_q;
      end
      job_count_q <= job_count_d;
    end
  end

  // TABLE AND TRAILER BEATS
  // They wait in a two-entry queue for a cycle in which the front leaves their bank alone.
  assign table_front = table_q[table_head_q];
  assign table_take = tb_valid & tb_ready_q;
  assign table_go = (table_count_q != 2'd0)
                  & ~(front_bank0[table_front.bank] | front_bank1[table_front.bank])
                  & bank_room[table_front.bank];
  assign table_count_d = table_count_q + 2'(table_take) - 2'(table_go);

  always_ff @(posedge clk) begin
    if (table_take) begin
      table_q[table_tail_q] <= '{bank: tb_beat[1:0], row: {tb_slot, tb_beat[2]}, data: tb_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_head_q <= 1'b0;
      table_tail_q <= 1'b0;
      table_count_q <= '0;
      tb_ready_q <= 1'b0;
      rl_ready_q <= 1'b0;
    end else begin
      if (table_take) begin
        table_tail_q <= ~table_tail_q;
      end
      if (table_go) begin
        table_head_q <= ~table_head_q;
      end
      table_count_q <= table_count_d;
      tb_ready_q <= table_count_d != 2'd2;
      rl_ready_q <= (&bank_room_next) & (free_count_d >= 6'd2) & (job_count_d != 2'(JOB_DEPTH));
    end
  end

  assign rl_ready = rl_ready_q;
  assign tb_ready = tb_ready_q;

  // BANKS
  always_comb begin
    rd_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      front_bank0[b] = is_data & (beat0[1:0] == 2'(b));
      front_bank1[b] = is_data & rl_two & (beat1[1:0] == 2'(b));
      bank_read[b] = rd_en & (rd_beat[1:0] == 2'(b));
      bank_write[b] = front_bank0[b] | front_bank1[b] | (table_go & (table_front.bank == 2'(b)));
      if (front_bank0[b]) begin
        bank_row[b] = {slot0, beat0[2]};
        bank_wdata[b] = rl_data0;
      end else if (front_bank1[b]) begin
        bank_row[b] = {slot_beat1, beat1[2]};
        bank_wdata[b] = rl_data1;
      end else begin
        bank_row[b] = table_front.row;
        bank_wdata[b] = table_front.data;
      end
      rd_data = rd_data | bank_rdata[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dundalk_sbuf_bank #(
      .DEPTH (BANK_DEPTH)
    ) u_bank (
      .clk       (clk),
      .rst       (rst),
      .rd_en     (bank_read[b]),
      .rd_row    ({rd_slot, rd_beat[2]}),
      .rd_data   (bank_rdata[b]),
      .wr_valid  (bank_write[b]),
      .wr_row    (bank_row[b]),
      .wr_data   (bank_wdata[b]),
      .room      (bank_room[b]),
      .room_next (bank_room_next[b]),
      .done      (bank_done[b]),
      .done_row  (bank_done_row[b])
    );
  end

  // CHECKS
`ifndef SYNTHESIS
  // The synchronized reset starts at a random level, so the checks stay off until rst has been seen high.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      if (rd_en) begin
        assert (readable[rd_slot]) else $error("slot %0d read with pending writes", rd_slot);
      end
      if (take) begin
        assert (rl_stream < SW'(S)) else $error("stream %0d out of range", rl_stream);
      end
      if (place && open_now) begin
        assert (window_q[open_slot] == window0 && last_q[open_slot] + 3'd1 == beat0)
          else $error("stream %0d beat out of ring order", rl_stream);
      end
      if (pop_valid) begin
        assert (pop_count != 6'd0 && readable[pop_head]) else $error("pop of stream %0d without a ready slot", pop_stream);
      end
    end
  end
`endif

endmodule
