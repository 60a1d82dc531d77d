diff -ruN a/rtl/dundalk_block.sv b/rtl/dundalk_block.sv
--- a/rtl/dundalk_block.sv
+++ b/rtl/dundalk_block.sv
@@ -53,6 +53,7 @@
   input  logic [NUM_STREAMS-1:0]        stream_enable,
   input  logic [NUM_STREAMS-1:0]        stream_err,
   input  logic [NUM_STREAMS-1:0]        flush_req,
+  input  logic [7:0]                    idle_limit,
   input  logic [NUM_STREAMS-1:0]        rearm_req,
   input  logic [NUM_STREAMS-1:0][31:5]  rd_ptr,
   input  logic [NUM_STREAMS-1:0][3:0]   ring_log2,
@@ -63,6 +64,12 @@
   output logic [NUM_STREAMS-1:0]        block_open
 );
 
+  // FLUSH REQUESTS
+  logic [NUM_STREAMS-1:0] beat;
+  logic [NUM_STREAMS-1:0] idle_req;
+  logic [NUM_STREAMS-1:0] flush_any;
+  logic [NUM_STREAMS-1:0] rearm_wait;
+
   // FRONT TO EMITTER
   logic                 emit_room;
   logic                 item_valid;
@@ -104,6 +111,28 @@
   logic                 read_grant;
   logic [31:0]          read_data;
 
+  // IDLE FLUSH
+
+  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_beat
+    assign beat[s] = ing_valid & ing_ready & (ing_tid == SW'(s));
+  end
+
+  dundalk_block_idle #(
+    .NUM_STREAMS(NUM_STREAMS)
+  ) u_idle (
+    .clk(clk),
+    .rst(rst),
+    .idle_limit(idle_limit),
+    .beat(beat),
+    .stream_enable(stream_enable),
+    .stream_err(stream_err),
+    .block_open(block_open),
+    .rearm_wait(rearm_wait),
+    .idle_req(idle_req)
+  );
+
+  assign flush_any = flush_req | idle_req;
+
   dundalk_block_front #(
     .NUM_STREAMS(NUM_STREAMS)
   ) u_front (
@@ -123,7 +152,7 @@
     .ing_det_rst(ing_det_rst),
     .stream_enable(stream_enable),
     .stream_err(stream_err),
-    .flush_req(flush_req),
+    .flush_req(flush_any),
     .rearm_req(rearm_req),
     .rd_ptr(rd_ptr),
     .ring_log2(ring_log2),
@@ -132,6 +161,7 @@
     .lenerr_pulse(lenerr_pulse),
     .badtid_pulse(badtid_pulse),
     .block_open(block_open),
+    .rearm_wait(rearm_wait),
     .emit_room(emit_room),
     .item_valid(item_valid),
     .item_stream(item_stream),
diff -ruN a/rtl/dundalk_block_front.sv b/rtl/dundalk_block_front.sv
--- a/rtl/dundalk_block_front.sv
+++ b/rtl/dundalk_block_front.sv
@@ -35,6 +35,7 @@
   output logic [NUM_STREAMS-1:0]        lenerr_pulse,
   output logic                          badtid_pulse,
   output logic [NUM_STREAMS-1:0]        block_open,
+  output logic [NUM_STREAMS-1:0]        rearm_wait,       // a re-arm waits for the open fragment to end
 
   // ITEMS TO THE EMITTER
   input  logic                          emit_room,
@@ -276,6 +277,7 @@
   // A re-arm waits for the end of the stream's open fragment. A flush goes at once and is
   // armed in the stream state if it finds a fragment open.
   assign rearm_ready = rearm_pending & ~frag_open_now;
+  assign rearm_wait = rearm_pending;
   assign flush_ready = flush_pending;
   assign inject = |{reset_pending, rearm_ready, flush_ready};
 
diff -ruN a/rtl/dundalk_block_idle.sv b/rtl/dundalk_block_idle.sv
--- a/rtl/dundalk_block_idle.sv
+++ b/rtl/dundalk_block_idle.sv
@@ -0,0 +1,68 @@
+// Idle timer that asks for a stream's flush once the stream has sent no beat for the set time.
+module dundalk_block_idle #(
+  parameter int NUM_STREAMS = 8
+) (
+  input  logic                          clk,
+  input  logic                          rst,
+  input  logic [7:0]                    idle_limit,     // in ticks of 256 cycles, 0 is off
+  input  logic [NUM_STREAMS-1:0]        beat,           // the block builder takes a beat of the stream
+  input  logic [NUM_STREAMS-1:0]        stream_enable,
+  input  logic [NUM_STREAMS-1:0]        stream_err,
+  input  logic [NUM_STREAMS-1:0]        block_open,
+  input  logic [NUM_STREAMS-1:0]        rearm_wait,
+  output logic [NUM_STREAMS-1:0]        idle_req
+);
+
+  localparam int S = NUM_STREAMS;
+
+  logic [7:0]           prescale_q;
+  logic                 tick;
+  logic [S-1:0][7:0]    idle_ticks_q;
+  logic [S-1:0]         requested_q;
+  logic                 limit_on;
+
+  // PRESCALER
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      prescale_q <= '0;
+    end else begin
+      prescale_q <= prescale_q + 8'd1;
+    end
+  end
+
+  assign tick = prescale_q == 8'hFF;
+  assign limit_on = idle_limit != 8'd0;
+
+  // IDLE COUNTS
+  // A tick compares the count as it stands before the tick adds to it, so the
+  // request comes between 256 N and 256 (N + 1) cycles after the last beat.
+  // No request is raised while a re-arm waits: the open block is then the one
+  // that the error lost, and a flush would publish it.
+  for (genvar s = 0; s < S; s++) begin : g_stream
+    assign idle_req[s] = tick & ~beat[s] & limit_on & (idle_ticks_q[s] >= idle_limit)
+                       & stream_enable[s] & ~stream_err[s] & block_open[s] & ~rearm_wait[s] & ~requested_q[s];
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        idle_ticks_q[s] <= '0;
+      end else if (beat[s]) begin
+        idle_ticks_q[s] <= '0;
+      end else if (tick && idle_ticks_q[s] != 8'hFF) begin
+        idle_ticks_q[s] <= idle_ticks_q[s] + 8'd1;
+      end
+    end
+
+    // One request per idle spell, cleared by the stream's next beat
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        requested_q[s] <= 1'b0;
+      end else if (beat[s]) begin
+        requested_q[s] <= 1'b0;
+      end else if (idle_req[s]) begin
+        requested_q[s] <= 1'b1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dundalk_dma.sv b/rtl/dundalk_dma.sv
--- a/rtl/dundalk_dma.sv
+++ b/rtl/dundalk_dma.sv
@@ -144,6 +144,7 @@
   logic [S-1:0][63:5]   desc_base;
   logic [S-1:0][63:2]   wptr_addr;
   logic [15:0]          timeout;
+  logic [7:0]           idle_limit;
   logic [S-1:0][31:5]   rd_ptr;
   logic [S-1:0]         flush_req;
   logic [S-1:0]         rearm_req;
@@ -275,6 +276,7 @@
     .stream_enable(stream_enable),
     .stream_err(stream_err),
     .flush_req(flush_req),
+    .idle_limit(idle_limit),
     .rearm_req(rearm_req),
     .rd_ptr(rd_ptr),
     .ring_log2(ring_log2),
@@ -431,6 +433,7 @@
     .desc_base(desc_base),
     .wptr_addr(wptr_addr),
     .timeout(timeout),
+    .idle_limit(idle_limit),
     .rd_ptr(rd_ptr),
     .flush_req(flush_req),
     .rearm_req(rearm_req),
diff -ruN a/rtl/dundalk_pkg.sv b/rtl/dundalk_pkg.sv
--- a/rtl/dundalk_pkg.sv
+++ b/rtl/dundalk_pkg.sv
@@ -52,6 +52,7 @@
   localparam logic [11:0] REG_ERR_STATUS = 12'h018;
   localparam logic [11:0] REG_ERR_ENABLE = 12'h01C;
   localparam logic [11:0] REG_BADTID_COUNT = 12'h020;
+  localparam logic [11:0] REG_IDLE_FLUSH = 12'h028;
   localparam logic [11:0] REG_STREAM_BASE = 12'h100;
   localparam int REG_STREAM_STRIDE = 'h40;
   localparam logic [5:0] SREG_CTRL = 6'h00;
diff -ruN a/rtl/dundalk_regs.sv b/rtl/dundalk_regs.sv
--- a/rtl/dundalk_regs.sv
+++ b/rtl/dundalk_regs.sv
@@ -35,6 +35,7 @@
   output logic [NUM_STREAMS-1:0][63:5]  desc_base,
   output logic [NUM_STREAMS-1:0][63:2]  wptr_addr,
   output logic [15:0]                   timeout,
+  output logic [7:0]                    idle_limit,
   output logic [NUM_STREAMS-1:0][31:5]  rd_ptr,
   output logic [NUM_STREAMS-1:0]        flush_req,
   output logic [NUM_STREAMS-1:0]        rearm_req,
@@ -56,6 +57,7 @@
   // Configuration, reset by the main reset only
   logic                  rate_written_q;
   logic [15:0]           timeout_q;
+  logic [7:0]            idle_flush_q;
   logic [S-1:0]          enable_q;
 
   // Interrupt state, reset with the bus
@@ -86,6 +88,7 @@
   logic [S-1:0]          stream_hit;
   logic [SW-1:0]         stream;
   logic                  stream_enabled;
+  logic                  any_enabled;
   logic [7:0]            global_offset;
   logic [5:0]            offset;
   logic                  to_core;
@@ -125,6 +128,7 @@
   end
 
   assign stream_enabled = |(stream_hit & enable_q);
+  assign any_enabled = |enable_q;
 
   // Registers that live in the core domain
   always_comb begin
@@ -170,9 +174,10 @@
     end
   end
 
-  // Ring setup and CLEAR_ERROR are refused while the stream is enabled
+  // Ring setup and CLEAR_ERROR are refused while the stream is enabled, and
+  // IDLE_FLUSH while any stream is
   always_comb begin
-    refused = 1'b0;
+    refused = apb_pwrite & any_enabled & global_hit & (global_offset == REG_IDLE_FLUSH[7:0]);
     if (apb_pwrite && stream_enabled) begin
       case (offset)
         SREG_RING_LOG2,
@@ -205,6 +210,9 @@
         REG_TIMEOUT[7:0]: begin
           local_value[15:0] = timeout_q;
         end
+        REG_IDLE_FLUSH[7:0]: begin
+          local_value[7:0] = idle_flush_q;
+        end
         REG_EVT_STATUS[7:0]: begin
           local_value[S-1:0] = evt_status_q;
         end
@@ -307,6 +315,18 @@
     end
   end
 
+  // IDLE_FLUSH reaches the core as a static value, since it can only change
+  // while every stream is disabled.
+  always_ff @(posedge clk_apb) begin
+    if (rst_apb_cfg) begin
+      idle_flush_q <= '0;
+    end else if (local_write && global_hit && global_offset == REG_IDLE_FLUSH[7:0]) begin
+      idle_flush_q <= apb_pwdata[7:0];
+    end
+  end
+
+  assign idle_limit = idle_flush_q;
+
   for (genvar s = 0; s < S; s++) begin : g_stream
     logic setup_write;
     logic ctrl_done;
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -14,6 +14,7 @@
 rtl/dundalk_block_front.sv
 rtl/dundalk_block_back.sv
 rtl/dundalk_block_emit.sv
+rtl/dundalk_block_idle.sv
 rtl/dundalk_block.sv
 rtl/dundalk_realign.sv
 rtl/dundalk_sbuf_bank.sv
