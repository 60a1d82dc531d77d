// Core-domain part of the register file: counters, read pointers and commands.
module dundalk_regs_core
  import dundalk_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  // APB REQUESTS
  input  logic                          cmd_req,        // clk_apb level
  input  logic [3:0]                    cmd_code,       // held while cmd_req is high
  input  logic [SW-1:0]                 cmd_stream,
  input  logic                          cmd_write,
  input  logic [31:0]                   cmd_wdata,
  output logic                          cmd_ack,
  output logic [31:0]                   cmd_rdata,      // held while cmd_ack is high, reads only

  // EVENTS TO APB
  output logic                          event_toggle,
  output logic [2*NUM_STREAMS+1:0]      event_bits,     // held until event_seen follows
  input  logic                          event_seen,     // clk_apb copy of event_toggle

  // UNIT CONTROL
  output logic [15:0]                   timeout,
  output logic [NUM_STREAMS-1:0][31:5]  rd_ptr,
  output logic [NUM_STREAMS-1:0]        flush_req,
  output logic [NUM_STREAMS-1:0]        rearm_req,

  // UNIT STATUS
  input  logic [NUM_STREAMS-1:0]        stream_enable,
  input  logic [NUM_STREAMS-1:0]        stream_drained,
  input  logic [NUM_STREAMS-1:0]        front_busy,
  input  logic [NUM_STREAMS-1:0][31:0]  wr_ptr,
  input  logic [NUM_STREAMS-1:0]        stream_err,
  input  logic [NUM_STREAMS-1:0][1:0]   err_cause,
  input  logic [NUM_STREAMS-1:0]        block_open,
  input  logic [NUM_STREAMS-1:0]        evt_pulse,
  input  logic [NUM_STREAMS-1:0]        err_pulse,
  input  logic [NUM_STREAMS-1:0]        drop_pulse,
  input  logic [NUM_STREAMS-1:0]        lenerr_pulse,
  input  logic                          badtid_pulse,
  input  logic                          cpl_unexp_pulse
);

  localparam int S = NUM_STREAMS;
  localparam int EW = 2 * S + 2;

  logic                  req_core;
  logic                  setup_wait;
  logic                  start;
  logic                  do_write;
  logic [S-1:0]          stream_hit;
  logic [S-1:0]          setup_free;
  logic [31:0]           read_value;
  logic [S-1:0][15:0]    drop_count_q;
  logic [S-1:0][15:0]    lenerr_count_q;
  logic [15:0]           badtid_count_q;
  logic [EW-1:0]         events;
  logic [EW-1:0]         pending_q;
  logic                  seen_core;
  logic                  event_idle;

  // REQUEST HANDSHAKE
  // Four-phase, so an APB reset alone in mid-request leaves no stale request.
  sync2 #(.W(1)) u_req_sync (
    .clk(clk),
    .d(cmd_req),
    .q(req_core)
  );

  // A ring setup write is sent only while the APB copy of ENABLE is 0, so it waits here for the
  // synchronized enable to fall and is never refused for the crossing's latency alone.
  assign setup_wait = cmd_code[3] & |(stream_hit & stream_enable);
  assign start = req_core & ~cmd_ack & ~setup_wait;
  assign do_write = start & cmd_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ack <= 1'b0;
    end else if (start) begin
      cmd_ack <= 1'b1;
    end else if (!req_core) begin
      cmd_ack <= 1'b0;
    end
  end

  for (genvar s = 0; s < S; s++) begin : g_hit
    assign stream_hit[s] = cmd_stream == SW'(s);
  end

  // RING SETUP ANSWER
  // Bit 0 of the answer lets the APB side take the write. The core samples no ring setup of a
  // disabled stream that has drained, and none of a stream in error once its closed slots are
  // drained. The open slot of such a stream waits for the re-arm's discard.
  assign setup_free = stream_drained & (stream_err | ~front_busy);

  // READ DATA
  always_comb begin
    read_value = '0;
    if (cmd_code == CORE_BADTID_COUNT) begin
      read_value[15:0] = badtid_count_q;
    end
    for (int s = 0; s < S; s++) begin
      if (stream_hit[s]) begin
        case (cmd_code)
          CORE_RD_PTR:       read_value = {rd_ptr[s], 5'b0};
          CORE_WR_PTR:       read_value = wr_ptr[s];
          CORE_STATUS:       read_value[3:0] = {block_open[s], err_cause[s], stream_err[s]};
          CORE_DROP_COUNT:   read_value[15:0] = drop_count_q[s];
          CORE_LENERR_COUNT: read_value[15:0] = lenerr_count_q[s];
          CORE_RING_LOG2,
          CORE_DESC_BASE_LO,
          CORE_DESC_BASE_HI,
          CORE_WPTR_ADDR_LO,
          CORE_WPTR_ADDR_HI: read_value[0] = setup_free[s];
          default:           ;
        endcase
      end
    end
  end

  // Sampled every cycle until the acknowledge rises, which holds the value seen
  // at the request and keeps start out of the read path.
  always_ff @(posedge clk) begin
    if (!cmd_ack) begin
      cmd_rdata <= read_value;
    end
  end

  // STREAM COMMANDS AND READ POINTERS
  for (genvar s = 0; s < S; s++) begin : g_stream
    logic hit_write;

    assign hit_write = do_write & stream_hit[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_req[s] <= 1'b0;
        rearm_req[s] <= 1'b0;
        rd_ptr[s] <= '0;
      end else begin
        flush_req[s] <= hit_write & (cmd_code == CORE_CTRL) & cmd_wdata[CTRL_FLUSH];
        rearm_req[s] <= hit_write & (cmd_code == CORE_CTRL) & cmd_wdata[CTRL_CLEAR_ERROR];
        if (hit_write && cmd_code == CORE_RD_PTR) begin
          rd_ptr[s] <= cmd_wdata[31:5];
        end
      end
    end

    // Saturating counters, a write in the same cycle as an increment wins
    always_ff @(posedge clk) begin
      if (rst || (hit_write && cmd_code == CORE_DROP_COUNT)) begin
        drop_count_q[s] <= '0;
      end else if (drop_pulse[s] && !(&drop_count_q[s])) begin
        drop_count_q[s] <= drop_count_q[s] + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || (hit_write && cmd_code == CORE_LENERR_COUNT)) begin
        lenerr_count_q[s] <= '0;
      end else if (lenerr_pulse[s] && !(&lenerr_count_q[s])) begin
        lenerr_count_q[s] <= lenerr_count_q[s] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (do_write && cmd_code == CORE_BADTID_COUNT)) begin
      badtid_count_q <= '0;
    end else if (badtid_pulse && !(&badtid_count_q)) begin
      badtid_count_q <= badtid_count_q + 16'd1;
    end
  end

  // DESCRIPTOR TIME-OUT
  always_ff @(posedge clk) begin
    if (rst) begin
      timeout <= TIMEOUT_RESET;
    end else if (do_write && cmd_code == CORE_TIMEOUT) begin
      timeout <= cmd_wdata[15:0];
    end
  end

  // EVENT COLLECTION
  // Events gather while a transfer is in flight and cross as one held word per
  // toggle, so no pulse is lost at any clock ratio.
  assign events = {cpl_unexp_pulse, badtid_pulse, err_pulse | drop_pulse | lenerr_pulse, evt_pulse};

  sync2 #(.W(1)) u_seen_sync (
    .clk(clk),
    .d(event_seen),
    .q(seen_core)
  );

  assign event_idle = event_toggle == seen_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      event_toggle <= 1'b0;
      event_bits <= '0;
    end else if (event_idle && pending_q != '0) begin
      pending_q <= events;
      event_toggle <= ~event_toggle;
      event_bits <= pending_q;
    end else begin
      pending_q <= pending_q | events;
    end
  end

endmodule
