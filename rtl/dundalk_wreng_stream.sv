// Write-engine state of one stream: error, published pointer, descriptor window and read tags.
module dundalk_wreng_stream
  import dundalk_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic        clk,
  input  logic        rst,

  // CONFIGURATION
  input  logic        enable,
  input  logic [3:0]  ring_log2,
  input  logic        rearm_req,
  input  logic        idle,          // no slot of the stream in the stream buffer
  input  logic        open_only,     // its one slot in the stream buffer is the open slot
  input  logic        inflight,      // a request of the stream waits in the engine
  input  logic        discard,       // the block builder's re-arm discard reaches the stream buffer
  input  logic        close_sent,    // a block close leaves the block builder's front
  input  logic        close_landed,  // that close reaches the stream buffer

  // HEAD SLOT
  input  logic        head_ready,
  input  logic        head_masked,   // head popped in this cycle
  input  logic [23:12] head_page,    // ring position bits of the head slot
  output logic        want_drain,
  output logic        want_read,
  output logic        want_data,
  output logic [3:0]  head_entry,    // descriptor of the head page within the stream's share
  output logic [1:0]  read_tag,
  output logic [9:0]  read_group,    // table group of the next read

  // PICKS AND ISSUES
  input  logic        grant_read,
  input  logic        grant_data,
  input  logic        read_sent,
  input  logic        read_dropped,
  input  logic [1:0]  issue_tag,
  input  logic        post_sent,
  input  logic [31:0] post_value,
  input  logic        epoch,

  // COMPLETIONS
  input  logic [1:0]  cpl_tag,
  output logic        cpl_expected,
  output logic        cpl_stale,
  output logic [1:0]  cpl_group,
  input  logic        cpl_accept,
  input  logic        cpl_fail,
  input  logic        fill_done,
  input  logic [1:0]  fill_group,
  input  logic [1:0]  check_group,
  output logic        fill_abort,    // a fill of check_group must stop

  // STATUS
  output logic        busy,          // in error or waiting to re-arm
  output logic        tags_lost,     // every tag held by a stale read past the time-out
  output logic        drained,       // disabled, not re-arming, and nothing of it buffered or in flight
  output logic [1:0]  cause,
  output logic        err_pulse,
  output logic        evt_pulse,
  output logic [31:0] wr_ptr,
  output logic [15:0] block_number   // number of the stream's next block
);

  localparam int TAGS = 4;
  localparam logic [1:0] GROUP_MASK = 2'(GROUPS - 1);

  logic                   err_q;
  logic                   rearm_q;
  logic                   discarded_q;      // the re-arm's discard has reached the stream buffer
  logic [1:0]             cause_q;
  logic [31:0]            wr_ptr_q;
  logic [15:0]            block_number_q;
  logic [9:0]             page_group_q;     // ring group of the last page sent
  logic [1:0]             base_q;           // group slot of the oldest group in the window
  logic [2:0]             ahead_q;          // groups requested from the base on
  logic [9:0]             next_group_q;
  logic [GROUPS-1:0]      filled_q;
  logic [TAGS-1:0]        tag_busy_q;
  logic [TAGS-1:0]        tag_sent_q;
  logic [TAGS-1:0]        tag_stale_q;      // completion will be discarded
  logic [TAGS-1:0]        tag_aged_q;       // one time-out epoch has passed
  logic [TAGS-1:0]        tag_lost_q;       // stale when its read would have expired
  logic [TAGS-1:0][1:0]   tag_group_q;
  logic                   err_pulse_q;
  logic                   evt_pulse_q;
  logic [3:0]             closing_q;        // closes on their way to the stream buffer

  logic                   tiny;
  logic [3:0]             ring;
  logic [9:0]             group_mask;
  logic [2:0]             limit;
  logic [1:0]             head_group;
  logic                   head_filled;
  logic [1:0]             free_tag;
  logic [1:0]             read_slot;
  logic                   retire;
  logic                   finish;
  logic                   park;
  logic                   clear;
  logic [9:0]             clear_page_group;
  logic [TAGS-1:0]        expired;
  logic [TAGS-1:0]        lapsed;           // stale and aged, no completion in this cycle
  logic                   starved;
  logic                   failed;
  logic                   enter;
  logic                   stale_all;

  // RING SHAPE
  // Rings of one or two pages keep a single group, read once, whose entries map
  // directly to the pages.
  assign tiny = ring_log2 < 4'd2;
  assign ring = (ring_log2 > RING_LOG2_MAX) ? RING_LOG2_MAX : ring_log2;
  assign group_mask = tiny ? 10'd0 : 10'((11'd1 << (ring - 4'd2)) - 11'd1);
  assign limit = tiny ? 3'd1 : 3'(GROUPS);

  // HEAD SLOT
  assign head_group = tiny ? 2'd0 : (head_page[15:14] & GROUP_MASK);

  always_comb begin
    if (tiny) begin
      head_entry = {3'd0, (ring == 4'd1) & head_page[12]};
    end else if (GROUPS == 4) begin
      head_entry = head_page[15:12];
    end else begin
      head_entry = {1'b0, head_page[14:12]};
    end
  end

  always_comb begin
    head_filled = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (head_group == 2'(g)) begin
        head_filled = filled_q[g];
      end
    end
  end

  assign busy = err_q | rearm_q;
  assign want_data = head_ready & ~head_masked & ~busy & head_filled;
  assign want_drain = head_ready & ~head_masked & busy;

  // READS
  always_comb begin
    free_tag = '0;
    for (int k = TAGS - 1; k >= 0; k--) begin
      if (!tag_busy_q[k]) begin
        free_tag = 2'(k);
      end
    end
  end

  assign want_read = ~busy & (enable | ~idle) & (ahead_q < limit) & ~(&tag_busy_q);
  assign read_tag = free_tag;
  assign read_group = next_group_q;
  assign read_slot = tiny ? 2'd0 : ((base_q + ahead_q[1:0]) & GROUP_MASK);

  // EVENTS
  // A re-arm ends only once the block builder's discard has reached the stream buffer, because
  // the lost block's last beats and closing slots arrive ahead of it and must still be drained.
  assign retire = grant_data & (head_group != base_q);
  assign finish = rearm_q & discarded_q & idle & ~inflight;
  assign park = ~enable & idle & ~inflight & ~busy;
  assign clear = finish | park;
  assign clear_page_group = finish ? wr_ptr_q[23:14] : page_group_q;

  always_comb begin
    for (int k = 0; k < TAGS; k++) begin
      expired[k] = epoch & tag_busy_q[k] & tag_sent_q[k] & ~tag_stale_q[k] & tag_aged_q[k]
                 & ~(cpl_accept & (cpl_tag == 2'(k)));
    end
  end

  // A disable or a retirement can leave all four tags stale while data waits. No read is then
  // possible and no live tag can expire, so the stream times out once all four have aged.
  always_comb begin
    for (int k = 0; k < TAGS; k++) begin
      lapsed[k] = tag_busy_q[k] & tag_stale_q[k] & tag_aged_q[k] & ~(cpl_accept & (cpl_tag == 2'(k)));
    end
  end

  assign starved = epoch & ~idle & (&lapsed);

  assign cpl_expected = tag_busy_q[cpl_tag] & tag_sent_q[cpl_tag];
  assign cpl_stale = tag_stale_q[cpl_tag];
  assign cpl_group = tag_group_q[cpl_tag];
  assign failed = cpl_accept & cpl_fail & ~cpl_stale;
  assign enter = ~busy & (failed | (expired != '0) | starved);
  assign stale_all = enter | rearm_req | clear;
  assign fill_abort = stale_all | (retire & (base_q == check_group));

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      err_q <= 1'b0;
      rearm_q <= 1'b0;
      discarded_q <= 1'b0;
      cause_q <= '0;
      wr_ptr_q <= '0;
      block_number_q <= '0;
      page_group_q <= '0;
      base_q <= '0;
      ahead_q <= '0;
      next_group_q <= '0;
      filled_q <= '0;
      err_pulse_q <= 1'b0;
      evt_pulse_q <= 1'b0;
      closing_q <= '0;
    end else begin
      err_pulse_q <= enter;
      evt_pulse_q <= post_sent;
      closing_q <= closing_q + 4'(close_sent) - 4'(close_landed);

      // error and re-arm
      if (enter) begin
        err_q <= 1'b1;
        cause_q <= failed ? 2'd1 : 2'd2;
      end
      if (finish) begin
        err_q <= 1'b0;
        cause_q <= '0;
        rearm_q <= 1'b0;
      end
      if (rearm_req) begin
        rearm_q <= 1'b1;
      end

      // A discard in the cycle of a new CLEAR_ERROR belongs to the earlier one.
      if (rearm_req) begin
        discarded_q <= 1'b0;
      end else if (discard) begin
        discarded_q <= 1'b1;
      end

      // published pointer and block number
      if (post_sent) begin
        wr_ptr_q <= post_value;
        block_number_q <= block_number_q + 16'd1;
      end
      if (grant_data) begin
        page_group_q <= head_page[23:14];
      end
      if (finish) begin
        page_group_q <= wr_ptr_q[23:14];
      end

      // descriptor window
      if (clear) begin
        base_q <= tiny ? 2'd0 : (clear_page_group[1:0] & GROUP_MASK);
        ahead_q <= '0;
        next_group_q <= clear_page_group & group_mask;
        filled_q <= '0;
      end else begin
        if (grant_read) begin
          ahead_q <= ahead_q + 3'd1;
          next_group_q <= (next_group_q + 10'd1) & group_mask;
        end
        if (retire) begin
          base_q <= head_group;
          ahead_q <= ahead_q - 3'd1;
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (retire && base_q == 2'(g)) begin
            filled_q[g] <= 1'b0;
          end
          if (fill_done && fill_group == 2'(g)) begin
            filled_q[g] <= 1'b1;
          end
        end
      end
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_busy_q <= '0;
      tag_sent_q <= '0;
      tag_stale_q <= '0;
      tag_aged_q <= '0;
      tag_lost_q <= '0;
      tag_group_q <= '0;
    end else begin
      for (int k = 0; k < TAGS; k++) begin
        if (grant_read && free_tag == 2'(k)) begin
          tag_busy_q[k] <= 1'b1;
          tag_sent_q[k] <= 1'b0;
          tag_stale_q[k] <= 1'b0;
          tag_aged_q[k] <= 1'b0;
          tag_lost_q[k] <= 1'b0;
          tag_group_q[k] <= read_slot;
        end else begin
          if (read_sent && issue_tag == 2'(k)) begin
            tag_sent_q[k] <= 1'b1;
            tag_aged_q[k] <= 1'b0;
          end
          if (epoch && tag_busy_q[k] && tag_sent_q[k]) begin
            tag_aged_q[k] <= 1'b1;
          end
          if (epoch && lapsed[k]) begin
            tag_lost_q[k] <= 1'b1;
          end
          if (tag_busy_q[k] && (stale_all || (retire && tag_group_q[k] == base_q))) begin
            tag_stale_q[k] <= 1'b1;
          end
          if ((read_dropped && issue_tag == 2'(k)) || (cpl_accept && cpl_tag == 2'(k))) begin
            tag_busy_q[k] <= 1'b0;
          end
        end
      end
    end
  end

  // The write engine samples no ring setup of such a stream. A stream in error reads and posts
  // nothing, so for it this waits only for the drain of its closed slots. The open slot of its
  // open block stays until the re-arm's discard.
  assign drained = ~enable & ~rearm_q & ~inflight & (closing_q == 4'd0) & (idle | (err_q & open_only));

  // A tag whose read is stale but still within the time-out will be freed by its completion, so
  // only tags found stale at the epoch that would have expired them count as lost.
  assign tags_lost = &(tag_busy_q & tag_lost_q);

  assign cause = cause_q;
  assign err_pulse = err_pulse_q;
  assign evt_pulse = evt_pulse_q;
  assign wr_ptr = wr_ptr_q;
  assign block_number = block_number_q;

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
    if (reset_seen && !rst && grant_data && !tiny) begin
      assert (head_group == base_q || head_group == ((base_q + 2'd1) & GROUP_MASK))
        else $error("head page outside the descriptor window");
    end
  end
`endif

endmodule
