// Idle timer that asks for a stream's flush once the stream has sent no beat for the set time.
module dundalk_block_idle #(
  parameter int NUM_STREAMS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [7:0]                    idle_limit,     // in ticks of 256 cycles, 0 is off
  input  logic [NUM_STREAMS-1:0]        beat,           // the block builder takes a beat of the stream
  input  logic [NUM_STREAMS-1:0]        stream_enable,
  input  logic [NUM_STREAMS-1:0]        stream_err,
  input  logic [NUM_STREAMS-1:0]        block_open,
  output logic [NUM_STREAMS-1:0]        idle_req
);

  localparam int S = NUM_STREAMS;

  logic [7:0]           prescale_q;
  logic                 tick;
  logic [S-1:0][7:0]    idle_ticks_q;
  logic [S-1:0]         requested_q;
  logic                 limit_on;

  // PRESCALER

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_q <= '0;
    end else begin
      prescale_q <= prescale_q + 8'd1;
    end
  end

  assign tick = prescale_q == 8'hFF;
  assign limit_on = idle_limit != 8'd0;

  // IDLE COUNTS
  // A tick compares the count as it stands before the tick adds to it, so the
  // request comes between 256 N and 256 (N + 1) cycles after the last beat.
  for (genvar s = 0; s < S; s++) begin : g_stream
    assign idle_req[s] = tick & ~beat[s] & limit_on & (idle_ticks_q[s] >= idle_limit)
                       & stream_enable[s] & ~stream_err[s] & block_open[s] & ~requested_q[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        idle_ticks_q[s] <= '0;
      end else if (beat[s]) begin
        idle_ticks_q[s] <= '0;
      end else if (tick && idle_ticks_q[s] != 8'hFF) begin
        idle_ticks_q[s] <= idle_ticks_q[s] + 8'd1;
      end
    end

    // One request per idle spell, cleared by the stream's next beat
    always_ff @(posedge clk) begin
      if (rst) begin
        requested_q[s] <= 1'b0;
      end else if (beat[s]) begin
        requested_q[s] <= 1'b0;
      end else if (idle_req[s]) begin
        requested_q[s] <= 1'b1;
      end
    end
  end

endmodule
