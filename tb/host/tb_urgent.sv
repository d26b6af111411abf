// Reorder priority window testbench

module tb_urgent;
  import smem_pkg::*;

  // Cycles that urgent and held_words may trail the reads and records
  localparam int LAG = 8;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = !clk;

  logic                               table_valid = 1'b0;
  logic                               table_ready;
  logic [31:0]                        table_number = '0;
  logic [ENGINE_W-1:0]                table_engine = '0;
  logic [CONTEXT_W-1:0]               table_context = '0;
  logic [LENGTH_W-1:0]                table_length = '0;
  logic [ENGINES-1:0]                 done_valid;
  logic [ENGINES-1:0]                 done_ready;
  logic [ENGINES-1:0][CONTEXT_W-1:0]  done_context;
  logic [ENGINES-1:0][LENGTH_W-1:0]   done_count;
  logic [ENGINES-1:0]                 done_fail;
  logic [ENGINES-1:0]                 unload_valid;
  logic [ENGINES-1:0]                 unload_ready;
  logic [CONTEXT_W-1:0]               unload_context;
  logic [ENGINES-1:0]                 match_valid;
  logic [ENGINES-1:0]                 match_ready;
  match_t [ENGINES-1:0]               match;
  logic [ENGINES-1:0]                 match_last;
  logic [ENGINES-1:0]                 release_valid;
  logic [CONTEXT_W-1:0]               release_context;
  logic                               record_valid;
  logic                               record_ready = 1'b0;
  logic [31:0]                        record_data;
  logic                               pending;
  logic [ENGINES-1:0][CONTEXTS-1:0]   urgent;
  logic [15:0]                        held_words;
  logic                               filter_write = 1'b0;
  logic                               filter_select = 1'b0;
  logic [25:0]                        filter_data = '0;
  logic                               reads_drained = 1'b1;
  logic                               filter_pending;
  logic [8:0]                         filter_min_length;
  logic [25:0]                        filter_cap;

  smem_reorder dut (.*);

  typedef logic [ENGINES-1:0][CONTEXTS-1:0] mask_t;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic error(input string message);
    if (errors < 10) $display("  error at %0t: %s", $time, message);
    errors++;
  endtask

  // ----------------------------------------------------------- reads

  typedef struct {
    int     length;
    bit     fail;
    int     engine;
    int     context_id;
    bit     in_context;
    bit     released;
    int     words;
    match_t list [$];
  } read_t;

  read_t reads [$];
  int    next_read = 0;

  // Records must arrive as this word stream
  logic [31:0] expected [$];
  int          words_seen = 0;

  // Records started and left, counted in reads. A record has left once its
  // last word is in the output register, taken or not, and words_before
  // counts the words of the records that have left.
  int          records_started = 0;
  int          records_left = 0;
  int          record_words_left = 0;
  int          words_before = 0;

  function automatic read_t make_read(input int count_max, input int fail_percent);
    read_t read;
    int    count;
    read.length = $urandom_range(1, 256);
    read.fail   = $urandom_range(99) < fail_percent;
    count       = read.fail ? 0 : $urandom_range(count_max);
    for (int m = 0; m < count; m++) begin
      match_t item;
      item.k     = POS_W'($urandom);
      item.l     = POS_W'($urandom);
      item.s     = POS_W'($urandom);
      item.start = LENGTH_W'($urandom_range(255));
      item.stop  = LENGTH_W'($urandom_range(1, 256));
      read.list.push_back(item);
    end
    read.words = 2 + 4 * count;
    return read;
  endfunction

  function automatic void expect_record(input int number, input read_t read);
    expected.push_back(32'(number));
    expected.push_back({6'd0, read.fail, 9'(read.length), 7'd0, 9'(read.list.size())});
    foreach (read.list[m]) begin
      expected.push_back(32'(read.list[m].k));
      expected.push_back(32'(read.list[m].l));
      expected.push_back(32'(read.list[m].s));
      expected.push_back({7'd0, read.list[m].stop, 7'd0, read.list[m].start});
    end
  endfunction

  // Compare every record word and follow the record boundaries
  int ready_percent = 80;

  always @(posedge clk) record_ready <= $urandom_range(99) < ready_percent;

  always @(posedge clk) begin
    if (reset_n && record_valid && records_left < reads.size()
        && words_seen == words_before + reads[records_left].words - 1) begin
      words_before += reads[records_left].words;
      records_left++;
    end
    if (reset_n && record_valid && record_ready) begin
      if (expected.size() == 0) begin
        error($sformatf("record word 0x%08x with none expected", record_data));
      end else begin
        logic [31:0] word;
        word = expected.pop_front();
        if (record_data !== word)
          error($sformatf("record word %0d is 0x%08x, expected 0x%08x", words_seen, record_data, word));
      end
      words_seen++;
      if (record_words_left == 0 && records_started < reads.size()) begin
        record_words_left = reads[records_started].words;
        records_started++;
      end
      record_words_left--;
    end
  end

  // ------------------------------------------------- behavioural engines

  typedef enum {FREE, RUNNING, DONE, STREAMING, UNLOADED} context_state_t;

  context_state_t state      [ENGINES][CONTEXTS];
  int             finish_at  [ENGINES][CONTEXTS];
  int             held_read  [ENGINES][CONTEXTS];
  int             done_queue [ENGINES][$];
  int             now = 0;
  int             match_percent = 70;
  bit             slow [int];
  int             delay_max = 400;
  int             released = 0;

  logic [ENGINES-1:0] streaming = '0;
  int                 stream_context [ENGINES];
  int                 stream_next [ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      done_valid[e]   = done_queue[e].size() != 0;
      done_context[e] = done_valid[e] ? CONTEXT_W'(done_queue[e][0]) : '0;
      done_count[e]   = '0;
      done_fail[e]    = 1'b0;
      if (done_valid[e]) begin
        done_count[e] = LENGTH_W'(reads[held_read[e][done_queue[e][0]]].list.size());
        done_fail[e]  = reads[held_read[e][done_queue[e][0]]].fail;
      end
      unload_ready[e] = reset_n && !streaming[e];
    end
  end

  logic [ENGINES-1:0] offer = '0;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      match_valid[e] = streaming[e] && offer[e];
      match[e]       = '0;
      match_last[e]  = 1'b0;
      if (streaming[e]) begin
        match[e]      = reads[held_read[e][stream_context[e]]].list[stream_next[e]];
        match_last[e] = stream_next[e] == reads[held_read[e][stream_context[e]]].list.size() - 1;
      end
    end
  end

  always @(posedge clk) begin
    now++;
    if (reset_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        // finish reads
        for (int c = 0; c < CONTEXTS; c++) begin
          if (state[e][c] == RUNNING && now >= finish_at[e][c] && !slow.exists(held_read[e][c])) begin
            state[e][c] = DONE;
            done_queue[e].push_back(c);
          end
        end
        if (done_valid[e] && done_ready[e]) void'(done_queue[e].pop_front());

        // stream matches
        if (match_valid[e] && match_ready[e]) begin
          if (match_last[e]) begin
            streaming[e] <= 1'b0;
            state[e][stream_context[e]] = UNLOADED;
          end
          stream_next[e]++;
        end
        offer[e] <= $urandom_range(99) < match_percent;

        if (unload_valid[e] && unload_ready[e]) begin
          int c;
          c = int'(unload_context);
          if (state[e][c] != DONE || done_queue[e].size() != 0 && done_queue[e][0] == c)
            error($sformatf("unload of engine %0d context %0d that is not done", e, c));
          else if (reads[held_read[e][c]].list.size() == 0)
            error($sformatf("unload of engine %0d context %0d with no match", e, c));
          else begin
            state[e][c] = STREAMING;
            streaming[e] <= 1'b1;
            stream_context[e] = c;
            stream_next[e] = 0;
          end
        end

        if (release_valid[e]) begin
          int c;
          c = int'(release_context);
          if (!(state[e][c] == UNLOADED || state[e][c] == DONE && reads[held_read[e][c]].list.size() == 0))
            error($sformatf("release of engine %0d context %0d in state %s", e, c, state[e][c].name()));
          state[e][c] = FREE;
          reads[held_read[e][c]].in_context = 0;
          reads[held_read[e][c]].released   = 1;
          released++;
        end
      end
    end
  end

  // -------------------------------------------------- window and words

  // The window holds the URGENT_READS oldest reads whose records have not
  // left. Only those still in their contexts are marked.
  function automatic mask_t window_mask(input int first);
    mask_t mask = '0;
    for (int n = first; n < first + URGENT_READS && n < reads.size(); n++)
      if (reads[n].in_context) mask[reads[n].engine][reads[n].context_id] = 1'b1;
    return mask;
  endfunction

  // A released read behind the next record to start can only be in the
  // reorder RAM. The next record's read may be passing through the packing
  // FIFO instead, and the words of sent reads stay held until reclaimed.
  function automatic int words_in_ram();
    int n = 0;
    for (int r = records_started + 1; r < reads.size(); r++)
      if (reads[r].released) n += reads[r].list.size();
    return n;
  endfunction

  // Print the reads around the head for a failed mask check
  task automatic describe_window();
    for (int n = records_left; n < records_left + URGENT_READS + 2 && n < reads.size(); n++)
      $display("    read %0d: engine %0d context %0d, %s, %0d matches%s", n, reads[n].engine,
               reads[n].context_id, reads[n].in_context ? "in its context" : "left its context",
               reads[n].list.size(), n < records_started ? ", record started" : "");
  endtask

  // Sample the expected window at the falling edge, after every block of
  // the rising edge has run, because the order of those blocks is free. The
  // record whose last word is in the output register has left.
  mask_t window_sample = '0;

  always @(negedge clk) begin
    int first;
    first = records_left;
    if (record_valid && records_left < reads.size()
        && words_seen == words_before + reads[records_left].words - 1) first++;
    window_sample = window_mask(first);
  end

  mask_t history_mask [LAG+1];
  int    history_words [LAG+1];
  int    mask_checks = 0;
  int    mask_bits_seen = 0;
  int    most_held = 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      for (int h = 0; h <= LAG; h++) begin
        history_mask[h]  = '0;
        history_words[h] = 0;
      end
    end else begin
      bit matched;
      int lowest;
      for (int h = LAG; h > 0; h--) begin
        history_mask[h]  = history_mask[h-1];
        history_words[h] = history_words[h-1];
      end
      history_mask[0]  = window_sample;
      history_words[0] = words_in_ram();

      // the mask must equal the expected one of some recent cycle
      matched = 0;
      for (int h = 0; h <= LAG; h++) if (urgent == history_mask[h]) matched = 1;
      if (!matched) begin
        error($sformatf("urgent is %h, expected %h", urgent, history_mask[0]));
        if (errors <= 3) describe_window();
      end
      mask_checks++;
      mask_bits_seen += $countones(urgent);

      // held words never fall below the words that must be in the RAM
      lowest = history_words[0];
      for (int h = 1; h <= LAG; h++) if (history_words[h] < lowest) lowest = history_words[h];
      if (int'(held_words) < lowest) error($sformatf("held_words %0d, at least %0d in the RAM", held_words, lowest));
      if (int'(held_words) > REORDER_WORDS) error($sformatf("held_words %0d", held_words));
      if (int'(held_words) > most_held) most_held = int'(held_words);
    end
  end

  // ------------------------------------------------------------ dispatch

  int dispatch_percent = 60;

  task automatic dispatch_reads(input int total, input int count_max, input int fail_percent);
    int last;
    last = next_read + total;
    while (next_read < last) begin
      int e, c;
      @(negedge clk);
      table_valid = 1'b0;
      if ($urandom_range(99) >= dispatch_percent || !table_ready) continue;
      e = $urandom_range(ENGINES - 1);
      c = $urandom_range(CONTEXTS - 1);
      if (state[e][c] != FREE) continue;

      reads.push_back(make_read(count_max, fail_percent));
      reads[next_read].engine     = e;
      reads[next_read].context_id = c;
      reads[next_read].in_context = 1;
      reads[next_read].released   = 0;
      expect_record(next_read, reads[next_read]);
      state[e][c]     = RUNNING;
      held_read[e][c] = next_read;
      finish_at[e][c] = now + $urandom_range(2, delay_max);
      table_valid     = 1'b1;
      table_number    = 32'(next_read);
      table_engine    = ENGINE_W'(e);
      table_context   = CONTEXT_W'(c);
      table_length    = LENGTH_W'(reads[next_read].length);
      @(posedge clk);
      #1 table_valid = 1'b0;
      next_read++;
    end
    @(negedge clk);
    table_valid = 1'b0;
  endtask

  task automatic wait_drained(input int cycles_max);
    int cycles = 0;
    while ((expected.size() != 0 || pending) && cycles < cycles_max) begin
      @(posedge clk);
      cycles++;
    end
    if (expected.size() != 0) error($sformatf("%0d record words never arrived", expected.size()));
    if (pending) error("pending still set after the last record");
  endtask

  // Wait for the reclaim, which takes two cycles a word, then nothing may be
  // held or marked
  task automatic check_empty();
    for (int cycles = 0; held_words != 0 && cycles < 2 * smem_pkg::REORDER_WORDS + 1000; cycles++)
      @(posedge clk);
    repeat (LAG + 20) @(posedge clk);
    if (held_words != 0) error($sformatf("held_words %0d with every record sent", held_words));
    if (urgent != '0) error($sformatf("urgent %h with every record sent", urgent));
  endtask

  // Wait until nothing moves, then the words held must be exact
  task automatic check_held_exact();
    repeat (LAG + 200) @(posedge clk);
    $display("  %0d match words held, %0d expected, %0d urgent contexts", held_words, words_in_ram(),
             $countones(urgent));
    if (int'(held_words) != words_in_ram())
      error($sformatf("held_words %0d, expected %0d", held_words, words_in_ram()));
  endtask

  task automatic apply_reset();
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    reads.delete();
    expected.delete();
    next_read = 0;
    words_seen = 0;
    records_started = 0;
    records_left = 0;
    record_words_left = 0;
    words_before = 0;
    slow.delete();
    for (int e = 0; e < ENGINES; e++) begin
      done_queue[e].delete();
      for (int c = 0; c < CONTEXTS; c++) state[e][c] = FREE;
    end
    streaming = '0;
    #1 reset_n = 1'b1;
  endtask

  task automatic finish_case(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  initial begin
    $display("urgent tb: %0d urgent reads, lag %0d cycles, %0d words of reorder RAM", URGENT_READS, LAG,
             REORDER_WORDS);
    apply_reset();

    $display("case random: 2000 reads completing out of order, 0 to 6 matches");
    dispatch_reads(2000, 6, 3);
    wait_drained(100000);
    $display("  %0d mask checks, %0d urgent bits seen, at most %0d words held", mask_checks, mask_bits_seen,
             most_held);
    if (mask_bits_seen == 0) error("urgent never set");
    check_empty();
    finish_case("random");

    $display("case window: the oldest reads stay running, then finish one at a time");
    apply_reset();
    for (int n = 0; n < URGENT_READS + 3; n++) slow[n] = 1;
    fork
      dispatch_reads(40, 4, 0);
      begin
        repeat (6000) @(posedge clk);
        $display("  %0d urgent contexts with %0d oldest reads running", $countones(urgent), URGENT_READS + 3);
        if ($countones(urgent) != URGENT_READS) error("urgent does not mark exactly the window");
        for (int n = 0; n < URGENT_READS + 3; n++) begin
          slow.delete(n);
          repeat (2000) @(posedge clk);
          if (records_left < n + 1) error($sformatf("record of read %0d not sent", n));
        end
      end
    join
    wait_drained(100000);
    check_empty();
    finish_case("window");

    $display("case head_slow: the head is held while 600 later reads finish");
    apply_reset();
    slow[0] = 1;
    fork
      dispatch_reads(600, 4, 0);
      begin
        repeat (40000) @(posedge clk);
        if (words_seen != 0) error("records sent before the head finished");
        if (urgent[reads[0].engine][reads[0].context_id] !== 1'b1) error("the head is not urgent");
        check_held_exact();
        slow.delete(0);
      end
    join
    wait_drained(200000);
    check_empty();
    finish_case("head_slow");

    $display("case ram_full: long match lists fill the reorder RAM behind a slow head");
    apply_reset();
    slow[0] = 1;
    most_held = 0;
    fork
      dispatch_reads(300, 256, 0);
      begin
        repeat (60000) @(posedge clk);
        if (words_seen != 0) error("records sent before the head finished");
        check_held_exact();
        if (int'(held_words) <= REORDER_WORDS - 256) error("the reorder RAM never filled");
        slow.delete(0);
      end
    join
    wait_drained(400000);
    $display("  at most %0d words held", most_held);
    check_empty();
    finish_case("ram_full");

    $display("case back_pressure: the link takes a record word one cycle in ten");
    apply_reset();
    ready_percent = 10;
    dispatch_reads(400, 8, 2);
    wait_drained(400000);
    ready_percent = 80;
    check_empty();
    finish_case("back_pressure");

    $display("case reset: reset with reads in every state");
    apply_reset();
    slow[3] = 1;
    dispatch_reads(200, 10, 0);
    repeat (500) @(posedge clk);
    expected.delete();
    apply_reset();
    repeat (2) @(posedge clk);
    if (urgent != '0 || held_words != 0) error("urgent or held_words not clear after reset");
    dispatch_reads(300, 10, 2);
    wait_drained(100000);
    check_empty();
    finish_case("reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "urgent testbench failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "urgent testbench timed out");
  end

endmodule
