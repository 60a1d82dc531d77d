// Byte realigner that packs each stream's fragments into 32-byte ring beats.
module dundalk_realign
  import dundalk_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // ADMITTED BEATS AND COMMANDS
  input  logic                adm_valid,
  output logic                adm_ready,
  input  logic [SW-1:0]       adm_stream,
  input  logic [1:0]          adm_kind,
  input  logic [255:0]        adm_data,
  input  logic [4:0]          adm_lo,
  input  logic [4:0]          adm_hi,
  input  logic                adm_none,
  input  logic                adm_first,
  input  logic                adm_last,
  input  logic [31:4]         adm_pos,
  input  logic [CW-1:0]       adm_close_info,

  // RING BEATS
  output logic                rl_valid,
  input  logic                rl_ready,
  output logic [SW-1:0]       rl_stream,
  output logic [1:0]          rl_kind,
  output logic                rl_two,
  output logic [31:5]         rl_pos,
  output logic [255:0]        rl_data0,
  output logic [255:0]        rl_data1,
  output logic [CW-1:0]       rl_close_info
);

  localparam int S = NUM_STREAMS;

  // A close that comes with the first beat of the next block's fragment. Its adm_pos is the
  // position of that beat, and the table beat of the closed block sits two beats below.
  localparam logic [1:0] CMD_CLOSE_DATA = 2'd3;

  typedef struct packed {
    logic [SW-1:0]  stream;
    logic [1:0]     kind;         // command of the piece on the port
    logic           two;
    logic [31:5]    pos;
    logic           close_next;   // the close follows this residue beat
    logic           data_next;    // data1 follows the close, two beats above it
  } piece_t;

  function automatic logic [255:0] rotate_up(input logic [255:0] data, input int lanes);
    rotate_up = (data << (8 * lanes)) | (data >> (256 - 8 * lanes));
  endfunction

  function automatic logic [31:0] lanes_below(input logic [4:0] limit);
    for (int j = 0; j < 32; j++) begin
      lanes_below[j] = j < int'(limit);
    end
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] lanes);
    for (int j = 0; j < 32; j++) begin
      byte_mask[8*j +: 8] = {8{lanes[j]}};
    end
  endfunction

  function automatic logic [S-1:0] stream_select(input logic [SW-1:0] stream);
    for (int s = 0; s < S; s++) begin
      stream_select[s] = stream == SW'(s);
    end
  endfunction

  // GATED CLOCKS
  logic                 s1_clk;
  logic                 s2_clk;
  logic                 s3_clk;
  logic                 s4_clk;
  logic                 spare_clk;
  logic                 data0_clk;
  logic                 rest_clk;

  // PIPELINE CONTROL
  logic                 advance;
  logic                 take;
  logic [S-1:0]         adm_select;
  logic [4:0]           offset_pre;

  // STREAM STATE
  logic [S-1:0][4:0]    write_offset;   // bytes of the open beat already filled
  logic [S-1:0][31:5]   frag_beat;      // beat where the stream's last fragment started
  logic [S-1:0][7:0]    beats_done;     // beats completed since then
  logic [S-1:0][255:0]  residue;        // open beat, zero from write_offset up

  // STAGE 1, OFFSET LOOP
  logic                 s1_valid;
  logic [1:0]           s1_kind;
  logic [SW-1:0]        s1_stream;
  logic [S-1:0]         s1_select;
  logic                 s1_first;
  logic                 s1_last;
  logic [31:4]          s1_pos;
  logic [4:0]           s1_lo;
  logic [5:0]           s1_bytes;
  logic [255:0]         s1_data;
  logic [CW-1:0]        s1_info;
  logic [4:0]           s1_offset;
  logic                 s1_carries;
  logic [4:0]           start;
  logic [5:0]           fill_sum;
  logic                 complete;
  logic                 padded;
  logic [4:0]           offset_new;
  logic [31:5]          frag_pre;
  logic [7:0]           done_pre;

  // STAGE 2, CURSOR LOOP AND COARSE ROTATION
  logic                 s2_valid;
  logic [1:0]           s2_kind;
  logic [SW-1:0]        s2_stream;
  logic [S-1:0]         s2_select;
  logic                 s2_first;
  logic [31:5]          s2_pos;
  logic [255:0]         s2_data;
  logic [CW-1:0]        s2_info;
  logic [4:0]           s2_start;
  logic [4:0]           s2_end;
  logic                 s2_complete;
  logic                 s2_padded;
  logic                 s2_residue;
  logic [4:0]           s2_rotate;
  logic [31:5]          s2_frag;
  logic [7:0]           s2_done;
  logic [31:5]          frag_new;
  logic [7:0]           done_new;
  logic [255:0]         rotated_coarse;

  // STAGE 3, FINE ROTATION AND PIECE PLAN
  logic                 s3_valid;
  logic [1:0]           s3_kind;
  logic [SW-1:0]        s3_stream;
  logic [S-1:0]         s3_select;
  logic                 s3_first;
  logic [31:5]          s3_beat;
  logic [31:5]          s3_table;
  logic [255:0]         s3_data;
  logic [CW-1:0]        s3_info;
  logic [1:0]           s3_rotate;
  logic [31:0]          s3_below_start;
  logic [31:0]          s3_below_end;
  logic                 s3_complete;
  logic                 s3_padded;
  logic                 s3_residue;
  logic [31:5]          s3_cursor;
  logic                 s3_closing;
  logic                 s3_flush;
  logic [255:0]         rotated;
  logic [255:0]         residue_pre;
  piece_t               plan;
  logic                 plan_emit;

  // STAGE 4, RESIDUE MERGE LOOP
  logic                 s4_valid;
  logic [S-1:0]         s4_select;
  logic [SW-1:0]        s4_stream;
  logic [255:0]         s4_data;
  logic [CW-1:0]        s4_info;
  logic [255:0]         s4_residue;
  logic [31:0]          s4_keep;
  logic [31:0]          s4_take;
  logic [31:0]          s4_tail;
  logic                 s4_clear;
  logic                 s4_complete;
  logic                 s4_flush;
  logic                 s4_next_block;
  piece_t               s4_piece;
  logic                 s4_emit;
  logic [255:0]         merged;
  logic [255:0]         tail;
  logic [255:0]         residue_new;
  logic [255:0]         s4_data0;
  logic [255:0]         s4_data1;

  // OUTPUT BUFFER
  logic                 push;
  logic                 fire;
  logic                 more;
  logic                 done;
  logic                 head_valid;
  logic                 spare_valid;
  logic                 head_load;
  logic                 head_from_spare;
  logic                 spare_load;
  logic                 head_step;
  piece_t               head;
  piece_t               spare;
  logic [255:0]         head_data0;
  logic [255:0]         head_data1;
  logic [CW-1:0]        head_info;
  logic [255:0]         spare_data0;
  logic [255:0]         spare_data1;
  logic [CW-1:0]        spare_info;

  // The pipeline never stalls inside. It stops as a whole while the spare entry is taken,
  // so the stop is a register.
  assign advance = !spare_valid;
  assign adm_ready = advance;
  assign take = advance && adm_valid;

  // Per-stream reads go through one-hot selects, so a count of streams that is not a power
  // of two leaves no undefined entries.
  assign adm_select = stream_select(adm_stream);

  always_comb begin
    offset_pre = '0;
    for (int s = 0; s < S; s++) begin
      if (adm_select[s]) begin
        offset_pre = write_offset[s];
      end
    end
  end

  // STAGE 1 CAPTURE
  // Each loop closes through its own stage register. A beat of the stream that the stage
  // works on takes the new value straight into that register, and no bypass select sits in
  // front of the loop logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= adm_valid;
    end
  end

  clk_gate u_s1_gate (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= adm_kind;
    s1_stream <= adm_stream;
    s1_select <= adm_select;
    s1_first <= adm_first;
    s1_last <= adm_last;
    s1_pos <= adm_pos;
    s1_lo <= adm_lo;
    s1_bytes <= adm_none ? 6'd0 : {1'b0, adm_hi} - {1'b0, adm_lo} + 6'd1;
    s1_data <= adm_data;
    s1_info <= adm_close_info;
    s1_offset <= (s1_valid && s1_stream == adm_stream) ? offset_new : offset_pre;
  end

  // OFFSET LOOP
  // A fragment that ends past the middle of a beat is padded to the beat's end at once. A
  // residue between fragments then holds at most 16 bytes, and the next fragment of the
  // block always joins it in the same beat.
  assign s1_carries = s1_kind == CMD_DATA || s1_kind == CMD_CLOSE_DATA;
  assign start = s1_first ? {s1_pos[4], 4'd0} : s1_offset;
  assign fill_sum = {1'b0, start} + s1_bytes;
  assign complete = s1_carries && fill_sum[5];
  assign padded = s1_carries && s1_last && fill_sum[4] && fill_sum[3:0] != 4'd0;
  assign offset_new = (s1_carries && !padded) ? fill_sum[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_offset <= '0;
    end else if (advance && s1_valid) begin
      for (int s = 0; s < S; s++) begin
        if (s1_select[s]) begin
          write_offset[s] <= offset_new;
        end
      end
    end
  end

  always_comb begin
    frag_pre = '0;
    done_pre = '0;
    for (int s = 0; s < S; s++) begin
      if (s1_select[s]) begin
        frag_pre = frag_beat[s];
        done_pre = beats_done[s];
      end
    end
  end

  // STAGE 2 CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  clk_gate u_s2_gate (
    .clk(clk),
    .en(advance),
    .test_en(scan_en),
    .gclk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_stream <= s1_stream;
    s2_select <= s1_select;
    s2_first <= s1_first;
    s2_pos <= s1_pos[31:5];
    s2_data <= s1_data;
    s2_info <= s1_info;
    s2_start <= start;
    s2_end <= fill_sum[4:0];
    s2_complete <= complete;
    s2_padded <= padded;
    s2_residue <= s1_offset != 5'd0;
    s2_rotate <= start - s1_lo;
    s2_frag <= (s2_valid && s2_stream == s1_stream) ? frag_new : frag_pre;
    s2_done <= (s2_valid && s2_stream == s1_stream) ? done_new : done_pre;
  end

  // CURSOR LOOP
  // The loop keeps the start beat of the stream's fragment and a short count of beats
  // completed since, so it holds no wide adder. The full position is formed after it.
  always_comb begin
    frag_new = s2_frag;
    done_new = s2_done;
    case (s2_kind)
      CMD_DATA: begin
        frag_new = s2_first ? s2_pos : s2_frag;
        done_new = (s2_first ? 8'd0 : s2_done) + 8'(s2_complete) + 8'(s2_padded);
      end
      CMD_CLOSE_DATA: begin
        frag_new = s2_pos;
        done_new = 8'(s2_complete) + 8'(s2_padded);
      end
      CMD_CLOSE: begin
        done_new = s2_done + 8'(s2_residue);
      end
      default: begin
      end
    endcase
  end

  for (genvar s = 0; s < S; s++) begin : g_cursor
    logic         cursor_clk;
    logic [31:5]  frag_q;
    logic [7:0]   done_q;

    clk_gate u_gate (
      .clk(clk),
      .en(rst || (advance && s2_valid && s2_select[s])),
      .test_en(scan_en),
      .gclk(cursor_clk)
    );

    always_ff @(posedge cursor_clk) begin
      if (rst) begin
        frag_q <= '0;
        done_q <= '0;
      end else begin
        frag_q <= frag_new;
        done_q <= done_new;
      end
    end

    assign frag_beat[s] = frag_q;
    assign beats_done[s] = done_q;
  end

  always_comb begin
    rotated_coarse = s2_data;
    if (s2_rotate[2]) begin
      rotated_coarse = rotate_up(rotated_coarse, 4);
    end
    if (s2_rotate[3]) begin
      rotated_coarse = rotate_up(rotated_coarse, 8);
    end
    if (s2_rotate[4]) begin
      rotated_coarse = rotate_up(rotated_coarse, 16);
    end
  end

  // STAGE 3 CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  clk_gate u_s3_gate (
    .clk(clk),
    .en(advance),
    .test_en(scan_en),
    .gclk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_stream <= s2_stream;
    s3_select <= s2_select;
    s3_first <= s2_first;
    s3_beat <= s2_pos;
    s3_table <= s2_kind == CMD_CLOSE_DATA ? s2_pos - 27'd2 : s2_pos;
    s3_data <= rotated_coarse;
    s3_info <= s2_info;
    s3_rotate <= s2_rotate[1:0];
    s3_below_start <= lanes_below(s2_start);
    s3_below_end <= lanes_below(s2_end);
    s3_complete <= s2_complete;
    s3_padded <= s2_padded;
    s3_residue <= s2_residue;
    s3_cursor <= s2_frag + 27'(s2_done);
  end

  // FINE ROTATION
  always_comb begin
    rotated = s3_data;
    if (s3_rotate[0]) begin
      rotated = rotate_up(rotated, 1);
    end
    if (s3_rotate[1]) begin
      rotated = rotate_up(rotated, 2);
    end
  end

  // PIECE PLAN
  // The stream buffer takes the residue beat, the close and the next block's first beat as
  // separate pieces. A close costs an extra cycle only when it carries one of the beats.
  assign s3_closing = s3_kind == CMD_CLOSE || s3_kind == CMD_CLOSE_DATA;
  assign s3_flush = s3_closing && s3_residue;

  always_comb begin
    plan.stream = s3_stream;
    plan.two = 1'b0;
    plan.close_next = 1'b0;
    plan.data_next = 1'b0;
    plan_emit = 1'b1;
    case (s3_kind)
      CMD_DATA: begin
        plan.kind = CMD_DATA;
        plan.two = s3_complete && s3_padded;
        plan.pos = s3_first ? s3_beat : s3_cursor;
        plan_emit = s3_complete || s3_padded;
      end
      CMD_DISCARD: begin
        plan.kind = CMD_DISCARD;
        plan.pos = s3_cursor;
      end
      default: begin
        plan.kind = s3_flush ? CMD_DATA : CMD_CLOSE;
        plan.pos = s3_flush ? s3_cursor : s3_table;
        plan.close_next = s3_flush;
        plan.data_next = s3_kind == CMD_CLOSE_DATA && (s3_complete || s3_padded);
      end
    endcase
  end

  always_comb begin
    residue_pre = '0;
    for (int s = 0; s < S; s++) begin
      if (s3_select[s]) begin
        residue_pre = residue[s];
      end
    end
  end

  // STAGE 4 CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  clk_gate u_s4_gate (
    .clk(clk),
    .en(advance),
    .test_en(scan_en),
    .gclk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_select <= s3_select;
    s4_stream <= s3_stream;
    s4_data <= rotated;
    s4_info <= s3_info;
    s4_residue <= (s4_valid && s4_stream == s3_stream) ? residue_new : residue_pre;
    s4_keep <= s3_below_start;
    s4_take <= s3_complete ? ~s3_below_start : ~s3_below_start & s3_below_end;
    s4_tail <= s3_below_end;
    s4_clear <= !(s3_kind == CMD_DATA || s3_kind == CMD_CLOSE_DATA) || s3_padded;
    s4_complete <= s3_complete;
    s4_flush <= s3_flush;
    s4_next_block <= s3_kind == CMD_CLOSE_DATA;
    s4_piece <= plan;
    s4_emit <= plan_emit;
  end

  // RESIDUE MERGE LOOP
  // The residue is zero from its write offset up. A beat that joins it needs only an OR with
  // the lanes it brings, and a first beat after a close starts at lane 0 and keeps nothing.
  assign merged = (s4_residue & byte_mask(s4_keep)) | (s4_data & byte_mask(s4_take));
  assign tail = s4_data & byte_mask(s4_tail);
  assign residue_new = s4_clear ? '0 : (s4_complete ? tail : merged);

  for (genvar s = 0; s < S; s++) begin : g_residue
    logic         residue_clk;
    logic [255:0] residue_q;

    clk_gate u_gate (
      .clk(clk),
      .en(advance && s4_valid && s4_select[s]),
      .test_en(scan_en),
      .gclk(residue_clk)
    );

    always_ff @(posedge residue_clk) begin
      residue_q <= residue_new;
    end

    assign residue[s] = residue_q;
  end

  assign s4_data0 = s4_flush ? s4_residue : merged;
  assign s4_data1 = s4_next_block ? merged : tail;

  // OUTPUT BUFFER
  // The head holds the piece on the port. A close steps through its pieces there, moving
  // the next block's beat from data1 down to data0 when its turn comes.
  assign push = advance && s4_valid && s4_emit;
  assign fire = head_valid && rl_ready;
  assign more = head.close_next || head.data_next;
  assign done = fire && !more;
  assign head_load = push && (!head_valid || done);
  assign head_from_spare = !push && done && spare_valid;
  assign spare_load = push && head_valid && !done;
  assign head_step = fire && more;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (push) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid && !done;
    end else if (done) begin
      head_valid <= spare_valid;
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= s4_piece;
    end else if (head_from_spare) begin
      head <= spare;
    end else if (head_step) begin
      if (head.close_next) begin
        head.kind <= CMD_CLOSE;
        head.pos <= head.pos + 27'd1;
        head.close_next <= 1'b0;
      end else begin
        head.kind <= CMD_DATA;
        head.pos <= head.pos + 27'd2;
        head.data_next <= 1'b0;
      end
    end
  end

  clk_gate u_data0_gate (
    .clk(clk),
    .en(head_load || head_from_spare || (head_step && !head.close_next)),
    .test_en(scan_en),
    .gclk(data0_clk)
  );

  always_ff @(posedge data0_clk) begin
    if (head_load) begin
      head_data0 <= s4_data0;
    end else if (head_from_spare) begin
      head_data0 <= spare_data0;
    end else begin
      head_data0 <= head_data1;
    end
  end

  clk_gate u_rest_gate (
    .clk(clk),
    .en(head_load || head_from_spare),
    .test_en(scan_en),
    .gclk(rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    head_data1 <= head_load ? s4_data1 : spare_data1;
    head_info <= head_load ? s4_info : spare_info;
  end

  clk_gate u_spare_gate (
    .clk(clk),
    .en(spare_load),
    .test_en(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= s4_piece;
    spare_data0 <= s4_data0;
    spare_data1 <= s4_data1;
    spare_info <= s4_info;
  end

  assign rl_valid = head_valid;
  assign rl_stream = head.stream;
  assign rl_kind = head.kind;
  assign rl_two = head.two;
  assign rl_pos = head.pos;
  assign rl_data0 = head_data0;
  assign rl_data1 = head_data1;
  assign rl_close_info = head_info;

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

  // A first beat of an open block joins the residue in its own beat, never a later one.
  assert property (@(posedge clk) disable iff (rst)
    reset_seen && s3_valid && s3_kind == CMD_DATA && s3_first && s3_residue |-> s3_beat == s3_cursor);

  // The table beat follows the flushed residue directly.
  assert property (@(posedge clk) disable iff (rst)
    reset_seen && s3_valid && s3_closing |-> s3_table == s3_cursor + 27'(s3_residue));

  // A beat of the next block never merges with the residue of the closed one.
  assert property (@(posedge clk) disable iff (rst)
    reset_seen && s1_valid && s1_kind == CMD_CLOSE_DATA |-> s1_first && s1_pos[4] == 1'b0);

  assert property (@(posedge clk) disable iff (rst)
    reset_seen && adm_valid |-> adm_stream < SW'(S));
`endif

endmodule
