// Host link layer

module smem_link
  import smem_pkg::*;
#(
  parameter int WINDOW_WORDS   = 2048,
  parameter int WINDOW_FRAMES  = 32,
  parameter int RESULT_MAX     = 256,
  parameter int FRAME_IDLE     = 16,
  parameter int TRACE_BUFFER   = 16,
  parameter int STATUS_HOLDOFF = 256
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        power_reset_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic        tx_pair,
  input  logic        usb_reset,

  output logic        queue_write_valid,
  output logic [31:0] queue_write_data,
  output logic        queue_commit,
  output logic        queue_abort,
  output logic        queue_kind,
  input  logic [10:0] queue_free,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [31:0] record_data,

  input  logic        trace_valid,
  output logic        trace_ready,
  input  logic [71:0] trace_data,

  input  logic        index_valid,
  input  logic        loading,
  input  logic        load_failed,
  input  logic        reset_seen,
  input  logic        data_room,
  input  logic        filter_pending,
  input  logic        calibrating,
  output logic [31:0] reads_accepted,

  output logic        frame_event,
  output logic        bad_frame_event,
  output logic        replay_event
);

  typedef logic [15:0] seq_t;

  localparam int READS_LIMIT  = 512;
  localparam int INDEX_LIMIT  = 510;
  localparam int REG_LIMIT    = 32;
  localparam int REG_ACCESSES = 16;

  localparam int WINDOW_W = $clog2(WINDOW_WORDS);
  localparam int SLOT_W   = $clog2(WINDOW_FRAMES);
  localparam int SIZE_W   = $clog2(RESULT_MAX + 1);
  localparam int IDLE_W   = $clog2(FRAME_IDLE + 1);
  localparam int TRACE_W  = $clog2(TRACE_BUFFER + 1);
  localparam int HOLD_W   = $clog2(STATUS_HOLDOFF + 1);

  // -------------------------------------------------------------- signals

  // receiver
  typedef enum logic [2:0] {HUNT, HEADER, HEADER_CHECK, PAYLOAD, CHECK, EXECUTE} rx_state_t;

  rx_state_t   rx_state;
  logic        accept, in_valid, in_take, header_good, candidate_known;
  logic [31:0] in_data;
  logic [31:0] header_word [3];
  logic [1:0]  header_count;
  logic [31:0] replay [4];
  logic [31:0] buffer [2];
  logic [1:0]  buffered;
  logic        buffer_head, buffer_pop;
  logic [2:0]  replay_count;
  logic [1:0]  replay_index;
  logic [7:0]  candidate_type;
  logic [15:0] candidate_length;
  seq_t        candidate_seq;

  logic [7:0]  frame_type;
  seq_t        frame_seq;
  logic [15:0] words_left;
  logic [31:0] rx_crc, rx_crc_next;
  logic        crc_good, frame_data, frame_taken, frame_duplicate, malformed;
  logic        frame_current, candidate_current;

  // core-reset count, kept across core resets
  logic [3:0]  reset_count;
  logic        in_core_reset;
  logic        read_header;
  logic [5:0]  bases_left;
  logic [4:0]  line_word;

  // data stream
  seq_t        data_next;
  logic [15:0] data_behind;
  logic        data_expected, data_fits;

  // register stream
  logic [31:0] reg_buffer [REG_LIMIT];
  logic [5:0]  reg_count;
  logic [5:0]  reg_accesses;
  logic        reg_expect_data;
  seq_t        reg_next, kept_seq;
  logic        kept_valid, reg_due;
  logic [4:0]  kept_length, kept_done;
  logic [31:0] kept [REG_ACCESSES];
  logic        executing, execute_start, execute_end, reg_duplicate;
  logic [4:0]  exec_word, exec_access;

  // result stream
  seq_t                result_base, result_next, result_send, result_sent_top;
  seq_t                release_target, frames_held, send_from, tx_seq;
  logic                ack_request, resume_request, release_step;
  seq_t                ack_value;
  logic [WINDOW_W:0]   base_address, fill_address, window_used;
  logic [SIZE_W-1:0]   fill_length;
  logic [IDLE_W-1:0]   fill_idle;
  logic                fill_close, new_frame_room, record_take;
  logic [WINDOW_W-1:0] frame_start [WINDOW_FRAMES];
  logic [SIZE_W-1:0]   frame_size  [WINDOW_FRAMES];
  logic                window_read;
  logic [WINDOW_W-1:0] window_read_address;
  logic [WINDOW_W-2:0] window_even_address;
  logic [31:0]         window_even_data, window_odd_data;

  // trace
  logic [71:0]         trace_buffer [TRACE_BUFFER];
  logic [TRACE_W-1:0]  trace_count;
  logic [15:0]         trace_length;
  logic [IDLE_W-1:0]   trace_idle;
  logic                trace_frame_ready, trace_done, trace_take;
  seq_t                trace_seq;

  // transmitter
  typedef enum logic {TX_IDLE, TX_SEND} tx_state_t;
  typedef enum logic [1:0] {KIND_RESULT, KIND_REGRESP, KIND_STATUS, KIND_TRACE} tx_kind_t;
  typedef enum logic [2:0] {SOURCE_WORD, SOURCE_WINDOW, SOURCE_KEPT, SOURCE_TRACE, SOURCE_CRC} source_t;

  tx_state_t           tx_state;
  tx_kind_t            tx_kind;
  logic [31:0]         tx_word1, tx_word2, tx_word3, header_crc;
  logic [15:0]         tx_length, tx_index, tx_last, tx_payload;
  logic [WINDOW_W-1:0] tx_address;
  logic [1:0]          tx_part;
  logic [TRACE_W-1:0]  tx_trace;
  logic                start_regresp, start_result, start_status, start_trace, tx_start;
  logic                result_sending, regresp_sending, trace_sending;

  logic [15:0]         header_ack, header_ack2, header_credit;
  logic [7:0]          header_flags;
  logic [15:0]         sent_ack, sent_ack2, sent_credit;
  logic [7:0]          sent_flags;
  logic                status_request, status_due, header_changed, credit_changed;
  logic [HOLD_W-1:0]   status_timer;

  logic [1:0]          issue_count, issue_payload;
  logic                issue_skip, tx_room;
  source_t             issue_source [2];
  logic [31:0]         issue_word [2];
  logic [1:0]          issue_crc_in, issue_lanes;
  logic [1:0]          stage_valid, stage_crc_in, stage_kept_zero;
  source_t             stage_source [2];
  logic [31:0]         stage_word [2], stage_data [2], running_crc;
  logic                stage_skip, stage_window_odd;
  logic [3:0]          stage_kept_index;
  logic [71:0]         stage_trace_word [2];
  logic [1:0]          stage_part;
  logic [1:0]          late_valid, late_crc_in;
  logic [31:0]         late_data [2];
  logic [31:0]         out_word [8];
  logic [3:0]          out_count;
  logic [2:0]          out_head, out_tail;

  // ------------------------------------------------------------- receiver

  // A header is checked one word at a time. When it fails, its four words
  // after the sync word are hunted again from a replay buffer, so that a
  // frame starting inside a damaged header is still found.
  assign candidate_type   = header_word[0][31:24];
  assign candidate_length = header_word[0][15:0];
  assign candidate_seq    = header_word[1][31:16];

  // Only register frames are taken whatever core-reset count they carry
  assign candidate_current = candidate_type == FRAME_REG || header_word[2][3:0] == reset_count;

  always_comb begin
    case (candidate_type)
      FRAME_READS:  candidate_known = candidate_length <= 16'(READS_LIMIT);
      FRAME_INDEX:  candidate_known = candidate_length <= 16'(INDEX_LIMIT);
      FRAME_REG:    candidate_known = candidate_length <= 16'(REG_LIMIT);
      FRAME_RESUME,
      FRAME_ACK:    candidate_known = candidate_length == '0;
      default:      candidate_known = 1'b0;
    endcase
  end

  // Words enter through a two-word buffer, so that the FIFO's RAM output
  // does not run into the CRC
  assign rx_ready   = reset_n && buffered != 2'd2;
  assign buffer_pop = in_take && replay_count == '0;

  always_ff @(posedge clk) begin
    if (rx_valid && rx_ready) buffer[buffer_head ^ (buffered != '0)] <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || usb_reset) begin
      buffered    <= '0;
      buffer_head <= 1'b0;
    end else begin
      buffered    <= buffered + 2'(rx_valid && rx_ready) - 2'(buffer_pop);
      buffer_head <= buffer_head ^ buffer_pop;
    end
  end

  // Hold a register frame's CRC word while its kept response is on the wire
  assign accept   = reset_n && rx_state != EXECUTE
                 && !(rx_state == CHECK && frame_type == FRAME_REG && regresp_sending);
  assign in_valid = replay_count != '0 || buffered != '0;
  assign in_data  = replay_count != '0 ? replay[replay_index] : buffer[buffer_head];
  assign in_take  = in_valid && accept;

  assign rx_crc_next = crc32c_word(rx_crc, in_data);
  assign header_good = rx_state == HEADER_CHECK && in_take && in_data == rx_crc && candidate_known;

  // Data frame decision, made at the header
  assign data_behind   = data_next - candidate_seq;
  assign data_expected = data_behind == '0;

  // A pending filter pair or a calibration withholds read credit, and a
  // calibration also refuses index lines
  always_comb begin
    if (candidate_type == FRAME_READS)
      data_fits = index_valid && !filter_pending && !calibrating && {5'b0, queue_free} >= candidate_length;
    else
      data_fits = loading && data_room && !calibrating && {5'b0, queue_free} >= candidate_length;
  end

  assign crc_good = in_data == rx_crc;

  always_ff @(posedge clk) begin
    execute_start   <= 1'b0;
    reg_duplicate   <= 1'b0;
    resume_request  <= 1'b0;
    ack_request     <= 1'b0;
    status_request  <= 1'b0;
    queue_commit    <= 1'b0;
    queue_abort     <= 1'b0;
    frame_event     <= 1'b0;
    bad_frame_event <= 1'b0;

    if (!reset_n) begin
      rx_state     <= HUNT;
      data_next    <= 16'd1;
      frame_taken  <= 1'b0;
      frame_type   <= '0;
      replay_count <= '0;
    end else if (usb_reset && rx_state != EXECUTE) begin
      // drop the partial frame
      rx_state     <= HUNT;
      replay_count <= '0;
      if (frame_taken) queue_abort <= 1'b1;
      frame_taken <= 1'b0;
    end else begin
      if (in_take && replay_count != '0) begin
        replay_count <= replay_count - 1'b1;
        replay_index <= replay_index + 1'b1;
      end

      case (rx_state)

        HUNT: if (in_take && in_data == FRAME_SYNC) begin
          rx_crc       <= 32'hFFFFFFFF;
          header_count <= '0;
          rx_state     <= HEADER;
        end

        HEADER: if (in_take) begin
          header_word[header_count] <= in_data;
          header_count <= header_count + 1'b1;
          rx_crc       <= rx_crc_next;
          if (header_count == 2'd2) rx_state <= HEADER_CHECK;
        end

        HEADER_CHECK: if (in_take && !header_good) begin
          replay[0]    <= header_word[0];
          replay[1]    <= header_word[1];
          replay[2]    <= header_word[2];
          replay[3]    <= in_data;
          replay_count    <= 3'd4;
          replay_index    <= '0;
          rx_state        <= HUNT;
          bad_frame_event <= 1'b1;
        end else if (header_good) begin
          frame_type      <= candidate_type;
          frame_seq       <= candidate_seq;
          words_left      <= candidate_length;
          rx_crc          <= 32'hFFFFFFFF;
          frame_data      <= candidate_type == FRAME_READS || candidate_type == FRAME_INDEX;
          frame_current   <= candidate_current;
          frame_taken     <= (candidate_type == FRAME_READS || candidate_type == FRAME_INDEX)
                             && candidate_current && data_expected && data_fits;
          frame_duplicate <= candidate_current && !data_expected && data_behind <= 16'd32768;
          queue_kind      <= candidate_type == FRAME_INDEX;
          malformed       <= 1'b0;
          read_header     <= 1'b1;
          bases_left      <= '0;
          line_word       <= '0;
          reg_count       <= '0;
          reg_accesses    <= '0;
          reg_expect_data <= 1'b0;
          ack_request     <= candidate_current;
          ack_value       <= header_word[1][15:0];
          frame_event     <= 1'b1;

          // Answer a frame of an old count with STATUS, because the host
          // may have lost the one that announced the reset
          if (!candidate_current) status_request <= 1'b1;
          if (candidate_length == '0) rx_state <= CHECK;
          else                        rx_state <= PAYLOAD;
        end

        PAYLOAD: if (in_take) begin
          rx_crc      <= rx_crc_next;
          words_left  <= words_left - 1'b1;
          if (words_left == 16'd1) rx_state <= CHECK;

          // check reads: a length word, then its bases eight to a word
          if (frame_type == FRAME_READS) begin
            if (read_header) begin
              if (in_data[8:0] > 9'd256) malformed <= 1'b1;
              bases_left  <= 6'((in_data[8:0] + 9'd7) >> 3);
              read_header <= in_data[8:0] == '0;
            end else begin
              bases_left  <= bases_left - 1'b1;
              read_header <= bases_left == 6'd1;
            end
          end

          // count index line words
          if (frame_type == FRAME_INDEX) line_word <= line_word == 5'd16 ? '0 : line_word + 1'b1;

          // store register accesses
          if (frame_type == FRAME_REG) begin
            reg_buffer[reg_count[4:0]] <= in_data;
            reg_count <= reg_count + 1'b1;
            if (reg_expect_data) begin
              reg_expect_data <= 1'b0;
            end else begin
              if (in_data[30:16] != '0) malformed <= 1'b1;
              reg_expect_data <= in_data[31];
              reg_accesses    <= reg_accesses + 1'b1;
            end
          end
        end

        // Settle the frame on its payload CRC word
        CHECK: if (in_take) begin
          rx_state    <= HUNT;
          frame_taken <= 1'b0;
          if (!crc_good) bad_frame_event <= 1'b1;

          if (frame_taken) begin
            if (crc_good && !malformed
                && (frame_type == FRAME_READS ? read_header : line_word == '0)) begin
              queue_commit   <= 1'b1;
              data_next      <= data_next + 1'b1;
              status_request <= 1'b1;
            end else begin
              queue_abort     <= 1'b1;
              bad_frame_event <= 1'b1;
            end
          end else if (frame_data && frame_duplicate && crc_good) begin
            status_request <= 1'b1;
          end

          if (frame_type == FRAME_REG && crc_good
              && (malformed || reg_expect_data || reg_accesses > 6'(REG_ACCESSES)))
            bad_frame_event <= 1'b1;

          if (frame_type == FRAME_REG && crc_good && !malformed && !reg_expect_data
              && reg_accesses <= 6'(REG_ACCESSES)) begin
            if (frame_seq == reg_next) begin
              execute_start <= 1'b1;
              rx_state      <= EXECUTE;
            end else if (frame_seq == seq_t'(reg_next - 1'b1) && kept_valid) begin
              reg_duplicate <= 1'b1;
            end
          end

          if (frame_type == FRAME_RESUME && frame_current && crc_good) begin
            resume_request <= 1'b1;
            status_request <= 1'b1;
          end
        end

        EXECUTE: if (execute_end || !executing && !execute_start) rx_state <= HUNT;

        default: rx_state <= HUNT;
      endcase
    end
  end

  assign queue_write_valid = rx_state == PAYLOAD && in_take && frame_taken;
  assign queue_write_data  = in_data;

  // Count the reads of each batch, and add them when the batch commits
  logic [9:0] frame_reads;

  always_ff @(posedge clk) begin
    if (header_good)
      frame_reads <= '0;
    else if (rx_state == PAYLOAD && in_take && frame_type == FRAME_READS && read_header)
      frame_reads <= frame_reads + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)                        reads_accepted <= '0;
    else if (queue_commit && !queue_kind) reads_accepted <= reads_accepted + 32'(frame_reads);
  end

  // ---------------------------------------------------- register execution

  always_ff @(posedge clk) begin
    execute_end <= 1'b0;
    if (!reset_n) begin
      executing <= 1'b0;
      reg_valid <= 1'b0;
    end else if (execute_start) begin
      exec_word   <= '0;
      exec_access <= '0;
      executing   <= reg_accesses != '0;
      execute_end <= reg_accesses == '0;
    end else if (executing) begin
      if (!reg_valid) begin
        reg_valid      <= 1'b1;
        reg_write      <= reg_buffer[exec_word][31];
        reg_address    <= reg_buffer[exec_word][15:0];
        reg_write_data <= reg_buffer[exec_word + 1'b1];
      end else if (reg_done) begin
        reg_valid   <= 1'b0;
        exec_word   <= exec_word + (reg_write ? 5'd2 : 5'd1);
        exec_access <= exec_access + 1'b1;
        if (exec_access + 1'b1 == kept_length) begin
          executing   <= 1'b0;
          execute_end <= 1'b1;
        end
      end
    end
  end

  // Count core resets
  always_ff @(posedge clk) begin
    if (!power_reset_n) begin
      reset_count   <= '0;
      in_core_reset <= 1'b1;
    end else begin
      in_core_reset <= !reset_n;
      if (!reset_n && !in_core_reset) reset_count <= reset_count + 1'b1;
    end
  end

  // The register stream is cleared only at power-on, so that a frame resent
  // across a core reset is answered from its kept response and never runs
  // twice.
  always_ff @(posedge clk) begin
    if (!power_reset_n) begin
      reg_next    <= 16'd1;
      kept_valid  <= 1'b0;
      kept_seq    <= '0;
      kept_length <= '0;
      kept_done   <= '0;
      reg_due     <= 1'b0;
    end else begin
      if (execute_start) begin
        reg_next    <= reg_next + 1'b1;
        kept_valid  <= 1'b1;
        kept_seq    <= frame_seq;
        kept_length <= reg_accesses[4:0];
        kept_done   <= '0;
      end
      if (executing && reg_valid && reg_done && reset_n) kept_done <= kept_done + 1'b1;

      // answer an execution cut by a core reset with what it did
      if (tx_start && start_regresp)                          reg_due <= 1'b0;
      if (execute_end || reg_duplicate || !reset_n && executing) reg_due <= 1'b1;
    end
  end

  // Keep the register block's answer, which for a write is the value
  // written except for the filter registers
  always_ff @(posedge clk) begin
    if (executing && reg_valid && reg_done)
      kept[exec_access[3:0]] <= reg_read_data;
  end

  // -------------------------------------------------------- result window

  // Even and odd words sit in separate RAMs, so that the transmitter can
  // read any two neighbours in one cycle
  assign window_even_address = (WINDOW_W-1)'((WINDOW_W+1)'(window_read_address) + 1'b1 >> 1);

  smem_ram_sdp #(.WIDTH(32), .DEPTH(WINDOW_WORDS / 2)) u_window_even (
    .clk          (clk),
    .write        (record_take && !fill_address[0]),
    .write_address(fill_address[WINDOW_W-1:1]),
    .write_data   (record_data),
    .read         (window_read),
    .read_address (window_even_address),
    .read_data    (window_even_data)
  );

  smem_ram_sdp #(.WIDTH(32), .DEPTH(WINDOW_WORDS / 2)) u_window_odd (
    .clk          (clk),
    .write        (record_take && fill_address[0]),
    .write_address(fill_address[WINDOW_W-1:1]),
    .write_data   (record_data),
    .read         (window_read),
    .read_address (window_read_address[WINDOW_W-1:1]),
    .read_data    (window_odd_data)
  );

  // A frame is closed when it is full or the record stream has paused. A
  // new frame opens only with room for a full one.
  assign window_used    = fill_address - base_address;
  assign frames_held    = result_next - result_base;
  assign new_frame_room = frames_held < seq_t'(WINDOW_FRAMES - 1)
                       && window_used <= (WINDOW_W+1)'(WINDOW_WORDS - RESULT_MAX);
  assign fill_close     = fill_length == SIZE_W'(RESULT_MAX)
                       || fill_length != '0 && fill_idle == IDLE_W'(FRAME_IDLE);
  assign record_ready   = reset_n && !fill_close && (fill_length != '0 || new_frame_room);
  assign record_take    = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_address <= '0;
      fill_length  <= '0;
      fill_idle    <= '0;
      result_next  <= 16'd1;
    end else if (fill_close) begin
      frame_start[result_next[SLOT_W-1:0]] <= fill_address[WINDOW_W-1:0] - WINDOW_W'(fill_length);
      frame_size[result_next[SLOT_W-1:0]]  <= fill_length;
      result_next <= result_next + 1'b1;
      fill_length <= '0;
      fill_idle   <= '0;
    end else if (record_take) begin
      fill_address <= fill_address + 1'b1;
      fill_length  <= fill_length + 1'b1;
      fill_idle    <= '0;
    end else if (fill_length != '0) begin
      fill_idle <= fill_idle + 1'b1;
    end
  end

  // Release acknowledged frames one a cycle. The frame on the wire is kept
  // until it has left, so that its words are not refilled under it.
  assign release_step = result_base != release_target
                     && !(result_sending && tx_seq == result_base);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_base    <= 16'd1;
      release_target <= 16'd1;
      base_address   <= '0;
    end else begin
      // an acknowledgement that names no frame sent, or is behind, is ignored
      if (ack_request
          && seq_t'(ack_value + 1'b1 - result_base) <= seq_t'(result_sent_top - result_base)
          && seq_t'(ack_value + 1'b1 - result_base) >  seq_t'(release_target - result_base))
        release_target <= ack_value + 1'b1;
      if (release_step) begin
        result_base  <= result_base + 1'b1;
        base_address <= base_address + (WINDOW_W+1)'(frame_size[result_base[SLOT_W-1:0]]);
      end
    end
  end

  // ---------------------------------------------------------- trace frames

  assign trace_ready = reset_n && !trace_sending && !(tx_start && start_trace)
                    && trace_count != TRACE_W'(TRACE_BUFFER);
  assign trace_take  = trace_valid && trace_ready;
  assign trace_length = 16'({trace_count, 1'b0}) + 16'(trace_count);
  assign trace_frame_ready = trace_count != '0
                          && (trace_count == TRACE_W'(TRACE_BUFFER) || trace_idle == IDLE_W'(FRAME_IDLE));

  always_ff @(posedge clk) begin
    if (trace_take) trace_buffer[trace_count[TRACE_W-2:0]] <= trace_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || trace_done) begin
      trace_count <= '0;
      trace_idle  <= '0;
    end else if (trace_take) begin
      trace_count <= trace_count + 1'b1;
      trace_idle  <= '0;
    end else if (trace_count != '0 && trace_idle != IDLE_W'(FRAME_IDLE)) begin
      trace_idle <= trace_idle + 1'b1;
    end
  end

  // ----------------------------------------------------------- transmitter

  // Follow data_next by a cycle, because the read queue counts a committed
  // frame a cycle later, and a header must not acknowledge a frame whose
  // words its credit still counts as free.
  seq_t data_acked;

  always_ff @(posedge clk) begin
    if (!reset_n) data_acked <= 16'd1;
    else          data_acked <= data_next;
  end

  assign header_ack    = data_acked - 1'b1;
  assign header_ack2   = reg_next - 1'b1;
  assign header_credit = index_valid && !filter_pending && !calibrating ? {5'b0, queue_free} : '0;
  assign header_flags  = {reset_count, reset_seen, load_failed, loading, index_valid};

  // A change of credit alone waits out the hold-off, to avoid a stream of
  // STATUS frames while the read queue drains.
  assign header_changed = header_ack != sent_ack || header_ack2 != sent_ack2
                       || header_flags != sent_flags;
  assign credit_changed = header_credit != sent_credit;

  // Frame choice: register responses, then results, then status, then trace.
  // Sending resumes no earlier than the oldest frame not acknowledged.
  // Both pointers lie within 64 frames of each other, so the sign of a
  // 7-bit difference orders them.
  logic send_behind;
  assign send_behind = 1'((7'(result_send) - 7'(release_target)) >> 6);
  assign send_from   = send_behind ? release_target : result_send;

  assign start_regresp = reg_due && !executing && !execute_start;
  assign start_result  = !start_regresp && send_from != result_next;
  assign start_status  = !start_regresp && !start_result && status_due;
  assign start_trace   = !start_regresp && !start_result && !start_status && trace_frame_ready;
  assign tx_start      = tx_state == TX_IDLE && reset_n && !usb_reset
                      && (start_regresp || start_result || start_status || start_trace);

  assign result_sending  = tx_kind == KIND_RESULT  && tx_state != TX_IDLE;
  assign regresp_sending = tx_kind == KIND_REGRESP && tx_state != TX_IDLE;
  assign trace_sending   = tx_kind == KIND_TRACE   && tx_state != TX_IDLE;
  assign trace_done      = tx_kind == KIND_TRACE   && tx_state == TX_SEND && tx_index == tx_last
                          && issue_count != '0;

  // Issue
  //
  // A frame is a run of words numbered from the sync word: 0 sync, 1 to 3
  // header, 4 header CRC, then the payload and last the payload CRC. Two
  // neighbouring words are issued a cycle. The payload CRC goes alone, and
  // only once no payload word is left in the stage, because the running CRC
  // takes its words from the late stage.
  assign tx_last = tx_length + 16'd5;
  assign tx_room = 4'(out_count) + 4'(stage_valid[0]) + 4'(stage_valid[1])
                 + 4'(late_valid[0]) + 4'(late_valid[1]) <= 4'd6;

  function automatic logic is_payload(input logic [15:0] index, input logic [15:0] last);
    return index >= 16'd5 && index < last;
  endfunction

  always_comb begin
    issue_count = '0;
    if (tx_state == TX_SEND && tx_room && !usb_reset) begin
      if (tx_index == tx_last)               issue_count = (stage_valid & stage_crc_in) == '0 ? 2'd1 : 2'd0;
      else if (tx_index + 16'd1 == tx_last) issue_count = 2'd1;
      else                                   issue_count = 2'd2;
    end
    issue_lanes = issue_count == 2'd2 ? 2'b11 : issue_count == 2'd1 ? 2'b01 : 2'b00;

    for (int lane = 0; lane < 2; lane++) begin
      logic [15:0] index;
      index = tx_index + 16'(lane);
      issue_word[lane]   = '0;
      issue_source[lane] = SOURCE_WORD;
      issue_crc_in[lane] = 1'b0;
      case (index)
        16'd0:   issue_word[lane] = FRAME_SYNC;
        16'd1:   issue_word[lane] = tx_word1;
        16'd2:   issue_word[lane] = tx_word2;
        16'd3:   issue_word[lane] = tx_word3;
        16'd4:   issue_word[lane] = header_crc;
        default: begin
          if (index == tx_last) begin
            issue_source[lane] = SOURCE_CRC;
          end else begin
            issue_crc_in[lane] = 1'b1;
            case (tx_kind)
              KIND_RESULT:  issue_source[lane] = SOURCE_WINDOW;
              KIND_REGRESP: issue_source[lane] = SOURCE_KEPT;
              default:      issue_source[lane] = SOURCE_TRACE;
            endcase
          end
        end
      endcase
    end
    issue_crc_in  = issue_crc_in & issue_lanes;
    issue_payload = 2'(issue_crc_in[0]) + 2'(issue_crc_in[1]);
    issue_skip    = tx_index == 16'd4;

    window_read         = issue_count != '0 && tx_kind == KIND_RESULT;
    window_read_address = tx_address;
  end

  // CRC of one or two words, written as one parity per CRC bit. The CRC is
  // linear, so each bit is the parity of the input bits whose unit vectors
  // set it, and the columns are computed once at elaboration. Chaining the
  // serial form in one cycle gave a path of 28 LUTs.
  function automatic logic [64*32-1:0] one_word_columns();
    logic [63:0] unit;
    for (int k = 0; k < 64; k++) begin
      unit = 64'(1) << k;
      one_word_columns[32*k +: 32] = crc32c_word(unit[63:32], unit[31:0]);
    end
  endfunction

  function automatic logic [96*32-1:0] two_word_columns();
    logic [95:0] unit;
    for (int k = 0; k < 96; k++) begin
      unit = 96'(1) << k;
      two_word_columns[32*k +: 32] = crc32c_word(crc32c_word(unit[95:64], unit[63:32]), unit[31:0]);
    end
  endfunction

  localparam logic [64*32-1:0] ONE_WORD_COLUMNS = one_word_columns();
  localparam logic [96*32-1:0] TWO_WORD_COLUMNS = two_word_columns();

  function automatic logic [31:0] crc_one(input logic [31:0] crc, input logic [31:0] word);
    logic [63:0] inputs;
    logic [31:0] result;
    inputs = {crc, word};
    result = '0;
    for (int k = 0; k < 64; k++)
      if (inputs[k]) result = result ^ ONE_WORD_COLUMNS[32*k +: 32];
    return result;
  endfunction

  function automatic logic [31:0] crc_two(input logic [31:0] crc, input logic [31:0] first,
                                          input logic [31:0] second);
    logic [95:0] inputs;
    logic [31:0] result;
    inputs = {crc, first, second};
    result = '0;
    for (int k = 0; k < 96; k++)
      if (inputs[k]) result = result ^ TWO_WORD_COLUMNS[32*k +: 32];
    return result;
  endfunction

  // Compute the header CRC from the registered header words over two
  // cycles, ahead of word 4
  logic [31:0] header_crc_first;

  always_ff @(posedge clk) begin
    header_crc_first <= crc_one(32'hFFFFFFFF, tx_word1);
    header_crc       <= crc_two(header_crc_first, tx_word2, tx_word3);
  end

  always_ff @(posedge clk) begin
    replay_event <= 1'b0;

    if (!reset_n) begin
      tx_state        <= TX_IDLE;
      tx_kind         <= KIND_STATUS;
      result_send     <= 16'd1;
      result_sent_top <= 16'd1;
      trace_seq       <= 16'd1;
      status_due      <= 1'b1;
      status_timer    <= '0;
      sent_ack        <= '1;
      sent_ack2       <= '1;
      sent_credit     <= '1;
      sent_flags      <= '1;
    end else if (usb_reset) begin
      // restart at a frame boundary
      tx_state <= TX_IDLE;
    end else begin
      if (status_timer != HOLD_W'(STATUS_HOLDOFF)) status_timer <= status_timer + 1'b1;
      if (status_request || header_changed
          || credit_changed && status_timer == HOLD_W'(STATUS_HOLDOFF))
        status_due <= 1'b1;

      case (tx_state)
        TX_IDLE: if (tx_start) begin
          tx_state     <= TX_SEND;
          tx_index     <= '0;
          tx_payload   <= '0;
          tx_part      <= '0;
          tx_trace     <= '0;
          status_due   <= 1'b0;
          status_timer <= '0;
          sent_ack     <= header_ack;
          sent_ack2    <= header_ack2;
          sent_credit  <= header_credit;
          sent_flags   <= header_flags;
          tx_word3     <= {header_credit, header_ack2};

          if (start_regresp) begin
            tx_kind       <= KIND_REGRESP;
            tx_length     <= {11'b0, kept_length};
            tx_word1      <= {FRAME_REGRESP, header_flags, 11'b0, kept_length};
            tx_word2      <= {kept_seq, header_ack};
          end else if (start_result) begin
            tx_kind       <= KIND_RESULT;
            tx_seq        <= send_from;
            tx_length     <= 16'(frame_size[send_from[SLOT_W-1:0]]);
            tx_address    <= frame_start[send_from[SLOT_W-1:0]];
            tx_word1      <= {FRAME_RESULT, header_flags, 16'(frame_size[send_from[SLOT_W-1:0]])};
            tx_word2      <= {send_from, header_ack};
            result_send   <= send_from + 1'b1;
            if (seq_t'(send_from - result_base) < seq_t'(result_sent_top - result_base))
              replay_event <= 1'b1;
            else
              result_sent_top <= send_from + 1'b1;
          end else if (start_status) begin
            tx_kind       <= KIND_STATUS;
            tx_length     <= '0;
            tx_word1      <= {FRAME_STATUS, header_flags, 16'b0};
            tx_word2      <= {result_next, header_ack};
          end else begin
            tx_kind       <= KIND_TRACE;
            tx_length     <= trace_length;
            tx_word1      <= {FRAME_TRACE, header_flags, trace_length};
            tx_word2      <= {trace_seq, header_ack};
            trace_seq     <= trace_seq + 1'b1;
          end
        end

        TX_SEND: if (issue_count != '0) begin
          tx_index   <= tx_index + 16'(issue_count);
          tx_payload <= tx_payload + 16'(issue_payload);
          tx_address <= tx_address + WINDOW_W'(issue_payload);
          if (issue_payload == 2'd2) begin
            tx_part  <= tx_part == 2'd0 ? 2'd2 : tx_part - 2'd1;
            if (tx_part != 2'd0) tx_trace <= tx_trace + 1'b1;
          end else if (issue_payload == 2'd1) begin
            tx_part  <= tx_part == 2'd2 ? 2'd0 : tx_part + 2'd1;
            if (tx_part == 2'd2) tx_trace <= tx_trace + 1'b1;
          end
          if (tx_index == tx_last) tx_state <= TX_IDLE;
        end

        default: tx_state <= TX_IDLE;
      endcase

      // A RESUME rewinds after any frame chosen in the same cycle
      if (resume_request) result_send <= release_target;
    end
  end

  // Stage: registered words, window RAM words and the running CRC. A lane's
  // payload offset is its lane number, less one when lane 0 carries the
  // header CRC.
  always_ff @(posedge clk) begin
    if (!reset_n || usb_reset) stage_valid <= '0;
    else                       stage_valid <= issue_lanes;
    if (issue_count != '0) begin
      stage_source[0]     <= issue_source[0];
      stage_source[1]     <= issue_source[1];
      stage_word[0]       <= issue_word[0];
      stage_word[1]       <= issue_word[1];
      stage_crc_in        <= issue_crc_in;
      stage_skip          <= issue_skip;
      stage_window_odd    <= tx_address[0];
      stage_kept_index    <= tx_payload[3:0];
      stage_kept_zero[0]  <= tx_payload[4:0] >= kept_done;
      stage_kept_zero[1]  <= 5'(tx_payload[4:0] + 5'(!issue_skip)) >= kept_done;
      stage_trace_word[0] <= trace_buffer[tx_trace[TRACE_W-2:0]];
      stage_trace_word[1] <= trace_buffer[(TRACE_W-1)'(tx_trace + 1'b1)];
      stage_part          <= tx_part;
    end
  end

  function automatic logic [31:0] trace_part(input logic [71:0] trace_word, input logic [1:0] part);
    case (part)
      2'd0:    return trace_word[31:0];
      2'd1:    return trace_word[63:32];
      default: return {24'b0, trace_word[71:64]};
    endcase
  endfunction

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic offset;
      offset = lane == 1 && !stage_skip;
      case (stage_source[lane])
        SOURCE_WINDOW: stage_data[lane] = stage_window_odd ^ offset ? window_odd_data : window_even_data;
        SOURCE_KEPT:   stage_data[lane] = stage_kept_zero[lane] ? '0
                                        : kept[4'(stage_kept_index + 4'(offset))];
        SOURCE_TRACE: begin
          if (offset && stage_part == 2'd2) stage_data[lane] = trace_part(stage_trace_word[1], 2'd0);
          else stage_data[lane] = trace_part(stage_trace_word[0], offset ? stage_part + 2'd1 : stage_part);
        end
        SOURCE_CRC:    stage_data[lane] = running_crc;
        default:       stage_data[lane] = stage_word[lane];
      endcase
    end
  end

  // Late stage, so that the RAM output does not run into the CRC
  always_ff @(posedge clk) begin
    if (!reset_n || usb_reset) late_valid <= '0;
    else                       late_valid <= stage_valid;
    late_data[0] <= stage_data[0];
    late_data[1] <= stage_data[1];
    late_crc_in  <= stage_valid & stage_crc_in;
  end

  // Payload CRC over up to two words a cycle
  always_ff @(posedge clk) begin
    if (tx_state == TX_IDLE || stage_valid[0] && stage_source[0] == SOURCE_CRC)
      running_crc <= 32'hFFFFFFFF;
    else if (late_crc_in == 2'b11)
      running_crc <= crc_two(running_crc, late_data[0], late_data[1]);
    else if (late_crc_in == 2'b01)
      running_crc <= crc_one(running_crc, late_data[0]);
    else if (late_crc_in == 2'b10)
      running_crc <= crc_one(running_crc, late_data[1]);
  end

  // Output queue of eight words. A word pair leaves whenever two are held.
  // A single word leaves only when nothing follows it, so that the PHY's
  // FIFO entries mostly carry two words.
  logic [1:0] out_take;

  assign tx_pair  = out_count >= 4'd2;
  assign tx_valid = tx_pair || (out_count == 4'd1 && tx_state == TX_IDLE
                                && stage_valid == '0 && late_valid == '0);
  assign tx_data  = {out_word[out_head + 3'd1], out_word[out_head]};
  assign out_take = tx_valid && tx_ready ? (tx_pair ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (late_valid[0]) out_word[out_tail]        <= late_data[0];
    if (late_valid[1]) out_word[out_tail + 3'd1] <= late_data[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || usb_reset) begin
      out_count <= '0;
      out_head  <= '0;
      out_tail  <= '0;
    end else begin
      out_tail  <= out_tail + 3'(late_valid[0]) + 3'(late_valid[1]);
      out_head  <= out_head + 3'(out_take);
      out_count <= out_count + 4'(late_valid[0]) + 4'(late_valid[1]) - 4'(out_take);
    end
  end

`ifndef SYNTHESIS
  // Check that a register frame sees one read count from its execution to
  // its end, and that no read batch commits under a pending filter pair or
  // a data frame during a calibration
  logic [31:0] accepted_seen;

  always_ff @(posedge clk) begin
    accepted_seen <= reads_accepted;
    if (reset_n) begin
      if ((rx_state == EXECUTE || executing) && reads_accepted != accepted_seen)
        $error("link: reads accepted went from %0d to %0d during a register frame",
               accepted_seen, reads_accepted);
      if (queue_commit && !queue_kind && filter_pending)
        $error("link: read batch committed while a filter pair is pending");
      if (queue_commit && calibrating)
        $error("link: data frame committed during a calibration");
    end
  end
`endif

endmodule
