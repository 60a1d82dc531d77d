// One stream-buffer bank with the queue of writes that wait for a free port cycle.
module dundalk_sbuf_bank #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

  // READ
  input  logic         rd_en,
  input  logic [5:0]   rd_row,
  output logic [255:0] rd_data,      // zero unless this bank was read in the cycle before

  // WRITE QUEUE
  input  logic         wr_valid,
  input  logic [5:0]   wr_row,
  input  logic [255:0] wr_data,
  output logic         room,         // an entry is free now
  output logic         room_next,    // an entry will be free in the next cycle
  output logic         done,         // the oldest entry reaches the macro at this edge
  output logic [5:0]   done_row
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][255:0] data_q;
  logic [DEPTH-1:0][5:0]   row_q;
  logic [POINTER_W-1:0]    head_q;
  logic [POINTER_W-1:0]    tail_q;
  logic [COUNT_W-1:0]      count_q;
  logic [COUNT_W-1:0]      count_next;
  logic                    queued;
  logic                    read_q;
  logic [255:0]            ram_rdata;

  // QUEUE
  assign queued = count_q != '0;
  assign done = queued & ~rd_en;
  assign done_row = row_q[head_q];
  assign count_next = count_q + COUNT_W'(wr_valid) - COUNT_W'(done);
  assign room = count_q != COUNT_W'(DEPTH);
  assign room_next = count_next != COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      data_q[tail_q] <= wr_data;
      row_q[tail_q] <= wr_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      read_q <= 1'b0;
    end else begin
      if (wr_valid) begin
        tail_q <= tail_q + POINTER_W'(1);
      end
      if (done) begin
        head_q <= head_q + POINTER_W'(1);
      end
      count_q <= count_next;
      read_q <= rd_en;
    end
  end

  // MACRO
  sram_64x256 u_ram (
    .clk   (clk),
    .ce    (rd_en | queued),
    .we    (~rd_en),
    .addr  (rd_en ? rd_row : row_q[head_q]),
    .wdata (data_q[head_q]),
    .rdata (ram_rdata)
  );

  // The select is a flop so that the read data path is the macro, one AND-OR level and wire.
  assign rd_data = ram_rdata & {256{read_q}};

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
    if (reset_seen && !rst && wr_valid) begin
      assert (room) else $error("stream buffer bank queue overflow");
    end
  end
`endif

endmodule
