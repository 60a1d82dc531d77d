// Output buffer of the block builder that expands each item into closes, beats and fill beats.
module dundalk_block_emit
  import dundalk_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // ITEMS FROM THE FRONT
  output logic                emit_room,
  input  logic                item_valid,
  input  logic [SW-1:0]       item_stream,
  input  logic                item_close,
  input  logic                item_close_after,
  input  logic [31:5]         item_close_pos,
  input  logic [CW-1:0]       item_close_info,
  input  logic                item_discard,
  input  logic                item_beat,
  input  logic [255:0]        item_data,
  input  logic [4:0]          item_lo,
  input  logic [4:0]          item_hi,
  input  logic                item_none,
  input  logic                item_first,
  input  logic                item_last,
  input  logic [31:4]         item_pos,
  input  logic [11:0]         item_fill,

  // ADMITTED BEATS AND COMMANDS
  output logic                adm_valid,
  input  logic                adm_ready,
  output logic [SW-1:0]       adm_stream,
  output logic [1:0]          adm_kind,
  output logic [255:0]        adm_data,
  output logic [4:0]          adm_lo,
  output logic [4:0]          adm_hi,
  output logic                adm_none,
  output logic                adm_first,
  output logic                adm_last,
  output logic [31:4]         adm_pos,
  output logic [CW-1:0]       adm_close_info
);

  // A close that comes with the first beat of the next block's fragment.
  localparam logic [1:0] CMD_CLOSE_DATA = 2'd3;

  typedef struct packed {
    logic [SW-1:0]  stream;
    logic           close;        // close before the beat
    logic           close_after;  // close after the beat and its fill
    logic [31:5]    close_pos;
    logic           discard;
    logic           beat;
    logic [4:0]     lo;
    logic [4:0]     hi;
    logic           none;
    logic           first;
    logic           last;
    logic [31:4]    pos;
    logic [11:0]    fill;         // zero bytes still to send after the beat
  } item_t;

  item_t                head;
  item_t                spare;
  item_t                incoming;
  logic [255:0]         head_data;
  logic [CW-1:0]        head_info;
  logic [255:0]         spare_data;
  logic [CW-1:0]        spare_info;
  logic                 head_valid;
  logic                 spare_valid;
  logic                 fire;
  logic                 filling;
  logic                 closing;
  logic                 more;
  logic                 done;
  logic                 load_item;
  logic                 load_spare;
  logic                 head_clk;
  logic                 spare_clk;

  assign incoming = '{
    stream: item_stream,
    close: item_close,
    close_after: item_close_after,
    close_pos: item_close_pos,
    discard: item_discard,
    beat: item_beat,
    lo: item_lo,
    hi: item_hi,
    none: item_none,
    first: item_first,
    last: item_last,
    pos: item_pos,
    fill: item_fill
  };

  // The front stops as a whole while the spare entry is taken, so the room flag is a register.
  assign emit_room = !spare_valid;

  // CURRENT PIECE
  // Pieces go out in the order close, discard, beat, fill beats, close after. A close before
  // a first beat leaves in the same piece as that beat and costs no cycle.
  assign filling = !head.close && !head.discard && !head.beat && head.fill != 12'd0;
  assign closing = !head.close && !head.discard && !head.beat && head.fill == 12'd0;

  always_comb begin
    if (head.close) begin
      adm_kind = head.beat ? CMD_CLOSE_DATA : CMD_CLOSE;
    end else if (head.discard) begin
      adm_kind = CMD_DISCARD;
    end else if (closing) begin
      adm_kind = CMD_CLOSE;
    end else begin
      adm_kind = CMD_DATA;
    end
  end

  assign adm_valid = head_valid;
  assign adm_stream = head.stream;
  assign adm_data = head.beat ? head_data : '0;
  assign adm_lo = head.beat ? head.lo : 5'd0;
  assign adm_hi = head.beat ? head.hi : (head.fill > 12'd32 ? 5'd31 : 5'(head.fill - 12'd1));
  assign adm_none = head.beat && head.none;
  assign adm_first = head.beat && head.first;
  assign adm_last = head.beat ? (head.last && head.fill == 12'd0) : head.fill <= 12'd32;
  assign adm_pos = ((head.close && !head.beat) || closing) ? {head.close_pos, 1'b0} : head.pos;
  assign adm_close_info = head_info;

  // PROGRESS
  assign fire = head_valid && adm_ready;

  always_comb begin
    if (head.discard && !head.close) begin
      more = 1'b0;
    end else if (head.close || head.beat) begin
      more = head.fill != 12'd0 || head.close_after;
    end else if (filling) begin
      more = head.fill > 12'd32 || head.close_after;
    end else begin
      more = 1'b0;
    end
  end

  assign done = fire && !more;
  assign load_item = item_valid && (!head_valid || done);
  assign load_spare = item_valid && head_valid && !done;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (item_valid) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid && !done;
    end else if (done) begin
      head_valid <= spare_valid;
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare <= incoming;
    end
  end

  // An item goes to the head only while the spare entry is empty. The spare flag, a register,
  // therefore picks the source, and the late item valid only opens the load.
  always_ff @(posedge clk) begin
    if (load_item || done) begin
      head <= spare_valid ? spare : incoming;
    end else if (fire) begin
      if (head.close) begin
        head.close <= 1'b0;
        head.beat <= 1'b0;
      end else if (head.beat) begin
        head.beat <= 1'b0;
      end else begin
        head.fill <= head.fill > 12'd32 ? head.fill - 12'd32 : 12'd0;
      end
    end
  end

  // BEAT DATA
  clk_gate u_head_gate (
    .clk(clk),
    .en(load_item || (done && spare_valid)),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : item_data;
    head_info <= spare_valid ? spare_info : item_close_info;
  end

  clk_gate u_spare_gate (
    .clk(clk),
    .en(load_spare),
    .test_en(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= item_data;
    spare_info <= item_close_info;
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
    reset_seen && item_valid |-> !spare_valid);

  // The next block starts right after the table and trailer of the one that closes.
  assert property (@(posedge clk) disable iff (rst)
    reset_seen && head_valid && head.close && head.beat |-> head.first && head.pos == {head.close_pos + 27'd2, 1'b0});
`endif

endmodule
