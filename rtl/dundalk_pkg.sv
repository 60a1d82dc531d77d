// Shared constants and field positions of the Dundalk-DMA writer.
package dundalk_pkg;

  // Per-stream unit ports are packed as [NUM_STREAMS-1:0][field], stream s at index s.

  // SIZES
  localparam int SW = 4;              // stream number width
  localparam int CW = 64;             // closing job word, opaque between units
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int MAX_FRAGMENT = 4032;
  localparam int MAX_BLOCK = 4096;
  localparam int MAX_ENTRIES = 16;

  // DETECTOR HEADER (det_tuser, first beat)
  localparam int TUSER_LEN_LSB = 0;
  localparam int TUSER_LEN_W = 12;
  localparam int TUSER_TYPE_LSB = 12;
  localparam int TUSER_TYPE_W = 3;
  localparam int TUSER_EVENT_LSB = 16;
  localparam int TUSER_EVENT_W = 16;

  // REQUEST HEADER (pcie_rq_thdr)
  localparam int RQ_ADDR_LSB = 0;
  localparam int RQ_LEN_LSB = 64;     // dwords, 10 bits
  localparam int RQ_KIND_LSB = 74;    // 2 bits
  localparam int RQ_TAG_LSB = 76;     // 8 bits
  localparam int RQ_STREAM_LSB = 84;  // 4 bits
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;

  // COMPLETION HEADER (pcie_cpl_thdr)
  localparam int CPL_TAG_LSB = 0;     // 8 bits
  localparam int CPL_STATUS_LSB = 8;  // 3 bits
  localparam int CPL_COUNT_LSB = 16;  // 12 bits

  // TRAILER
  localparam logic [31:0] TRAILER_MARK = 32'h4B4C4244;

  // UNIT COMMANDS (adm_kind, rl_kind)
  localparam logic [1:0] CMD_DATA = 2'd0;
  localparam logic [1:0] CMD_CLOSE = 2'd1;
  localparam logic [1:0] CMD_DISCARD = 2'd2;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_RATE = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_EVT_STATUS = 12'h010;
  localparam logic [11:0] REG_EVT_ENABLE = 12'h014;
  localparam logic [11:0] REG_ERR_STATUS = 12'h018;
  localparam logic [11:0] REG_ERR_ENABLE = 12'h01C;
  localparam logic [11:0] REG_BADTID_COUNT = 12'h020;
  localparam logic [11:0] REG_IDLE_FLUSH = 12'h028;
  localparam logic [11:0] REG_STREAM_BASE = 12'h100;
  localparam int REG_STREAM_STRIDE = 'h40;
  localparam logic [5:0] SREG_CTRL = 6'h00;
  localparam logic [5:0] SREG_RING_LOG2 = 6'h04;
  localparam logic [5:0] SREG_DESC_BASE_LO = 6'h08;
  localparam logic [5:0] SREG_DESC_BASE_HI = 6'h0C;
  localparam logic [5:0] SREG_WPTR_ADDR_LO = 6'h10;
  localparam logic [5:0] SREG_WPTR_ADDR_HI = 6'h14;
  localparam logic [5:0] SREG_RD_PTR = 6'h18;
  localparam logic [5:0] SREG_WR_PTR = 6'h1C;
  localparam logic [5:0] SREG_STATUS = 6'h20;
  localparam logic [5:0] SREG_DROP_COUNT = 6'h24;
  localparam logic [5:0] SREG_LENERR_COUNT = 6'h28;
  localparam logic [31:0] ID_VALUE = 32'h44444D41;

  // REGISTER FIELDS
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_FLUSH = 1;
  localparam int CTRL_CLEAR_ERROR = 2;
  localparam int RATE_HALF = 0;
  localparam int RATE_READY = 16;
  localparam int ERR_BADTID = 16;
  localparam int ERR_CPL = 17;
  localparam logic [15:0] TIMEOUT_RESET = 16'd256;
  localparam logic [3:0] RING_LOG2_MAX = 4'd12;

  // CORE REGISTER ACCESS (APB to core crossing)
  localparam logic [3:0] CORE_CTRL = 4'd0;
  localparam logic [3:0] CORE_RD_PTR = 4'd1;
  localparam logic [3:0] CORE_WR_PTR = 4'd2;
  localparam logic [3:0] CORE_STATUS = 4'd3;
  localparam logic [3:0] CORE_DROP_COUNT = 4'd4;
  localparam logic [3:0] CORE_LENERR_COUNT = 4'd5;
  localparam logic [3:0] CORE_BADTID_COUNT = 4'd6;
  localparam logic [3:0] CORE_TIMEOUT = 4'd7;
  localparam logic [3:0] CORE_RING_LOG2 = 4'd8;      // ring setup writes, bit 3 set
  localparam logic [3:0] CORE_DESC_BASE_LO = 4'd9;
  localparam logic [3:0] CORE_DESC_BASE_HI = 4'd10;
  localparam logic [3:0] CORE_WPTR_ADDR_LO = 4'd11;
  localparam logic [3:0] CORE_WPTR_ADDR_HI = 4'd12;

  // INGEST FIFO
  localparam int FIFO_AW = 6;         // 64 entries
  localparam int LANES = 32;
  localparam int LANE_W = 5;

endpackage
