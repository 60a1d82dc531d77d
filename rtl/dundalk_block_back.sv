// Closing back of the block builder, which reads a closed block's entries and sends its table and trailer.
module dundalk_block_back
  import dundalk_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // CLOSING JOBS FROM THE FRONT
  output logic                job_room,
  input  logic                job_push,
  input  logic [SW-1:0]       job_stream,
  input  logic [4:0]          job_row,
  input  logic [4:0]          job_count,
  input  logic [31:0]         job_held,
  output logic                job_done,
  output logic [SW-1:0]       job_done_stream,

  // TABLE READS
  output logic                read_request,
  output logic [7:0]          read_addr,
  input  logic                read_grant,
  input  logic [31:0]         read_data,

  // SLOTS FROM THE STREAM BUFFER
  input  logic                cj_valid,
  output logic                cj_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CW-1:0]       cj_info,          // fields below bit 49 are used
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]          cj_slot_table,
  input  logic [2:0]          cj_beat_table,
  input  logic [4:0]          cj_slot_trailer,
  input  logic [2:0]          cj_beat_trailer,

  // TABLE AND TRAILER BEATS
  output logic                tb_valid,
  input  logic                tb_ready,
  output logic [4:0]          tb_slot,
  output logic [2:0]          tb_beat,
  output logic [255:0]        tb_data
);

  localparam int JOBS = 8;

  typedef struct packed {
    logic [SW-1:0]  stream;
    logic [4:0]     row;
    logic [4:0]     count;
    logic [31:0]    held;
  } job_t;

  // JOB QUEUE
  job_t [JOBS-1:0]          queue;
  logic [2:0]               queue_head;
  logic [2:0]               queue_tail;
  logic [3:0]               queue_used;
  logic [3:0]               queue_used_next;
  job_t                     next_job;
  logic [2:0]               next_words;

  // TABLE SLOTS
  logic [JOBS-1:0][7:0]     slot_queue;       // table beat place, one per trailer sent
  logic [2:0]               slot_head;
  logic [2:0]               slot_tail;
  logic [3:0]               slot_used;

  // TABLE ASSEMBLY
  logic                     active;           // a job owns the assembly words
  logic [SW-1:0]            active_stream;
  logic [4:0]               active_row;
  logic [2:0]               words;
  logic [3:0]               next_word;
  logic                     load;
  logic                     reading;
  logic                     complete;
  logic                     returning;
  logic [2:0]               returning_word;
  logic [7:0][31:0]         table_words;
  logic [7:0][31:0]         table_init;
  logic [7:0][31:0]         table_now;

  // TRAILER
  logic                     tb_free;
  logic                     send_table;
  logic                     send_trailer;
  logic [255:0]             trailer;
  logic [15:0]              info_event;
  logic [15:0]              info_number;
  logic [SW-1:0]            info_stream;
  logic [4:0]               info_fragments;
  logic [7:0]               info_beats;
  logic                     tb_clk;

  // JOB QUEUE
  // The room flag is a register because it stops the whole front.
  assign queue_used_next = queue_used + 4'(job_push) - 4'(load);
  assign next_job = queue[queue_head];

  // Entries 14 and 15 of a full block and the last entry of an odd block come with the job.
  assign next_words = next_job.count == 5'(MAX_ENTRIES) ? 3'd7 : next_job.count[3:1];

  for (genvar k = 0; k < JOBS; k++) begin : g_queue
    logic entry_clk;
    job_t entry_q;

    clk_gate u_gate (
      .clk(clk),
      .en(job_push && queue_tail == 3'(k)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= '{stream: job_stream, row: job_row, count: job_count, held: job_held};
    end

    assign queue[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
      job_room <= 1'b0;
    end else begin
      queue_tail <= queue_tail + 3'(job_push);
      queue_head <= queue_head + 3'(load);
      queue_used <= queue_used_next;
      job_room <= queue_used_next != 4'(JOBS);
    end
  end

  // ENTRY READS
  // A block's last entry word reaches the table in the cycle after its job is queued at the
  // latest, the first cycle its reads may ask for the port, and the front write wins it.
  // A job loads as its predecessor's table leaves and reads in that cycle already.
  assign complete = active && next_word == 4'(words);
  assign load = queue_used != 4'd0 && (!active || send_table);
  assign reading = active && next_word != 4'(words);
  assign read_request = reading || (load && next_words != 3'd0);
  assign read_addr = reading ? {active_row, next_word[2:0]} : {next_job.row, 3'd0};

  assign job_done = (read_request && read_grant && (reading ? next_word == 4'(words) - 4'd1 : next_words == 3'd1))
                  || (load && next_words == 3'd0);
  assign job_done_stream = reading ? active_stream : next_job.stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      next_word <= '0;
      returning <= 1'b0;
    end else begin
      returning <= read_request && read_grant;
      if (load) begin
        active <= 1'b1;
        next_word <= 4'(read_grant && next_words != 3'd0);
      end else begin
        if (send_table) begin
          active <= 1'b0;
        end
        if (reading && read_grant) begin
          next_word <= next_word + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      active_stream <= next_job.stream;
      active_row <= next_job.row;
      words <= next_words;
    end
    if (read_request && read_grant) begin
      returning_word <= read_addr[2:0];
    end
  end

  // An odd last entry and the last word of a full block never reach the table.
  always_comb begin
    table_init = '0;
    if (next_job.count == 5'(MAX_ENTRIES)) begin
      table_init[7] = next_job.held;
    end else if (next_job.count[0]) begin
      table_init[next_job.count[3:1]][15:0] = next_job.held[15:0];
    end
  end

  always_comb begin
    table_now = table_words;
    if (returning) begin
      table_now[returning_word] = read_data;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic         word_clk;
    logic [31:0]  word_q;

    clk_gate u_gate (
      .clk(clk),
      .en(load || (returning && returning_word == 3'(w))),
      .test_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (load) begin
        word_q <= table_init[w];
      end else begin
        word_q <= read_data;
      end
    end

    assign table_words[w] = word_q;
  end

  // TABLE SLOT QUEUE
  // The trailer needs nothing from the table macro, so it leaves as soon as its slot is
  // known, and only the table beat's place waits here for the entries.
  always_ff @(posedge clk) begin
    if (send_trailer) begin
      slot_queue[slot_tail] <= {cj_slot_table, cj_beat_table};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_used <= '0;
    end else begin
      slot_tail <= slot_tail + 3'(send_trailer);
      slot_head <= slot_head + 3'(send_table);
      slot_used <= slot_used + 4'(send_trailer) - 4'(send_table);
    end
  end

  // TABLE AND TRAILER OUT
  assign info_event = cj_info[15:0];
  assign info_number = cj_info[31:16];
  assign info_stream = cj_info[35:32];
  assign info_fragments = cj_info[40:36];
  assign info_beats = cj_info[48:41];
  assign trailer = {160'd0, info_number, info_event, 8'(info_stream), 8'(info_fragments), 3'd0, info_beats, 5'd0, TRAILER_MARK};

  assign tb_free = !tb_valid || tb_ready;
  assign send_table = complete && slot_used != 4'd0 && tb_free;
  assign send_trailer = cj_valid && tb_free && !send_table && slot_used != 4'(JOBS);
  assign cj_ready = send_trailer;

  always_ff @(posedge clk) begin
    if (rst) begin
      tb_valid <= 1'b0;
    end else if (send_table || send_trailer) begin
      tb_valid <= 1'b1;
    end else if (tb_ready) begin
      tb_valid <= 1'b0;
    end
  end

  clk_gate u_tb_gate (
    .clk(clk),
    .en(send_table || send_trailer),
    .test_en(scan_en),
    .gclk(tb_clk)
  );

  always_ff @(posedge tb_clk) begin
    if (send_table) begin
      {tb_slot, tb_beat} <= slot_queue[slot_head];
      tb_data <= table_now;
    end else begin
      tb_slot <= cj_slot_trailer;
      tb_beat <= cj_beat_trailer;
      tb_data <= trailer;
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
    reset_seen && job_push |-> job_room);

  assert property (@(posedge clk) disable iff (rst)
    reset_seen && returning |-> active);
`endif

endmodule
