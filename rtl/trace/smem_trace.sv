// Trace capture

module smem_trace
  import smem_pkg::*;
  import smem_trace_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic [ENGINES-1:0]                  engine_trace_valid,
  input  logic [ENGINES-1:0][31:0]            engine_trace_data,
  input  logic [1:0]                          cache_trace_valid,
  input  logic [1:0][31:0]                    cache_trace_data,
  input  logic [1:0]                          channel_req_valid,
  input  logic [1:0]                          channel_req_ready,
  input  logic [1:0]                          channel_req_write,
  input  logic [1:0][19:0]                    channel_req_line,
  input  logic [1:0][CHANNEL_ID_W-1:0]        channel_req_id,
  input  logic [1:0]                          channel_rsp_valid,
  input  logic [1:0]                          channel_rsp_ready,
  input  logic [1:0]                          channel_rsp_last,
  input  logic [1:0][CHANNEL_ID_W-1:0]        channel_rsp_id,
  input  logic [1:0][19:0]                    channel_rsp_word,
  input  logic [ENGINES-1:0]                  engine_req_hold,
  input  logic                                link_frame_event,
  input  logic                                link_bad_frame_event,
  input  logic                                link_replay_event,
  input  logic                                link_usb_reset,

  input  logic [2:0]                          trace_control,
  input  logic [31:0]                         trace_mask,
  input  logic [31:0]                         trigger0_value,
  input  logic [31:0]                         trigger0_mask,
  input  logic [31:0]                         trigger1_value,
  input  logic [31:0]                         trigger1_mask,
  input  logic [31:0]                         trigger_count,
  input  logic [11:0]                         trigger_pre,
  input  logic [11:0]                         trigger_post,

  output logic                                trace_valid,
  input  logic                                trace_ready,
  output logic [TRACE_W-1:0]                  trace_data,

  output logic                                drop_event
);

  localparam int REQUESTERS = SOURCES + GROUPS;

  typedef enum logic [2:0] {
    CAPTURE_IDLE,
    CAPTURE_WAIT,
    CAPTURE_PRE,
    CAPTURE_POST,
    CAPTURE_DONE
  } capture_state_t;

  // The register block changes these only between captures. They are
  // registered once on entry and never reset.
  logic [2:0]         control;
  logic [SOURCES-1:0] source_enable;
  logic [31:0]        match0_value, match0_mask, match1_value, match1_mask;
  logic [31:0]        sequence_count;
  logic [11:0]        pre_depth, post_depth;

  always_ff @(posedge clk) begin
    control        <= trace_control;
    source_enable  <= trace_mask[SOURCES-1:0];
    match0_value   <= trigger0_value;
    match0_mask    <= trigger0_mask;
    match1_value   <= trigger1_value;
    match1_mask    <= trigger1_mask;
    sequence_count <= trigger_count;
    pre_depth      <= trigger_pre;
    post_depth     <= trigger_post;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_mask;
  assign unused_mask = ^trace_mask[31:SOURCES];
  /* verilator lint_on UNUSEDSIGNAL */

  logic enabled, triggered_mode, arm_level, arm_last, arm_rise;
  capture_state_t state;
  logic capturing, holding_clear, abort;

  assign enabled        = control[0];
  assign triggered_mode = control[1];
  assign arm_level      = control[0] & control[1] & control[2];
  assign arm_rise       = arm_level & !arm_last;
  assign capturing      = enabled && (!triggered_mode || state == CAPTURE_PRE || state == CAPTURE_POST);
  // A capture stopped before its trigger drops the words still held, as it
  // drops those in the buffer
  assign holding_clear  = triggered_mode && !(state == CAPTURE_PRE || state == CAPTURE_POST)
                          || abort;

  // Count cycles. The reset value makes the first cycle after reset stamp 0.
  logic [STAMP_W-1:0] now;

  always_ff @(posedge clk) begin
    if (!reset_n) now <= '1;
    else          now <= now + 1'b1;
  end

  // ------------------------------------------------------------ sources

  logic [SOURCES-1:0]                source_event;
  logic [SOURCES-1:0][PAYLOAD_W-1:0] source_payload;
  logic [1:0]                        beat_taken;
  logic [1:0][2:0]                   beat;
  logic [1:0][19:0]                  return_line;
  logic [ENGINES-1:0]                hold_last;
  logic                              usb_reset_last;

  assign beat_taken = channel_rsp_valid & channel_rsp_ready;

  // Take the line number from its own beat so that a line read from the
  // wrong address shows in the trace
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!reset_n)          beat[c] <= '0;
      else if (beat_taken[c]) beat[c] <= channel_rsp_last[c] ? 3'd0 : beat[c] + 1'b1;
      if (beat_taken[c] && beat[c] == 3'(RETURN_LINE_BEAT)) return_line[c] <= channel_rsp_word[c];
    end
  end

  // Keep the levels that are traced on change
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_last      <= '0;
      usb_reset_last <= 1'b0;
    end else begin
      hold_last      <= engine_req_hold;
      usb_reset_last <= link_usb_reset;
    end
  end

  // Form the events
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      source_event[int'(SOURCE_ENGINE0) + e]   = engine_trace_valid[e];
      source_payload[int'(SOURCE_ENGINE0) + e] = engine_trace_data[e];
    end

    source_event[SOURCE_CACHE_LOOKUP]   = cache_trace_valid[0];
    source_payload[SOURCE_CACHE_LOOKUP] = cache_trace_data[0];
    source_event[SOURCE_CACHE_FILL]     = cache_trace_valid[1];
    source_payload[SOURCE_CACHE_FILL]   = cache_trace_data[1];

    for (int c = 0; c < 2; c++) begin
      source_event[int'(SOURCE_REQUEST_A) + 2*c]   = channel_req_valid[c] & channel_req_ready[c];
      source_payload[int'(SOURCE_REQUEST_A) + 2*c] = {channel_req_id[c], channel_req_line[c],
                                                      3'd0, channel_req_write[c]};
      source_event[int'(SOURCE_RETURN_A) + 2*c]    = beat_taken[c] & channel_rsp_last[c];
      source_payload[int'(SOURCE_RETURN_A) + 2*c]  = {channel_rsp_id[c], return_line[c], 4'd0};
    end

    source_event[SOURCE_HOLD]   = engine_req_hold != hold_last;
    source_payload[SOURCE_HOLD] = {24'd0, engine_req_hold, 4'd0};
    source_event[SOURCE_LINK]   = link_frame_event | link_bad_frame_event | link_replay_event
                                  | (link_usb_reset != usb_reset_last);
    source_payload[SOURCE_LINK] = {24'd0, link_usb_reset, link_replay_event,
                                   link_bad_frame_event, link_frame_event, 4'd0};
  end

  // Register the sources at the unit boundary
  logic [SOURCES-1:0]                input_valid;
  logic [SOURCES-1:0][PAYLOAD_W-1:0] input_payload;

  always_ff @(posedge clk) begin
    if (!reset_n) input_valid <= '0;
    else          input_valid <= source_event & source_enable;
    input_payload <= source_payload;
  end

  // ---------------------------------------------------- holding registers

  // A source is in one of three states. Empty: its lost count, if any, is
  // older than anything it will capture. Clean: it holds a word, and the
  // count is of events lost after that word. Blocked: it holds a word, and
  // the count is of events lost before it, so the word waits for a marker.
  logic [SOURCES-1:0]                 hold_valid, hold_blocked;
  logic [SOURCES-1:0][LOST_W-1:0]     lost_count;
  logic [SOURCES-1:0]                 lost_nonzero;
  logic [SOURCES-1:0][PAYLOAD_W-1:0]  hold_payload;
  logic [SOURCES-1:0][STAMP_W-1:0]    hold_stamp;

  logic [SOURCES-1:0] offer, reportable, unreported;

  assign offer      = input_valid & {SOURCES{capturing}};
  assign reportable = ~hold_valid | hold_blocked;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) unreported[s] = reportable[s] && lost_nonzero[s];
  end

  // ---------------------------------------------------------------- merge

  logic [REQUESTERS-1:0] request, rotate_mask, masked, grant;
  logic                  select_enable;
  logic [TRACE_W-1:0]    select_word;
  logic [GROUPS-1:0][PAYLOAD_W-1:0] marker_payload;

  // Collect the requests
  always_comb begin
    request[SOURCES-1:0] = hold_valid & ~hold_blocked;
    for (int g = 0; g < GROUPS; g++)
      request[SOURCES + g] = |unreported[g*GROUP_SIZE +: GROUP_SIZE];
  end

  // Pick round-robin among the sources and the marker groups
  assign masked = request & rotate_mask;

  always_comb begin
    if (!select_enable)  grant = '0;
    else if (|masked)    grant = masked & (~masked + 1'b1);
    else                 grant = request & (~request + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)    rotate_mask <= '1;
    else if (|grant) rotate_mask <= ~(grant | (grant - 1'b1));
  end

  // Form the gap markers
  for (genvar g = 0; g < GROUPS; g++) begin : g_marker
    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_count
      assign marker_payload[g][i*8 +: 8] = reportable[g*GROUP_SIZE + i] ? lost_count[g*GROUP_SIZE + i] : '0;
    end
  end

  // Select the word
  always_comb begin
    select_word = '0;
    for (int s = 0; s < SOURCES; s++)
      if (grant[s]) select_word |= {hold_stamp[s], SOURCE_W'(s), hold_payload[s]};
    for (int g = 0; g < GROUPS; g++)
      if (grant[SOURCES + g]) select_word |= {now, SOURCE_GAP0 + SOURCE_W'(g), marker_payload[g]};
  end

  // Work out the next holding state
  logic [SOURCES-1:0]             lost, capture, valid_next, blocked_next;
  logic [SOURCES-1:0][LOST_W-1:0] count_next;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic report;
      report          = grant[SOURCES + s / GROUP_SIZE] && reportable[s];
      valid_next[s]   = hold_valid[s] && !grant[s];
      blocked_next[s] = hold_blocked[s] && !report;
      count_next[s]   = report ? '0 : lost_count[s];
      lost[s]         = 1'b0;
      capture[s]      = 1'b0;

      // A blocked source keeps the newest event and counts the word it replaces
      if (offer[s]) begin
        capture[s] = !valid_next[s] || blocked_next[s];
        if (!valid_next[s]) begin
          valid_next[s]   = 1'b1;
          blocked_next[s] = count_next[s] != '0;
        end else begin
          lost[s] = 1'b1;
          if (count_next[s] != '1) count_next[s] = count_next[s] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || holding_clear) begin
      hold_valid   <= '0;
      hold_blocked <= '0;
      lost_count   <= '0;
      lost_nonzero <= '0;
    end else begin
      hold_valid   <= valid_next;
      hold_blocked <= blocked_next;
      lost_count   <= count_next;
      for (int s = 0; s < SOURCES; s++) lost_nonzero[s] <= count_next[s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (capture[s]) begin
        hold_payload[s] <= input_payload[s];
        hold_stamp[s]   <= now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) drop_event <= 1'b0;
    else          drop_event <= |lost;
  end

  // --------------------------------------------------------------- buffer

  logic                 write_valid, write_enable;
  logic [TRACE_W-1:0]   write_word;
  logic [POINTER_W-1:0] write_pointer, read_pointer, write_pointer_next, read_pointer_next;
  logic [POINTER_W-1:0] stored, stored_before_trigger;
  logic                 full, discard, read_issue, read_pending, drain_allowed;
  logic [1:0]           out_count;
  logic [TRACE_W-1:0]   buffer_read_data;
  logic [POINTER_W-1:0] pre_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) write_valid <= 1'b0;
    else          write_valid <= |grant;
    write_word <= select_word;
  end

  assign write_enable  = write_valid && (!triggered_mode || state == CAPTURE_PRE || state == CAPTURE_POST);
  assign full          = stored == POINTER_W'(BUFFER_DEPTH)
                         || (stored == POINTER_W'(BUFFER_DEPTH - 1) && write_valid);
  // Hold the pre-trigger words also in the cycle that stops a capture, so
  // that the abort drops them all
  assign drain_allowed = state != CAPTURE_PRE;

  // Waiting for the trigger, the buffer is a ring that drops its oldest word
  always_comb begin
    if (abort)                         select_enable = 1'b0;
    else if (!triggered_mode)          select_enable = !full;
    else if (state == CAPTURE_PRE)     select_enable = 1'b1;
    else if (state == CAPTURE_POST)    select_enable = !full;
    else                               select_enable = 1'b0;
  end

  // Dropping the oldest word whenever the ring is full, selected or not,
  // keeps the grant out of the pointer logic. The word is outside every
  // window that a later trigger can ask for, because PRE_MAX leaves a slot.
  assign discard    = triggered_mode && state == CAPTURE_PRE && full;
  assign read_issue = drain_allowed && stored != '0 && 3'(out_count) + 3'(read_pending) < 3'd3;

  smem_ram_sdp #(.WIDTH(TRACE_W), .DEPTH(BUFFER_DEPTH)) buffer (
    .clk,
    .write         (write_enable),
    .write_address (write_pointer[POINTER_W-2:0]),
    .write_data    (write_word),
    .read          (read_issue),
    .read_address  (read_pointer[POINTER_W-2:0]),
    .read_data     (buffer_read_data)
  );

  // --------------------------------------------------------------- trigger

  logic [31:0] key, sequence_left;
  logic        hit0, hit1, sequence_second, trigger;
  logic [11:0] post_left;

  // Compare the word being written
  assign key  = write_word[35:4];
  assign hit0 = ((key ^ match0_value) & match0_mask) == '0;
  assign hit1 = ((key ^ match1_value) & match1_mask) == '0;

  assign abort     = state == CAPTURE_PRE && !(enabled && triggered_mode);
  assign trigger   = write_enable && state == CAPTURE_PRE && !abort && sequence_second && hit1;
  assign pre_limit = pre_depth > 12'(PRE_MAX) ? POINTER_W'(PRE_MAX) : POINTER_W'(pre_depth);
  assign stored_before_trigger = stored - POINTER_W'(discard);

  always_ff @(posedge clk) begin
    if (!reset_n) arm_last <= 1'b0;
    else          arm_last <= arm_level;
  end

  // Step the capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= CAPTURE_IDLE;
      sequence_second <= 1'b0;
      sequence_left   <= '0;
      post_left       <= '0;
    end else if (!(enabled && triggered_mode)) begin
      state <= CAPTURE_IDLE;
    end else begin
      unique case (state)
        CAPTURE_IDLE, CAPTURE_DONE: if (arm_rise) state <= CAPTURE_WAIT;

        // Start from an empty buffer so that the capture stands alone
        CAPTURE_WAIT: begin
          if (stored == '0 && !read_pending && out_count == '0) begin
            state           <= CAPTURE_PRE;
            sequence_second <= sequence_count == '0;
            sequence_left   <= sequence_count;
          end
        end

        CAPTURE_PRE: begin
          if (write_enable && !sequence_second && hit0) begin
            sequence_left <= sequence_left - 1'b1;
            if (sequence_left == 32'd1) sequence_second <= 1'b1;
          end
          if (trigger) begin
            if (post_depth == '0) state <= CAPTURE_DONE;
            else                  state <= CAPTURE_POST;
            post_left <= post_depth;
          end
        end

        CAPTURE_POST: begin
          if (write_enable) begin
            post_left <= post_left - 1'b1;
            if (post_left == 12'd1) state <= CAPTURE_DONE;
          end
        end

        default: state <= CAPTURE_IDLE;
      endcase
    end
  end

  // Move the pointers
  always_comb begin
    write_pointer_next = write_pointer + POINTER_W'(write_enable);
    if (abort)
      read_pointer_next = write_pointer_next;
    else if (trigger && stored_before_trigger > pre_limit)
      read_pointer_next = write_pointer - pre_limit;
    else
      read_pointer_next = read_pointer + POINTER_W'(read_issue) + POINTER_W'(discard);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      if (abort)
        stored <= '0;
      else if (trigger && stored_before_trigger > pre_limit)
        stored <= pre_limit + 1'b1;
      else
        stored <= stored + POINTER_W'(write_enable) - POINTER_W'(read_issue) - POINTER_W'(discard);
    end
  end

`ifndef SYNTHESIS
  // Check the level against the pointers
  always_ff @(posedge clk) begin
    if (reset_n) assert (stored == write_pointer - read_pointer)
      else $error("trace buffer level %0d out of step with its pointers", stored);
  end
`endif

  // ----------------------------------------------------------- link side

  logic [2:0][TRACE_W-1:0] out_word;
  logic                    pop;

  assign pop         = trace_valid && trace_ready;
  assign trace_valid = out_count != '0;
  assign trace_data  = out_word[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      out_count    <= '0;
    end else begin
      read_pending <= read_issue;
      out_count    <= out_count + 2'(read_pending) - 2'(pop);
    end
  end

  // Queue three words for the link, so that a read never waits on trace_ready
  always_ff @(posedge clk) begin
    logic [1:0] slot;
    if (pop) begin
      out_word[0] <= out_word[1];
      out_word[1] <= out_word[2];
    end
    slot = out_count - 2'(pop);
    if (read_pending) out_word[slot] <= buffer_read_data;
  end

endmodule
