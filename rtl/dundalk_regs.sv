// APB3 register file with ring setup, rate select and interrupts.
module dundalk_regs
  import dundalk_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  // APB DOMAIN
  input  logic                          clk_apb,
  input  logic                          rst_apb_bus,
  input  logic                          rst_apb_cfg,
  input  logic                          scan_en,
  input  logic [11:0]                   apb_paddr,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  output logic [1:0]                    irq,

  // CLOCKING
  output logic                          rate_half,
  output logic                          rate_ready,
  input  logic                          core_en_a,
  input  logic                          core_en_b,
  input  logic                          det_en_a,
  input  logic                          det_en_b,

  // CORE DOMAIN
  input  logic                          clk,
  input  logic                          rst,
  output logic [NUM_STREAMS-1:0]        stream_enable,
  output logic [NUM_STREAMS-1:0][3:0]   ring_log2,
  output logic [NUM_STREAMS-1:0][63:5]  desc_base,
  output logic [NUM_STREAMS-1:0][63:2]  wptr_addr,
  output logic [15:0]                   timeout,
  output logic [7:0]                    idle_limit,
  output logic [NUM_STREAMS-1:0][31:5]  rd_ptr,
  output logic [NUM_STREAMS-1:0]        flush_req,
  output logic [NUM_STREAMS-1:0]        rearm_req,
  input  logic [NUM_STREAMS-1:0][31:0]  wr_ptr,
  input  logic [NUM_STREAMS-1:0]        stream_err,
  input  logic [NUM_STREAMS-1:0][1:0]   err_cause,
  input  logic [NUM_STREAMS-1:0]        block_open,
  input  logic [NUM_STREAMS-1:0]        front_busy,
  input  logic [NUM_STREAMS-1:0]        stream_drained,
  input  logic [NUM_STREAMS-1:0]        evt_pulse,
  input  logic [NUM_STREAMS-1:0]        err_pulse,
  input  logic [NUM_STREAMS-1:0]        drop_pulse,
  input  logic [NUM_STREAMS-1:0]        lenerr_pulse,
  input  logic                          badtid_pulse,
  input  logic                          cpl_unexp_pulse
);

  localparam int S = NUM_STREAMS;
  localparam int EW = 2 * S + 2;

  // Configuration, reset by the main reset only
  logic                  rate_written_q;
  logic [15:0]           timeout_q;
  logic [7:0]            idle_flush_q;
  logic [S-1:0]          enable_q;

  // Interrupt state, reset with the bus
  logic [S-1:0]          evt_status_q;
  logic [S-1:0]          evt_enable_q;
  logic [S-1:0]          err_status_q;
  logic [S-1:0]          err_enable_q;
  logic                  badtid_status_q;
  logic                  badtid_enable_q;
  logic                  cpl_status_q;
  logic                  cpl_enable_q;

  // Bus interface
  logic                  pready_q;
  logic                  busy_q;
  logic                  cmd_req_q;
  logic [3:0]            cmd_code_q;
  logic [SW-1:0]         cmd_stream_q;
  logic                  cmd_write_q;
  logic [31:0]           cmd_wdata_q;
  logic                  cmd_ack;
  logic                  ack_apb;
  logic [31:0]           cmd_rdata;

  // Decode
  logic                  access;
  logic                  global_hit;
  logic [S-1:0]          stream_hit;
  logic [SW-1:0]         stream;
  logic                  stream_enabled;
  logic                  any_enabled;
  logic [7:0]            global_offset;
  logic [5:0]            offset;
  logic                  to_core;
  logic [3:0]            core_code;
  logic                  refused;
  logic [31:0]           local_value;
  logic                  local_write;
  logic                  complete;
  logic                  setup_done;

  // Events
  logic                  event_toggle;
  logic [EW-1:0]         event_bits;
  logic                  toggle_apb;
  logic                  event_seen_q;
  logic [EW-1:0]         new_events;

  // Clock legs
  logic [3:0]            legs_apb;
  logic                  legs_full;
  logic                  legs_half;

  // ADDRESS DECODE

  assign access = apb_psel & apb_penable & ~pready_q & ~busy_q;
  assign global_offset = {apb_paddr[7:2], 2'b00};
  assign offset = {apb_paddr[5:2], 2'b00};
  assign global_hit = apb_paddr[11:8] == 4'h0;

  always_comb begin
    stream = '0;
    for (int s = 0; s < S; s++) begin
      stream_hit[s] = apb_paddr[11:6] == REG_STREAM_BASE[11:6] + 6'(s);
      if (stream_hit[s]) begin
        stream = SW'(s);
      end
    end
  end

  assign stream_enabled = |(stream_hit & enable_q);
  assign any_enabled = |enable_q;

  // Registers that live in the core domain
  always_comb begin
    to_core = 1'b0;
    core_code = CORE_CTRL;
    if (global_hit) begin
      if (global_offset == REG_BADTID_COUNT[7:0]) begin
        to_core = 1'b1;
        core_code = CORE_BADTID_COUNT;
      end
      if (global_offset == REG_TIMEOUT[7:0] && apb_pwrite) begin
        to_core = 1'b1;
        core_code = CORE_TIMEOUT;
      end
    end else if (|stream_hit) begin
      case (offset)
        SREG_CTRL: begin
          to_core = apb_pwrite;
          core_code = CORE_CTRL;
        end
        SREG_RING_LOG2: begin
          to_core = apb_pwrite;
          core_code = CORE_RING_LOG2;
        end
        SREG_DESC_BASE_LO: begin
          to_core = apb_pwrite;
          core_code = CORE_DESC_BASE_LO;
        end
        SREG_DESC_BASE_HI: begin
          to_core = apb_pwrite;
          core_code = CORE_DESC_BASE_HI;
        end
        SREG_WPTR_ADDR_LO: begin
          to_core = apb_pwrite;
          core_code = CORE_WPTR_ADDR_LO;
        end
        SREG_WPTR_ADDR_HI: begin
          to_core = apb_pwrite;
          core_code = CORE_WPTR_ADDR_HI;
        end
        SREG_RD_PTR: begin
          to_core = 1'b1;
          core_code = CORE_RD_PTR;
        end
        SREG_WR_PTR: begin
          to_core = ~apb_pwrite;
          core_code = CORE_WR_PTR;
        end
        SREG_STATUS: begin
          to_core = ~apb_pwrite;
          core_code = CORE_STATUS;
        end
        SREG_DROP_COUNT: begin
          to_core = 1'b1;
          core_code = CORE_DROP_COUNT;
        end
        SREG_LENERR_COUNT: begin
          to_core = 1'b1;
          core_code = CORE_LENERR_COUNT;
        end
        default: ;
      endcase
    end
  end

  // Ring setup and CLEAR_ERROR are refused while the stream is enabled, and
  // IDLE_FLUSH while any stream is. A ring setup write of a disabled stream
  // asks the core, which refuses it until the stream has drained.
  always_comb begin
    refused = apb_pwrite & any_enabled & global_hit & (global_offset == REG_IDLE_FLUSH[7:0]);
    if (apb_pwrite && stream_enabled) begin
      case (offset)
        SREG_RING_LOG2,
        SREG_DESC_BASE_LO,
        SREG_DESC_BASE_HI,
        SREG_WPTR_ADDR_LO,
        SREG_WPTR_ADDR_HI: refused = 1'b1;
        SREG_CTRL:         refused = apb_pwdata[CTRL_CLEAR_ERROR];
        default:           ;
      endcase
    end
  end

  // LOCAL READ DATA

  always_comb begin
    local_value = '0;
    if (global_hit) begin
      case (global_offset)
        REG_ID[7:0]: begin
          local_value = ID_VALUE;
        end
        REG_CONFIG[7:0]: begin
          local_value[3:0] = 4'(S);
        end
        REG_RATE[7:0]: begin
          local_value[RATE_HALF] = rate_half;
          local_value[RATE_READY] = rate_ready;
        end
        REG_TIMEOUT[7:0]: begin
          local_value[15:0] = timeout_q;
        end
        REG_IDLE_FLUSH[7:0]: begin
          local_value[7:0] = idle_flush_q;
        end
        REG_EVT_STATUS[7:0]: begin
          local_value[S-1:0] = evt_status_q;
        end
        REG_EVT_ENABLE[7:0]: begin
          local_value[S-1:0] = evt_enable_q;
        end
        REG_ERR_STATUS[7:0]: begin
          local_value[S-1:0] = err_status_q;
          local_value[ERR_BADTID] = badtid_status_q;
          local_value[ERR_CPL] = cpl_status_q;
        end
        REG_ERR_ENABLE[7:0]: begin
          local_value[S-1:0] = err_enable_q;
          local_value[ERR_BADTID] = badtid_enable_q;
          local_value[ERR_CPL] = cpl_enable_q;
        end
        default: ;
      endcase
    end
    for (int s = 0; s < S; s++) begin
      if (stream_hit[s]) begin
        case (offset)
          SREG_CTRL:         local_value[CTRL_ENABLE] = enable_q[s];
          SREG_RING_LOG2:    local_value[3:0] = ring_log2[s];
          SREG_DESC_BASE_LO: local_value = {desc_base[s][31:5], 5'b0};
          SREG_DESC_BASE_HI: local_value = desc_base[s][63:32];
          SREG_WPTR_ADDR_LO: local_value = {wptr_addr[s][31:2], 2'b0};
          SREG_WPTR_ADDR_HI: local_value = wptr_addr[s][63:32];
          default:           ;
        endcase
      end
    end
  end

  // BUS INTERFACE

  // Every access takes one wait state, or waits for the core while crossing
  assign local_write = access & ~to_core & ~refused & apb_pwrite;
  assign complete = busy_q & ack_apb;
  assign setup_done = complete & cmd_write_q & cmd_code_q[3] & cmd_rdata[0];

  always_ff @(posedge clk_apb) begin
    if (rst_apb_bus) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      busy_q <= 1'b0;
      cmd_req_q <= 1'b0;
    end else if (pready_q) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (complete) begin
      pready_q <= 1'b1;
      apb_pslverr <= cmd_write_q & cmd_code_q[3] & ~cmd_rdata[0];
      apb_prdata <= cmd_write_q ? '0 : cmd_rdata;
      busy_q <= 1'b0;
      cmd_req_q <= 1'b0;
    end else if (access && (!to_core || refused)) begin
      pready_q <= 1'b1;
      apb_pslverr <= refused;
      apb_prdata <= apb_pwrite ? '0 : local_value;
    end else if (access && !ack_apb) begin
      busy_q <= 1'b1;
      cmd_req_q <= 1'b1;
    end
  end

  assign apb_pready = pready_q;

  // Held stable for the core while the request is up
  always_ff @(posedge clk_apb) begin
    if (access && to_core && !refused && !ack_apb) begin
      cmd_code_q <= core_code;
      cmd_stream_q <= stream;
      cmd_write_q <= apb_pwrite;
      cmd_wdata_q <= apb_pwdata;
    end
  end

  sync2 #(.W(1)) u_ack_sync (
    .clk(clk_apb),
    .d(cmd_ack),
    .q(ack_apb)
  );

  // CONFIGURATION

  always_ff @(posedge clk_apb) begin
    if (rst_apb_cfg) begin
      rate_half <= 1'b0;
      rate_written_q <= 1'b0;
      timeout_q <= TIMEOUT_RESET;
    end else begin
      if (local_write && global_hit && global_offset == REG_RATE[7:0]) begin
        rate_half <= apb_pwdata[RATE_HALF];
        rate_written_q <= 1'b1;
      end
      if (complete && cmd_write_q && cmd_code_q == CORE_TIMEOUT) begin
        timeout_q <= cmd_wdata_q[15:0];
      end
    end
  end

  // IDLE_FLUSH reaches the core as a static value, since it can only change
  // while every stream is disabled.
  always_ff @(posedge clk_apb) begin
    if (rst_apb_cfg) begin
      idle_flush_q <= '0;
    end else if (local_write && global_hit && global_offset == REG_IDLE_FLUSH[7:0]) begin
      idle_flush_q <= apb_pwdata[7:0];
    end
  end

  assign idle_limit = idle_flush_q;

  for (genvar s = 0; s < S; s++) begin : g_stream
    logic setup_write;
    logic ctrl_done;

    assign setup_write = setup_done & (cmd_stream_q == SW'(s));
    assign ctrl_done = complete & cmd_write_q & (cmd_code_q == CORE_CTRL) & (cmd_stream_q == SW'(s));

    // ENABLE changes only after the core has taken FLUSH and CLEAR_ERROR
    always_ff @(posedge clk_apb) begin
      if (rst_apb_cfg) begin
        enable_q[s] <= 1'b0;
      end else if (ctrl_done) begin
        enable_q[s] <= cmd_wdata_q[CTRL_ENABLE];
      end
    end

    // RING SETUP WORDS
    // Each word has its own clock gate, opened by its write or by the reset.
    logic [4:0]  word_en;
    logic [4:0]  word_clk;
    logic [3:0]  ring_log2_q;
    logic [31:5] desc_lo_q;
    logic [31:0] desc_hi_q;
    logic [31:2] wptr_lo_q;
    logic [31:0] wptr_hi_q;

    assign word_en[0] = rst_apb_cfg | (setup_write & (cmd_code_q == CORE_RING_LOG2));
    assign word_en[1] = rst_apb_cfg | (setup_write & (cmd_code_q == CORE_DESC_BASE_LO));
    assign word_en[2] = rst_apb_cfg | (setup_write & (cmd_code_q == CORE_DESC_BASE_HI));
    assign word_en[3] = rst_apb_cfg | (setup_write & (cmd_code_q == CORE_WPTR_ADDR_LO));
    assign word_en[4] = rst_apb_cfg | (setup_write & (cmd_code_q == CORE_WPTR_ADDR_HI));

    for (genvar word = 0; word < 5; word++) begin : g_word
      clk_gate u_gate (
        .clk(clk_apb),
        .en(word_en[word]),
        .test_en(scan_en),
        .gclk(word_clk[word])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      if (rst_apb_cfg) begin
        ring_log2_q <= '0;
      end else begin
        ring_log2_q <= (cmd_wdata_q[3:0] > RING_LOG2_MAX) ? RING_LOG2_MAX : cmd_wdata_q[3:0];
      end
    end

    always_ff @(posedge word_clk[1]) begin
      if (rst_apb_cfg) begin
        desc_lo_q <= '0;
      end else begin
        desc_lo_q <= cmd_wdata_q[31:5];
      end
    end

    always_ff @(posedge word_clk[2]) begin
      if (rst_apb_cfg) begin
        desc_hi_q <= '0;
      end else begin
        desc_hi_q <= cmd_wdata_q;
      end
    end

    always_ff @(posedge word_clk[3]) begin
      if (rst_apb_cfg) begin
        wptr_lo_q <= '0;
      end else begin
        wptr_lo_q <= cmd_wdata_q[31:2];
      end
    end

    always_ff @(posedge word_clk[4]) begin
      if (rst_apb_cfg) begin
        wptr_hi_q <= '0;
      end else begin
        wptr_hi_q <= cmd_wdata_q;
      end
    end

    assign ring_log2[s] = ring_log2_q;
    assign desc_base[s] = {desc_hi_q, desc_lo_q};
    assign wptr_addr[s] = {wptr_hi_q, wptr_lo_q};
  end

  // ENABLE reaches the core through a synchronizer. The ring setup is taken as
  // static, since it changes only after the core has answered that the stream
  // is disabled and drained.
  sync2 #(.W(S)) u_enable_sync (
    .clk(clk),
    .d(enable_q),
    .q(stream_enable)
  );

  // RATE SELECT

  sync2 #(.W(4)) u_legs_sync (
    .clk(clk_apb),
    .d({det_en_b, det_en_a, core_en_b, core_en_a}),
    .q(legs_apb)
  );

  assign legs_full = legs_apb == 4'b0101;
  assign legs_half = legs_apb == 4'b1010;

  always_ff @(posedge clk_apb) begin
    if (rst_apb_cfg) begin
      rate_ready <= 1'b0;
    end else begin
      rate_ready <= rate_written_q & (rate_half ? legs_half : legs_full);
    end
  end

  // EVENTS AND INTERRUPTS

  sync2 #(.W(1)) u_event_sync (
    .clk(clk_apb),
    .d(event_toggle),
    .q(toggle_apb)
  );

  // Follows the toggle even in reset, so an APB reset alone sees no false event
  always_ff @(posedge clk_apb) begin
    event_seen_q <= toggle_apb;
  end

  assign new_events = (toggle_apb != event_seen_q) ? event_bits : '0;

  always_ff @(posedge clk_apb) begin
    if (rst_apb_bus) begin
      evt_status_q <= '0;
      err_status_q <= '0;
      badtid_status_q <= 1'b0;
      cpl_status_q <= 1'b0;
    end else begin
      evt_status_q <= evt_status_q | new_events[S-1:0];
      err_status_q <= err_status_q | new_events[2*S-1:S];
      badtid_status_q <= badtid_status_q | new_events[2*S];
      cpl_status_q <= cpl_status_q | new_events[2*S+1];
      if (local_write && global_hit) begin
        case (global_offset)
          REG_EVT_STATUS[7:0]: begin
            evt_status_q <= (evt_status_q & ~apb_pwdata[S-1:0]) | new_events[S-1:0];
          end
          REG_ERR_STATUS[7:0]: begin
            err_status_q <= (err_status_q & ~apb_pwdata[S-1:0]) | new_events[2*S-1:S];
            badtid_status_q <= (badtid_status_q & ~apb_pwdata[ERR_BADTID]) | new_events[2*S];
            cpl_status_q <= (cpl_status_q & ~apb_pwdata[ERR_CPL]) | new_events[2*S+1];
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk_apb) begin
    if (rst_apb_bus) begin
      evt_enable_q <= '0;
      err_enable_q <= '0;
      badtid_enable_q <= 1'b0;
      cpl_enable_q <= 1'b0;
    end else if (local_write && global_hit) begin
      if (global_offset == REG_EVT_ENABLE[7:0]) begin
        evt_enable_q <= apb_pwdata[S-1:0];
      end
      if (global_offset == REG_ERR_ENABLE[7:0]) begin
        err_enable_q <= apb_pwdata[S-1:0];
        badtid_enable_q <= apb_pwdata[ERR_BADTID];
        cpl_enable_q <= apb_pwdata[ERR_CPL];
      end
    end
  end

  always_ff @(posedge clk_apb) begin
    if (rst_apb_bus) begin
      irq <= '0;
    end else begin
      irq[0] <= |(evt_status_q & evt_enable_q);
      irq[1] <= |(err_status_q & err_enable_q) | (badtid_status_q & badtid_enable_q) | (cpl_status_q & cpl_enable_q);
    end
  end

  // CORE PART

  dundalk_regs_core #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_core (
    .clk(clk),
    .rst(rst),
    .cmd_req(cmd_req_q),
    .cmd_code(cmd_code_q),
    .cmd_stream(cmd_stream_q),
    .cmd_write(cmd_write_q),
    .cmd_wdata(cmd_wdata_q),
    .cmd_ack(cmd_ack),
    .cmd_rdata(cmd_rdata),
    .event_toggle(event_toggle),
    .event_bits(event_bits),
    .event_seen(event_seen_q),
    .timeout(timeout),
    .rd_ptr(rd_ptr),
    .flush_req(flush_req),
    .rearm_req(rearm_req),
    .stream_enable(stream_enable),
    .stream_drained(stream_drained),
    .front_busy(front_busy),
    .wr_ptr(wr_ptr),
    .stream_err(stream_err),
    .err_cause(err_cause),
    .block_open(block_open),
    .evt_pulse(evt_pulse),
    .err_pulse(err_pulse),
    .drop_pulse(drop_pulse),
    .lenerr_pulse(lenerr_pulse),
    .badtid_pulse(badtid_pulse),
    .cpl_unexp_pulse(cpl_unexp_pulse)
  );

endmodule
