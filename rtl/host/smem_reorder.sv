// Result reorder and record packing

module smem_reorder
  import smem_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  input  logic                               table_valid,
  output logic                               table_ready,
  input  logic [31:0]                        table_number,
  input  logic [ENGINE_W-1:0]                table_engine,
  input  logic [CONTEXT_W-1:0]               table_context,
  input  logic [LENGTH_W-1:0]                table_length,

  input  logic [ENGINES-1:0]                 done_valid,
  output logic [ENGINES-1:0]                 done_ready,
  input  logic [ENGINES-1:0][CONTEXT_W-1:0]  done_context,
  input  logic [ENGINES-1:0][LENGTH_W-1:0]   done_count,
  input  logic [ENGINES-1:0]                 done_fail,

  output logic [ENGINES-1:0]                 unload_valid,
  input  logic [ENGINES-1:0]                 unload_ready,
  output logic [CONTEXT_W-1:0]               unload_context,

  input  logic [ENGINES-1:0]                 match_valid,
  output logic [ENGINES-1:0]                 match_ready,
  input  match_t [ENGINES-1:0]               match,
  input  logic [ENGINES-1:0]                 match_last,

  output logic [ENGINES-1:0]                 release_valid,
  output logic [CONTEXT_W-1:0]               release_context,

  output logic                               record_valid,
  input  logic                               record_ready,
  output logic [31:0]                        record_data,

  output logic [ENGINES-1:0][CONTEXTS-1:0]   urgent,
  output logic [15:0]                        held_words,

  input  logic                               filter_write,
  input  logic                               filter_select,
  input  logic [25:0]                        filter_data,
  input  logic                               reads_drained,
  output logic                               filter_pending,
  output logic [8:0]                         filter_min_length,
  output logic [25:0]                        filter_cap,

  output logic                               pending
);

  localparam int TABLE_DEPTH = 1024;
  localparam int RING_DEPTH  = REORDER_WORDS;
  localparam int RING_W      = $clog2(RING_DEPTH);
  localparam int FIFO_DEPTH  = 2;

  typedef logic [ENGINE_W+CONTEXT_W-1:0] slot_t;
  typedef logic [9:0]                    table_index_t;
  typedef logic [RING_W:0]               ring_pointer_t;

  // A read in a context names its slot, a read in the reorder RAM the
  // address of its first match
  typedef struct packed {
    logic                in_ram;
    logic                filtered;
    logic                fail;
    logic [LENGTH_W-1:0] count;
    logic [LENGTH_W-1:0] length;
    logic [RING_W-1:0]   place;
  } entry_t;

  // Each reorder RAM word carries the low bits of its read's number, which
  // is all the reclaim needs to know
  typedef struct packed {
    logic [11:0] number;
    match_t      match;
  } ring_word_t;

  typedef enum logic [3:0] {
    LOOK,
    FETCH,
    DECIDE,
    HEAD_UNLOAD,
    HEAD_COUNT,
    HEAD_STREAM,
    HEAD_FINISH,
    COPY_READ,
    COPY_LATCH,
    COPY_UNLOAD,
    COPY_STREAM,
    COPY_WRITE
  } state_t;

  state_t       state;
  logic [31:0]  head_number;
  logic [10:0]  outstanding;
  logic         head_done;
  logic         table_read, table_write;
  table_index_t table_address;
  entry_t       table_write_data, table_read_data, dispatch_entry;

  // ------------------------------------------------------------ contexts

  typedef struct packed {
    logic                fail;
    logic [LENGTH_W-1:0] count;
  } result_t;

  logic [11:0]                 slot_number [2**$bits(slot_t)];
  logic [2**$bits(slot_t)-1:0] slot_complete;

  logic    slot_clear;
  slot_t   clear_slot;
  slot_t   head_slot, scan;
  result_t head_result, scan_result;

  assign done_ready = {ENGINES{reset_n}};

  always_ff @(posedge clk) begin
    if (table_valid && table_ready) slot_number[{table_engine, table_context}] <= table_number[11:0];
  end

  // Keep each engine's results in its own LUT RAM, so that all four engines
  // can finish a read in the same cycle
  result_t [ENGINES-1:0] head_results, scan_results;

  for (genvar e = 0; e < ENGINES; e++) begin : g_result
    result_t result [2**CONTEXT_W];

    always_ff @(posedge clk) begin
      if (done_valid[e] && done_ready[e]) result[done_context[e]] <= {done_fail[e], done_count[e]};
    end

    assign head_results[e] = result[head_slot[CONTEXT_W-1:0]];
    assign scan_results[e] = result[scan[CONTEXT_W-1:0]];
  end

  assign head_slot   = slot_t'(table_read_data.place);
  assign head_result = head_results[head_slot[ENGINE_W+CONTEXT_W-1:CONTEXT_W]];
  assign scan_result = scan_results[scan[ENGINE_W+CONTEXT_W-1:CONTEXT_W]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_complete <= '0;
    end else begin
      if (slot_clear) slot_complete[clear_slot] <= 1'b0;
      for (int e = 0; e < ENGINES; e++)
        if (done_valid[e]) slot_complete[{ENGINE_W'(e), done_context[e]}] <= 1'b1;
    end
  end

  // ------------------------------------------------------- dispatch table

  // Port A writes each dispatch and, in the other cycles, reads back the
  // entries of the priority window
  logic         dispatch, fetch, fetch_on_b;
  logic [1:0]   fetch_position;
  table_index_t fetch_address;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t       fetch_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_ready = reset_n && !outstanding[10];
  assign dispatch    = table_valid && table_ready;

  always_comb begin
    dispatch_entry        = '0;
    dispatch_entry.length = table_length;
    dispatch_entry.place  = RING_W'({table_engine, table_context});
  end

  smem_ram_tdp #(.WIDTH($bits(entry_t)), .DEPTH(TABLE_DEPTH)) u_table (
    .clk         (clk),
    .a_enable    (dispatch || fetch),
    .a_write     (dispatch),
    .a_address   (dispatch ? table_number[9:0] : fetch_address),
    .a_write_data(dispatch_entry),
    .a_read_data (fetch_data),
    .b_enable    (table_read || table_write || fetch_on_b),
    .b_write     (table_write),
    .b_address   (fetch_on_b ? fetch_address : table_address),
    .b_write_data(table_write_data),
    .b_read_data (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) outstanding <= '0;
    else          outstanding <= outstanding + 11'(dispatch) - 11'(head_done);
  end

  // ---------------------------------------------------------- reorder RAM

  ring_pointer_t ring_head, ring_tail, ring_free;
  logic          ring_write, ring_read;
  logic [RING_W-1:0] ring_read_address;
  ring_word_t    ring_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  ring_word_t    ring_read_data, reclaim_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          reclaim_read, reclaim_check;

  assign ring_free = ring_pointer_t'(RING_DEPTH) - (ring_head - ring_tail);

  smem_ram_tdp #(.WIDTH($bits(ring_word_t)), .DEPTH(RING_DEPTH)) u_ring (
    .clk         (clk),
    .a_enable    (ring_write || reclaim_read),
    .a_write     (ring_write),
    .a_address   (ring_write ? ring_head[RING_W-1:0] : ring_tail[RING_W-1:0]),
    .a_write_data(ring_write_data),
    .a_read_data (reclaim_data),
    .b_enable    (ring_read),
    .b_write     (1'b0),
    .b_address   (ring_read_address),
    .b_write_data('0),
    .b_read_data (ring_read_data)
  );

  // Reclaim words from the tail once their read has been sent. Port A reads
  // the tail word whenever the copy is not writing, and the word is freed
  // a cycle later if its read number lies behind the last record that has
  // left packing.
  logic [11:0] sent_number, behind;
  logic        record_end;

  assign reclaim_read = !ring_write && !reclaim_check && ring_tail != ring_head;
  assign behind       = sent_number - reclaim_data.number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_tail     <= '0;
      reclaim_check <= 1'b0;
      sent_number   <= '0;
    end else begin
      reclaim_check <= reclaim_read;
      if (reclaim_check && behind != '0 && behind <= 12'd2048) ring_tail <= ring_tail + 1'b1;
      if (record_end) sent_number <= sent_number + 1'b1;
    end
  end

  // report the words held for the high-water counter
  always_ff @(posedge clk) begin
    if (!reset_n) held_words <= '0;
    else          held_words <= 16'(ring_pointer_t'(ring_head - ring_tail));
  end

  // -------------------------------------------------------- packing FIFO

  match_t     fifo [FIFO_DEPTH];
  logic [2:0] fifo_level;
  logic       fifo_push, fifo_pop;
  match_t     fifo_in, fifo_head;

  assign fifo_head = fifo[0];

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      for (int i = 0; i < FIFO_DEPTH - 1; i++) fifo[i] <= fifo[i+1];
    end
    if (fifo_push) fifo[$clog2(FIFO_DEPTH)'(fifo_level - 3'(fifo_pop))] <= fifo_in;
    if (!reset_n) fifo_level <= '0;
    else          fifo_level <= fifo_level + 3'(fifo_push) - 3'(fifo_pop);
  end

  // ----------------------------------------------------------- the mover

  entry_t              head;
  logic                head_complete;
  logic                head_fits;
  logic [LENGTH_W-1:0] head_count;
  logic                head_fail;
  slot_t               candidate;
  logic                candidate_ready;
  logic                candidate_fail;
  logic [LENGTH_W-1:0] candidate_count;
  logic [LENGTH_W-1:0] copy_length;
  logic [LENGTH_W-1:0] remaining;
  logic                ring_streaming;
  logic [RING_W-1:0]   ring_read_pointer;
  logic [LENGTH_W-1:0] ring_remaining;
  logic                ring_returned;
  logic [RING_W-1:0]   copy_start;
  logic                packer_idle;
  logic                command;
  logic                counted, dropped, finished, count_first, head_push;

  function automatic logic fits(input logic [LENGTH_W-1:0] count);
    return ring_pointer_t'(count) <= ring_free;
  endfunction

  slot_t               engine_slot;
  logic [ENGINE_W-1:0] engine;

  assign engine = engine_slot[ENGINE_W+CONTEXT_W-1:CONTEXT_W];

  // ---------------------------------------------------------- match stage

  // The selected engine's match is registered before the filter looks at
  // it, so that the keep decision into the reorder RAM's enables starts
  // from a flop. The stage takes no match past the stream's last one.
  match_t              staged;
  logic [LENGTH_W-1:0] staged_length;
  logic                staged_valid, staged_last, staged_take, stream_open, stream_take;

  assign stream_open = state == HEAD_COUNT || state == HEAD_STREAM || state == COPY_STREAM;
  assign staged_take = staged_valid
                    && (state != HEAD_STREAM || fifo_level + 3'(ring_returned) < 3'(FIFO_DEPTH));
  assign stream_take = match_valid[engine] && match_ready[engine];

  always_ff @(posedge clk) begin
    if (!reset_n)         staged_valid <= 1'b0;
    else if (stream_take) staged_valid <= 1'b1;
    else if (staged_take) staged_valid <= 1'b0;

    if (stream_take) begin
      staged        <= match[engine];
      staged_length <= match[engine].stop - match[engine].start;
      staged_last   <= match_last[engine];
    end
  end

  // ------------------------------------------------------- result filter

  // The registers read back the latest pair. It comes into force only when
  // no read is left anywhere before the reorder or in it, so every read is
  // filtered with one pair from its first match to its record.
  logic [8:0]          force_min_length;
  logic [25:0]         force_cap;
  logic                force_keeps_all, filter_commit, keep;

  assign filter_commit = filter_pending && reads_drained && !pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_pending    <= 1'b0;
      filter_min_length <= '0;
      filter_cap        <= '0;
      force_min_length  <= '0;
      force_cap         <= '1;
      force_keeps_all   <= 1'b1;
    end else begin
      // Bring the latest pair into force. A cap of 0 is held as all ones,
      // which keeps every s.
      if (filter_commit) begin
        force_min_length <= filter_min_length;
        force_cap        <= filter_cap == '0 ? '1 : filter_cap;
        force_keeps_all  <= filter_min_length <= 9'd1 && (filter_cap == '0 || filter_cap == '1);
        filter_pending   <= 1'b0;
      end

      // load the pending pair
      if (filter_write) begin
        if (filter_select) filter_cap        <= filter_data;
        else               filter_min_length <= filter_data[8:0];
        filter_pending <= 1'b1;
      end
    end
  end

  // Keep every match while the pair in force allows any length of 1 or
  // more and any s, so that the stream needs no counting pass
  assign keep = force_keeps_all || staged_length >= force_min_length && staged.s <= force_cap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= LOOK;
      head_number <= '0;
      scan        <= '0;
      ring_head   <= '0;
    end else begin
      unique case (state)
        LOOK: begin
          if (outstanding != '0) state <= FETCH;
        end

        FETCH: begin
          head            <= table_read_data;
          head_complete   <= slot_complete[head_slot];
          head_fits       <= fits(head_result.count);
          head_count      <= head_result.count;
          head_fail       <= head_result.fail;
          candidate       <= scan;
          candidate_count <= scan_result.count;
          candidate_fail  <= scan_result.fail;
          candidate_ready <= slot_complete[scan] && fits(scan_result.count);
          scan            <= scan + 1'b1;
          counted         <= 1'b0;
          dropped         <= 1'b0;
          finished        <= 1'b0;
          state           <= DECIDE;
        end

        // Copy the head into the reorder RAM like any finished read, so
        // that the mover stays free while its record waits for the upstream.
        // Only a head that does not fit streams straight from its context,
        // once packing is idle.
        DECIDE: begin
          if (head.in_ram && packer_idle) begin
            state <= LOOK;
          end else if (!head.in_ram && head_complete && head_fits) begin
            engine_slot    <= slot_t'(head.place);
            remaining      <= head_count;
            candidate_fail <= head_fail;
            state          <= COPY_READ;
          end else if (!head.in_ram && head_complete && packer_idle) begin
            engine_slot <= slot_t'(head.place);
            remaining   <= head_count;
            if (head_count == '0) state <= LOOK;
            else                  state <= HEAD_UNLOAD;
          end else if (candidate_ready) begin
            engine_slot <= candidate;
            remaining   <= candidate_count;
            state       <= COPY_READ;
          end else begin
            state <= LOOK;
          end
        end

        HEAD_UNLOAD: begin
          if (unload_ready[engine]) begin
            if (counted || force_keeps_all) state <= HEAD_STREAM;
            else                            state <= HEAD_COUNT;
          end
        end

        // Count the kept matches in head_count, then decide again with the
        // header known
        HEAD_COUNT: begin
          if (staged_valid) begin
            if (!keep) begin
              head_count <= head_count - 1'b1;
              dropped    <= 1'b1;
            end
            if (staged_last) begin
              counted <= 1'b1;
              state   <= DECIDE;
            end
          end
        end

        // A counted head is done a cycle after its last kept match, which
        // keeps the filter's compare off the priority window's paths
        HEAD_STREAM: begin
          if (head_push) remaining <= remaining - 1'b1;
          if (head_done) finished <= 1'b1;
          if (staged_take && staged_last) begin
            if (counted && remaining != '0) state <= HEAD_FINISH;
            else                            state <= LOOK;
          end
        end

        HEAD_FINISH: state <= LOOK;

        COPY_READ: state <= COPY_LATCH;

        COPY_LATCH: begin
          copy_length <= table_read_data.length;
          copy_start  <= ring_head[RING_W-1:0];
          if (remaining == '0) state <= COPY_WRITE;
          else                 state <= COPY_UNLOAD;
        end

        COPY_UNLOAD: begin
          if (unload_ready[engine]) state <= COPY_STREAM;
        end

        COPY_STREAM: begin
          if (staged_valid) begin
            if (keep) begin
              ring_head <= ring_head + 1'b1;
            end else begin
              remaining <= remaining - 1'b1;
              dropped   <= 1'b1;
            end
            if (staged_last) state <= COPY_WRITE;
          end
        end

        default: state <= LOOK;
      endcase

      if (head_done) head_number <= head_number + 1'b1;
    end
  end

  // The head is finished once its last kept match is in the packing FIFO.
  // Its context is released at the end of its stream, which comes later
  // when the filter drops the last matches.
  assign count_first = !head.in_ram && !counted && !force_keeps_all && head_count != '0;
  assign head_push   = state == HEAD_STREAM && staged_take && keep;

  always_comb begin
    head_done   = 1'b0;
    command     = 1'b0;
    slot_clear  = 1'b0;
    clear_slot  = engine_slot;
    unique case (state)
      DECIDE: begin
        command    = packer_idle && (head.in_ram || head_complete && !head_fits && !count_first);
        head_done  = command && (head.in_ram || head_count == '0);
        slot_clear = command && !head.in_ram && head_count == '0;
        clear_slot = slot_t'(head.place);
      end
      HEAD_STREAM: begin
        head_done  = counted ? remaining == '0 && !finished : staged_take && staged_last;
        slot_clear = staged_take && staged_last;
      end
      HEAD_FINISH: head_done = 1'b1;
      COPY_WRITE: slot_clear = 1'b1;
      default: ;
    endcase
  end

  // Port B reads the head entry, or reads and rewrites a copied read's entry
  always_comb begin
    table_read    = state == LOOK && outstanding != '0 || state == COPY_READ;
    table_write   = state == COPY_WRITE;
    table_address = state == LOOK ? head_number[9:0] : slot_number[engine_slot][9:0];
    table_write_data.in_ram   = 1'b1;
    table_write_data.filtered = dropped;
    table_write_data.fail     = candidate_fail;
    table_write_data.count    = remaining;
    table_write_data.length   = copy_length;
    table_write_data.place    = copy_start;
  end

  // Engine ports
  always_comb begin
    unload_valid  = '0;
    match_ready   = '0;
    release_valid = '0;
    if (state == HEAD_UNLOAD || state == COPY_UNLOAD) unload_valid[engine] = 1'b1;
    match_ready[engine] = stream_open && !(staged_valid && (staged_last || !staged_take));
    if (slot_clear) release_valid[clear_slot[ENGINE_W+CONTEXT_W-1:CONTEXT_W]] = 1'b1;
  end

  assign unload_context  = engine_slot[CONTEXT_W-1:0];
  assign release_context = clear_slot[CONTEXT_W-1:0];
  assign ring_write      = state == COPY_STREAM && staged_valid && keep;
  assign ring_write_data.number = slot_number[engine_slot];
  assign ring_write_data.match  = staged;

  // Stream a record's matches out of the reorder RAM as packing takes
  // them, apart from the mover
  assign ring_read         = ring_streaming && fifo_level + 3'(ring_returned) < 3'(FIFO_DEPTH);
  assign ring_read_address = ring_read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_streaming <= 1'b0;
      ring_returned  <= 1'b0;
    end else begin
      ring_returned <= ring_read;
      if (command && head.in_ram) begin
        ring_streaming    <= head.count != '0;
        ring_read_pointer <= head.place;
        ring_remaining    <= head.count;
      end else if (ring_read) begin
        ring_read_pointer <= ring_read_pointer + 1'b1;
        ring_remaining    <= ring_remaining - 1'b1;
        if (ring_remaining == 9'd1) ring_streaming <= 1'b0;
      end
    end
  end

  assign fifo_push = ring_returned || head_push;
  assign fifo_in   = ring_returned ? ring_read_data.match : staged;

  // -------------------------------------------------------------- packing

  typedef enum logic [1:0] {PACK_IDLE, PACK_NUMBER, PACK_HEADER, PACK_MATCH} pack_state_t;

  pack_state_t         pack_state;
  logic [31:0]         pack_number;
  logic [31:0]         pack_header;
  logic [LENGTH_W-1:0] pack_remaining;
  logic [1:0]          pack_word;
  logic                out_valid, out_load;
  logic [31:0]         out_data, next_word;
  logic                next_valid;

  assign packer_idle = pack_state == PACK_IDLE;

  always_comb begin
    next_valid = 1'b0;
    next_word  = '0;
    unique case (pack_state)
      PACK_NUMBER: begin
        next_valid = 1'b1;
        next_word  = pack_number;
      end
      PACK_HEADER: begin
        next_valid = 1'b1;
        next_word  = pack_header;
      end
      PACK_MATCH: begin
        next_valid = fifo_level != '0;
        unique case (pack_word)
          2'd0:    next_word = 32'(fifo_head.k);
          2'd1:    next_word = 32'(fifo_head.l);
          2'd2:    next_word = 32'(fifo_head.s);
          default: next_word = {7'd0, fifo_head.stop, 7'd0, fifo_head.start};
        endcase
      end
      default: ;
    endcase
  end

  assign out_load   = next_valid && (!out_valid || record_ready);
  assign record_end = out_load && (pack_state == PACK_HEADER ? pack_remaining == '0
                                   : pack_word == 2'd3 && pack_remaining == 9'd1);
  assign fifo_pop = out_load && pack_state == PACK_MATCH && pack_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_state <= PACK_IDLE;
      out_valid  <= 1'b0;
    end else begin
      if (out_load)          out_valid <= 1'b1;
      else if (record_ready) out_valid <= 1'b0;

      unique case (pack_state)
        PACK_IDLE: begin
          if (command) begin
            pack_number    <= head_number;
            pack_remaining <= head.in_ram ? head.count : head_count;
            pack_header    <= {6'd0, head.in_ram ? head.fail : head_fail, head.length,
                               7'd0, head.in_ram ? head.count : head_count};
            pack_header[26] <= head.in_ram ? head.filtered : dropped;
            pack_word      <= '0;
            pack_state     <= PACK_NUMBER;
          end
        end
        PACK_NUMBER: if (out_load) pack_state <= PACK_HEADER;
        PACK_HEADER: begin
          if (out_load && pack_remaining == '0) pack_state <= PACK_IDLE;
          else if (out_load)                    pack_state <= PACK_MATCH;
        end
        default: begin
          if (out_load) begin
            pack_word <= pack_word + 1'b1;
            if (pack_word == 2'd3) begin
              pack_remaining <= pack_remaining - 1'b1;
              if (pack_remaining == 9'd1) pack_state <= PACK_IDLE;
            end
          end
        end
      endcase
    end
    if (out_load) out_data <= next_word;
  end

  assign record_valid = out_valid;
  assign record_data  = out_data;
  assign pending      = outstanding != '0 || state != LOOK || !packer_idle || out_valid;

  // ------------------------------------------------------ priority window

  // Position w of the window follows read head_number + w. Its slot is
  // taken from the dispatch, or read back from the dispatch table when the
  // window slides onto a read dispatched earlier, and stays held until the
  // read leaves its context.
  localparam int WINDOW = URGENT_READS;

  // The head moves on when packing takes it from the reorder RAM, or when
  // its last match enters packing from its context, but its record leaves
  // only when the last word reaches the output register. Until then
  // that read keeps its place at the front of the window. It holds no
  // context, so the window's last position is left out meanwhile.
  logic sending;

  always_ff @(posedge clk) begin
    if (!reset_n)        sending <= 1'b0;
    else if (head_done)  sending <= 1'b1;
    else if (record_end) sending <= 1'b0;
  end

  logic [WINDOW-1:0] window_known, window_held, known_next, held_next;
  slot_t             window_slot [WINDOW];
  slot_t             slot_next   [WINDOW];
  logic              fetch_found, fetch_returned, fetched_on_b;
  logic [1:0]        fetch_returned_position;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t            window_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]       dispatch_position;

  // find the first position still to be read back
  always_comb begin
    fetch_found    = 1'b0;
    fetch_position = '0;
    for (int w = WINDOW - 1; w >= 0; w--) begin
      if (!window_known[w] && 11'(w) < outstanding) begin
        fetch_found    = 1'b1;
        fetch_position = 2'(w);
      end
    end
  end

  // A read-back in a dispatch cycle goes through port B while the mover
  // leaves it free. Dispatches can come in every cycle, and a read-back held
  // off that long lets the window drop a read that leaves its context before
  // it marks the read behind it.
  assign fetch             = fetch_found && !fetch_returned && (!dispatch || !table_read && !table_write);
  assign fetch_on_b        = fetch && dispatch;
  assign fetch_address     = head_number[9:0] + 10'(fetch_position);
  assign window_entry      = fetched_on_b ? table_read_data : fetch_data;
  assign dispatch_position = outstanding - 11'(head_done);

  always_comb begin
    known_next = window_known;
    held_next  = window_held;
    for (int w = 0; w < WINDOW; w++) slot_next[w] = window_slot[w];

    // slide past the head once its last match is in packing
    if (head_done) begin
      known_next = window_known >> 1;
      held_next  = window_held >> 1;
      for (int w = 0; w < WINDOW - 1; w++) slot_next[w] = window_slot[w+1];
    end

    // A read-back follows the head as it moves, and is dropped once its
    // read has left the window
    for (int w = 0; w < WINDOW; w++) begin
      if (fetch_returned && 3'(fetch_returned_position) == 3'(w) + 3'(head_done)) begin
        known_next[w] = 1'b1;
        held_next[w]  = !window_entry.in_ram;
        slot_next[w]  = slot_t'(window_entry.place);
      end
    end

    // take a new read that lands inside the window
    for (int w = 0; w < WINDOW; w++) begin
      if (dispatch && dispatch_position == 11'(w)) begin
        known_next[w] = 1'b1;
        held_next[w]  = 1'b1;
        slot_next[w]  = {table_engine, table_context};
      end
    end

    // drop a read that leaves its context
    for (int w = 0; w < WINDOW; w++)
      if (slot_clear && slot_next[w] == clear_slot) held_next[w] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_known   <= '0;
      window_held    <= '0;
      fetch_returned <= 1'b0;
    end else begin
      window_known   <= known_next;
      window_held    <= held_next;
      // Port A reads undefined data while port B writes, so that read-back
      // is dropped and made again
      fetch_returned <= fetch && !(head_done && fetch_position == '0) && !table_write;
    end
    for (int w = 0; w < WINDOW; w++) window_slot[w] <= slot_next[w];
    fetch_returned_position <= fetch_position - 2'(head_done);
    fetched_on_b            <= fetch_on_b;
  end

  // mark the contexts that hold a read of the window
  for (genvar e = 0; e < ENGINES; e++) begin : g_urgent
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      logic hit;

      always_comb begin
        hit = 1'b0;
        for (int w = 0; w < WINDOW; w++)
          if (window_held[w] && !(sending && w == WINDOW - 1)
              && window_slot[w] == slot_t'({ENGINE_W'(e), CONTEXT_W'(c)})) hit = 1'b1;
      end

      always_ff @(posedge clk) begin
        if (!reset_n) urgent[e][c] <= 1'b0;
        else          urgent[e][c] <= hit;
      end
    end
  end

`ifndef SYNTHESIS
  initial begin
    if (URGENT_READS < 1 || URGENT_READS > 4) $fatal(1, "reorder: URGENT_READS is %0d, not 1 to 4", URGENT_READS);
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (table_valid && table_ready && table_number != head_number + 32'(outstanding))
        $error("reorder: dispatch of read %0d, expected %0d", table_number, head_number + 32'(outstanding));
      if (fifo_push && fifo_level == 3'(FIFO_DEPTH) && !fifo_pop)
        $error("reorder: packing FIFO overflow");
      if (head_done && (sending || record_end))
        $error("reorder: head done while the last record is still in packing");
      if (fetch_returned && dispatch && 11'(fetch_returned_position) == outstanding)
        $error("reorder: window position %0d filled twice", fetch_returned_position);
      for (int e = 0; e < ENGINES; e++)
        if (done_valid[e] && slot_complete[{ENGINE_W'(e), done_context[e]}])
          $error("reorder: engine %0d context %0d done twice", e, done_context[e]);
      if (state == HEAD_COUNT && staged_valid && !keep && head_count == '0)
        $error("reorder: counting pass drops more matches than the read has");
      if (head_push && remaining == '0)
        $error("reorder: second pass keeps more matches than the count");
      if (slot_clear && state == HEAD_STREAM && remaining != 9'(head_push))
        $error("reorder: stream ended with %0d counted matches not sent", remaining - 9'(head_push));
      if (command && (head.in_ram ? head.filtered : dropped) && force_keeps_all)
        $error("reorder: record marked filtered under a pair that keeps every match");
    end
  end

  // Check the pair in force against the reads around it. A read dispatched
  // after the reads drained under a pending pair was accepted under that
  // pair, which the link must prevent.
  logic [34:0] force_seen;
  logic        busy_seen, drained_under_pending;

  always_ff @(posedge clk) begin
    force_seen <= {force_min_length, force_cap};
    if (!reset_n) begin
      busy_seen             <= 1'b0;
      drained_under_pending <= 1'b0;
    end else begin
      busy_seen             <= outstanding != '0 || state != LOOK || !packer_idle || out_valid
                               || dispatch || !reads_drained;
      drained_under_pending <= filter_pending && !filter_commit && (drained_under_pending || reads_drained);
      if ({force_min_length, force_cap} != force_seen && busy_seen)
        $error("reorder: filter pair changed while a read was outstanding or in packing");
      if (dispatch && drained_under_pending)
        $error("reorder: read %0d dispatched after the reads drained under a pending filter pair",
               table_number);
    end
  end
`endif

endmodule
