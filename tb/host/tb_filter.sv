// Result filter testbench

module tb_filter;
  import smem_pkg::*;

  `include "tb_cases.svh"
  `include "tb_reorder_dut.svh"

  // start with the engine side idle
  initial begin
    {done_valid, done_context, done_count, done_fail} = '0;
    {unload_ready, match_valid, match, match_last} = '0;
  end

  // ------------------------------------------------------------- filter

  typedef struct packed {
    logic [8:0]  min_length;
    logic [25:0] cap;
  } pair_t;

  function automatic bit keeps(input pair_t pair, input match_t item);
    return int'(item.stop) - int'(item.start) >= int'(pair.min_length) && (pair.cap == '0 || item.s <= pair.cap);
  endfunction

  // A match is 1 to 256 bases long and its s fits 26 bits, so a minimum of
  // 1 and a cap of all ones drop nothing either
  function automatic bit keeps_every(input pair_t pair);
    return pair.min_length <= 9'd1 && (pair.cap == '0 || pair.cap == '1);
  endfunction

  function automatic string pair_name(input pair_t pair);
    return $sformatf("(%0d, %0d)", pair.min_length, pair.cap);
  endfunction

  // ----------------------------------------------------------- reads

  typedef struct {
    int     length;
    bit     fail;
    match_t list [$];
    pair_t  pair;
    int     kept;
    int     unloads;
    bit     released;
  } read_t;

  read_t reads [$];

  int filtered_headers = 0;
  int case_first = 0;

  // Lengths and occurrence counts gather around the pair's limits
  function automatic read_t make_read(input int count_max, input int fail_percent, input pair_t pair);
    read_t read;
    int    count;
    read.length   = $urandom_range(1, 256);
    read.fail     = $urandom_range(99) < fail_percent;
    read.pair     = pair;
    read.kept     = 0;
    read.unloads  = 0;
    read.released = 1'b0;
    count         = read.fail ? 0 : $urandom_range(count_max);
    for (int m = 0; m < count; m++) begin
      match_t item;
      int     span;
      if (pair.min_length != '0 && $urandom_range(1)) span = int'(pair.min_length) - 2 + $urandom_range(3);
      else                                              span = $urandom_range(1, 256);
      if (span < 1) span = 1;
      if (span > 256) span = 256;
      item.start = LENGTH_W'($urandom_range(256 - span));
      item.stop  = item.start + LENGTH_W'(span);
      item.k     = POS_W'($urandom);
      item.l     = POS_W'($urandom);
      if (pair.cap != '0 && $urandom_range(1)) item.s = pair.cap - 1'b1 + POS_W'($urandom_range(2));
      else if ($urandom_range(1))              item.s = POS_W'($urandom_range(2000));
      else                                     item.s = POS_W'($urandom);
      read.list.push_back(item);
      if (keeps(pair, item)) read.kept++;
    end
    return read;
  endfunction

  function automatic void expect_record(input int number, input read_t read);
    bit filtered;
    filtered = !read.fail && read.kept < read.list.size();
    if (filtered) filtered_headers++;
    expected.push_back(32'(number));
    expected.push_back({5'd0, filtered, read.fail, 9'(read.length), 7'd0, 9'(read.kept)});
    foreach (read.list[m]) if (keeps(read.pair, read.list[m])) expect_match(read.list[m]);
  endfunction

  // ------------------------------------------------- behavioural engines

  // An engine keeps a finished read's list until the context is released.
  // Every unload walks the list again from its top and sends each match,
  // the last one marked.
  typedef enum {FREE, RUNNING, DONE, STREAMING} context_state_t;

  context_state_t state     [ENGINES][CONTEXTS];
  bit             reported  [ENGINES][CONTEXTS];
  int             finish_at [ENGINES][CONTEXTS];
  int             held_read [ENGINES][CONTEXTS];
  int             done_queue [ENGINES][$];
  bit             streaming      [ENGINES];
  int             stream_context [ENGINES];
  int             stream_next    [ENGINES];
  int             stream_wait    [ENGINES];
  bit             offer          [ENGINES];
  int             now = 0;
  int             match_percent = 70;
  int             slow_read = -1;
  int             delay_max = 400;

  // Unload and release tallies. A read that keeps a match under a pair
  // that drops some is unloaded once when it is copied to the reorder RAM
  // and twice when it is sent from its context.
  int unloads_total = 0;
  int one_pass = 0;
  int two_pass = 0;
  int released = 0;
  int unloaded_kept = 0;
  int released_kept = 0;

  // Handshakes taken at the last rising edge
  logic                 live = 1'b0;
  logic [ENGINES-1:0]   done_took, unload_took, match_took, match_held, release_took;
  logic [CONTEXT_W-1:0] unload_took_context, release_took_context;

  always @(posedge clk) begin
    live                 <= reset_n;
    done_took            <= done_valid & done_ready;
    unload_took          <= unload_valid & unload_ready;
    unload_took_context  <= unload_context;
    match_took           <= match_valid & match_ready;
    match_held           <= match_valid & ~match_ready;
    release_took         <= release_valid;
    release_took_context <= release_context;
  end

  function automatic void drive_engines();
    for (int e = 0; e < ENGINES; e++) begin
      int r;
      done_valid[e]   = done_queue[e].size() != 0;
      done_context[e] = '0;
      done_count[e]   = '0;
      done_fail[e]    = 1'b0;
      if (done_valid[e]) begin
        r               = held_read[e][done_queue[e][0]];
        done_context[e] = CONTEXT_W'(done_queue[e][0]);
        done_count[e]   = LENGTH_W'(reads[r].list.size());
        done_fail[e]    = reads[r].fail;
      end
      unload_ready[e] = reset_n && !streaming[e];
      match_valid[e]  = reset_n && streaming[e] && stream_wait[e] == 0 && offer[e];
      match[e]        = '0;
      match_last[e]   = 1'b0;
      if (streaming[e]) begin
        r             = held_read[e][stream_context[e]];
        match[e]      = reads[r].list[stream_next[e]];
        match_last[e] = stream_next[e] == reads[r].list.size() - 1;
      end
    end
  endfunction

  // A context is unloaded or released only once its read is done and reported
  function automatic bit context_done(input int e, input int c, input string action);
    if (state[e][c] == DONE && reported[e][c]) return 1'b1;
    error($sformatf("%s of engine %0d context %0d in state %s", action, e, c, state[e][c].name()));
    return 1'b0;
  endfunction

  function automatic void take_unload(input int e, input int c);
    int r;
    r = held_read[e][c];
    if (!context_done(e, c, "unload")) return;
    unloads_total++;
    reads[r].unloads++;
    if (reads[r].unloads == 1) unloaded_kept += reads[r].kept;
    if (reads[r].unloads > (keeps_every(reads[r].pair) ? 1 : 2))
      error($sformatf("read %0d unloaded %0d times under %s", r, reads[r].unloads, pair_name(reads[r].pair)));
    if (reads[r].list.size() == 0) begin
      error($sformatf("unload of read %0d, which has no match", r));
      return;
    end
    state[e][c]       = STREAMING;
    streaming[e]      = 1'b1;
    stream_context[e] = c;
    stream_next[e]    = 0;
    stream_wait[e]    = $urandom_range(reads[r].length / 2);
  endfunction

  function automatic void take_release(input int e, input int c);
    int r;
    r = held_read[e][c];
    if (!context_done(e, c, "release")) return;
    if (reads[r].released) error($sformatf("read %0d released twice", r));
    reads[r].released = 1'b1;
    released++;
    released_kept += reads[r].kept;

    // count the passes over the list
    if (reads[r].list.size() == 0) begin
      if (reads[r].unloads != 0) error($sformatf("read %0d without a match unloaded %0d times", r, reads[r].unloads));
    end else if (keeps_every(reads[r].pair)) begin
      if (reads[r].unloads != 1)
        error($sformatf("read %0d unloaded %0d times under %s, which keeps every match", r, reads[r].unloads,
                        pair_name(reads[r].pair)));
    end else if (reads[r].unloads == 1 && reads[r].kept != 0) begin
      one_pass++;
    end else if (reads[r].unloads == 2 && reads[r].kept != 0) begin
      two_pass++;
    end else if (reads[r].unloads == 0) begin
      error($sformatf("read %0d released with %0d matches never unloaded", r, reads[r].list.size()));
    end

    state[e][c]    = FREE;
    reported[e][c] = 1'b0;
  endfunction

  // ------------------------------------------------------------ dispatch

  // Reads accepted but not yet dispatched stand for the read queue
  int queued = 0;
  int next_dispatch = 0;
  int dispatch_percent = 60;
  bit dispatch_hold = 1'b0;

  function automatic void dispatch();
    int e, c;
    table_valid = 1'b0;
    if (queued > 0 && !dispatch_hold && table_ready && $urandom_range(99) < dispatch_percent) begin
      e = $urandom_range(ENGINES - 1);
      c = $urandom_range(CONTEXTS - 1);
      if (state[e][c] == FREE) begin
        state[e][c]     = RUNNING;
        reported[e][c]  = 1'b0;
        held_read[e][c] = next_dispatch;
        finish_at[e][c] = now + $urandom_range(2, delay_max);
        offer_read(next_dispatch, e, c, reads[next_dispatch].length);
        next_dispatch++;
        queued--;
      end
    end
    reads_drained = queued == 0 && !table_valid;
  endfunction

  // ------------------------------------------------------- filter pairs

  // The bench's own pairs: the latest register values, the pair in force
  // and the pending one
  localparam int TRANSFER_LIMIT = 8;

  pair_t latest = '0;
  pair_t in_force = '0;
  pair_t pending_pair = '0;
  bit    pair_pending = 1'b0;
  bit    drain_done = 1'b0;
  int    drain_cycles = 0;
  int    drain_most = 0;
  int    transfers = 0;
  int    writes = 0;
  int    output_errors = 0;

  // The pending pair may come into force only after a cycle in which the
  // read queue was drained and the reorder held no read and no record word
  function automatic void check_filter();
    if (filter_min_length !== latest.min_length || filter_cap !== latest.cap) begin
      if (output_errors < 3)
        error($sformatf("filter outputs (%0d, %0d), latest values %s", filter_min_length, filter_cap,
                        pair_name(latest)));
      output_errors++;
    end
    if (pair_pending) begin
      if (filter_pending !== 1'b1) begin
        if (!drain_done)
          error($sformatf("pair %s in force while reads were queued or in the reorder (queue %0d, %0d words owed)",
                          pair_name(pending_pair), queued, expected.size()));
        in_force     = pending_pair;
        pair_pending = 1'b0;
        transfers++;
        if (drain_cycles > drain_most) drain_most = drain_cycles;
        drain_cycles = 0;
      end else if (drain_done) begin
        drain_cycles++;
        if (drain_cycles == TRANSFER_LIMIT + 1)
          error($sformatf("pair %s still pending %0d cycles after the drain", pair_name(pending_pair),
                          TRANSFER_LIMIT + 1));
      end else begin
        drain_cycles = 0;
      end
    end else if (filter_pending !== 1'b0) begin
      if (output_errors < 3) error("filter_pending set with no pair written");
      output_errors++;
    end
    drain_done = reads_drained && !pending && expected.size() == 0;
  endfunction

  // Only kept matches take reorder RAM words, so the words held never pass
  // the kept matches of every read unloaded since reset
  int held_most = 0;

  function automatic void check_held();
    if (int'(held_words) > unloaded_kept && output_errors < 3) begin
      error($sformatf("held_words %0d, more than the %0d kept matches of the reads unloaded", held_words,
                      unloaded_kept));
      output_errors++;
    end
    if (int'(held_words) > held_most) held_most = int'(held_words);
  endfunction

  // ------------------------------------------------------- bench cycle

  always @(negedge clk) begin
    now++;
    if (reset_n && live) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (done_took[e]) reported[e][done_queue[e].pop_front()] = 1'b1;

        if (match_took[e]) begin
          stream_next[e]++;
          if (stream_next[e] == reads[held_read[e][stream_context[e]]].list.size()) begin
            streaming[e]                = 1'b0;
            state[e][stream_context[e]] = DONE;
          end
        end

        if (unload_took[e]) take_unload(e, int'(unload_took_context));
        if (release_took[e]) take_release(e, int'(release_took_context));

        // finish reads
        for (int c = 0; c < CONTEXTS; c++) begin
          if (state[e][c] == RUNNING && now >= finish_at[e][c] && held_read[e][c] != slow_read) begin
            state[e][c] = DONE;
            done_queue[e].push_back(c);
          end
        end

        // offer the next match, holding one not taken
        if (stream_wait[e] > 0) stream_wait[e]--;
        offer[e] = match_held[e] || $urandom_range(99) < match_percent;
      end
      dispatch();
      check_filter();
      check_held();
    end else begin
      table_valid = 1'b0;
    end
    drive_engines();
  end

  // ------------------------------------------------------------ tasks

  task automatic write_filter(input bit select, input logic [25:0] data);
    @(negedge clk);
    filter_write  = 1'b1;
    filter_select = select;
    filter_data   = data;
    @(posedge clk);
    #1;
    filter_write  = 1'b0;
    filter_select = 1'($urandom);
    filter_data   = 26'($urandom);
    if (select) latest.cap = data;
    else        latest.min_length = data[8:0];
    pending_pair = latest;
    pair_pending = 1'b1;
    writes++;
  endtask

  task automatic wait_in_force(input int cycles_max);
    for (int cycles = 0; pair_pending && cycles < cycles_max; cycles++) @(posedge clk);
    if (pair_pending) error($sformatf("pair %s never came into force", pair_name(pending_pair)));
  endtask

  // Accept reads as the link would, never under a pending pair
  task automatic accept_reads(input int total, input int count_max, input int fail_percent);
    wait_in_force(400000);
    for (int i = 0; i < total; i++) begin
      reads.push_back(make_read(count_max, fail_percent, in_force));
      expect_record(reads.size() - 1, reads[reads.size() - 1]);
    end
    queued += total;
  endtask

  function automatic bit draining();
    return expected.size() != 0 || pending || queued != 0 || pair_pending;
  endfunction

  task automatic wait_drained(input int cycles_max);
    for (int cycles = 0; draining() && cycles < cycles_max; cycles++) @(posedge clk);
    if (queued != 0) error($sformatf("%0d reads never dispatched", queued));
    if (expected.size() != 0) error($sformatf("%0d record words never arrived", expected.size()));
    if (pending) error("pending still set after the last record");
    if (pair_pending) error($sformatf("pair %s still pending after the drain", pair_name(pending_pair)));
    repeat (4) @(posedge clk);
    foreach (reads[r])
      if (!reads[r].released) begin
        error($sformatf("read %0d never released", r));
        break;
      end
  endtask

  function automatic void clear_bench();
    table_valid   = 1'b0;
    reads_drained = 1'b1;
    reads.delete();
    expected.delete();
    queued        = 0;
    next_dispatch = 0;
    words_seen    = 0;
    slow_read     = -1;
    dispatch_hold = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      done_queue[e].delete();
      streaming[e]   = 1'b0;
      stream_wait[e] = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        state[e][c]    = FREE;
        reported[e][c] = 1'b0;
      end
    end
    latest        = '0;
    in_force      = '0;
    pair_pending  = 1'b0;
    drain_done    = 1'b0;
    drain_cycles  = 0;
    unloaded_kept = 0;
    released_kept = 0;
    output_errors = 0;
  endfunction

  task automatic apply_reset();
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    clear_bench();
    case_first = 0;
    #1 reset_n = 1'b1;
  endtask

  function automatic void clear_tallies();
    case_first = reads.size();
    {unloads_total, one_pass, two_pass, released, filtered_headers, held_most} = '0;
  endfunction

  // Print the case's tallies before its verdict
  task automatic report_case(input string name);
    $display("  %0d reads, %0d headers with bit 26, %0d unloads, %0d copied and %0d counted reads",
             reads.size() - case_first, filtered_headers, unloads_total, one_pass, two_pass);
    finish_case(name);
    clear_tallies();
  endtask

  // Hold one read in its engine for a while, so that later reads are copied
  task automatic hold_read(input int number, input int cycles);
    slow_read = number;
    fork
      begin
        repeat (cycles) @(posedge clk);
        slow_read = -1;
      end
    join_none
  endtask

  // Wait until every context but the slow head's is free
  task automatic wait_behind_head(input int cycles_max);
    int cycles = 0;
    int busy;
    do begin
      @(posedge clk);
      cycles++;
      busy = 0;
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < CONTEXTS; c++)
          if (state[e][c] != FREE && held_read[e][c] != slow_read) busy++;
    end while ((busy != 0 || queued != 0) && cycles < cycles_max);
    if (busy != 0 || queued != 0) error($sformatf("%0d contexts still busy behind the head", busy));
  endtask

  // Words of sent records are reclaimed a little after the records leave
  task automatic wait_held_empty();
    for (int cycles = 0; held_words != '0 && cycles < 10000; cycles++) @(posedge clk);
    if (held_words != '0) error($sformatf("held_words %0d after every record left", held_words));
    held_most = 0;
  endtask

  function automatic pair_t random_pair();
    pair_t pair;
    int    pick;
    pick = $urandom_range(5);
    if (pick == 0)      pair.min_length = '0;
    else if (pick == 1) pair.min_length = 9'($urandom_range(257, 511));
    else                pair.min_length = 9'($urandom_range(2, 120));
    pick = $urandom_range(3);
    if (pick == 0)      pair.cap = '0;
    else if (pick == 1) pair.cap = 26'($urandom);
    else                pair.cap = 26'($urandom_range(1, 1500));
    return pair;
  endfunction

  // ---------------------------------------------------------------- cases

  initial begin
    pair_t pair;
    int    match_total;

    apply_reset();

    $display("case reset_pair: after reset every match is kept and read once, on both paths");
    @(negedge clk);
    if (filter_pending !== 1'b0 || filter_min_length !== '0 || filter_cap !== '0)
      error("filter outputs not at their reset values");
    hold_read(200, 20000);
    accept_reads(800, 64, 3);
    wait_drained(400000);
    if (filtered_headers != 0) error("bit 26 expected in no header");
    report_case("reset_pair");

    $display("case min_length: minimum 40, head and copy paths");
    write_filter(1'b0, 26'd40);
    hold_read(reads.size() + 200, 20000);
    accept_reads(1500, 64, 2);
    wait_drained(800000);
    if (one_pass == 0 || two_pass == 0) error("the head path or the copy path was never taken");
    report_case("min_length");

    $display("case cap: cap 900 with minimum 40, then cap 900 alone");
    write_filter(1'b1, 26'd900);
    hold_read(reads.size() + 100, 60000);
    accept_reads(1400, 64, 2);
    write_filter(1'b0, 26'd0);
    accept_reads(700, 8, 2);
    wait_drained(800000);
    if (in_force != pair_t'{9'd0, 26'd900}) error($sformatf("pair in force %s", pair_name(in_force)));
    if (one_pass == 0 || two_pass == 0) error("the head path or the copy path was never taken");
    report_case("cap");

    $display("case keeps_every_length: a minimum of 1 drops nothing, so reads are read once");
    write_filter(1'b1, 26'd0);
    write_filter(1'b0, 26'd1);
    accept_reads(400, 8, 2);
    wait_drained(400000);
    if (filtered_headers != 0) error("bit 26 expected in no header");
    report_case("keeps_every_length");

    $display("case keeps_every_cap: a cap of all ones drops nothing, so reads are read once");
    write_filter(1'b0, 26'd0);
    write_filter(1'b1, 26'h3FF_FFFF);
    accept_reads(300, 8, 2);
    write_filter(1'b0, 26'd1);
    accept_reads(300, 8, 2);
    wait_drained(400000);
    if (filtered_headers != 0) error("bit 26 expected in no header");
    report_case("keeps_every_cap");

    $display("case none_kept: minimum 511 drops every match and takes no RAM word");
    wait_held_empty();
    write_filter(1'b1, 26'd0);
    write_filter(1'b0, 26'd511);
    slow_read = reads.size() + 3;
    fork
      accept_reads(400, 8, 5);
      begin
        repeat (20000) @(posedge clk);
        slow_read = -1;
      end
    join
    wait_drained(400000);
    $display("  held_words at most %0d", held_most);
    if (held_most != 0) error("reorder RAM words held for dropped matches");
    report_case("none_kept");

    $display("case line_failures: failed and empty reads under a filtering pair");
    write_filter(1'b0, 26'd30);
    write_filter(1'b1, 26'd500);
    accept_reads(600, 3, 30);
    wait_drained(400000);
    report_case("line_failures");

    $display("case masked: bits above 8 of the minimum are ignored");
    write_filter(1'b1, 26'd0);
    write_filter(1'b0, 26'h3FF_FE0C);
    @(negedge clk);
    if (filter_min_length !== 9'd12) error($sformatf("minimum reads back %0d, expected 12", filter_min_length));
    write_filter(1'b0, 26'h200);
    @(negedge clk);
    if (filter_min_length !== 9'd0) error($sformatf("minimum 512 reads back %0d, expected 0", filter_min_length));
    write_filter(1'b0, 26'h20C);
    accept_reads(500, 8, 2);
    wait_drained(400000);
    if (in_force.min_length != 9'd12) error($sformatf("pair in force %s", pair_name(in_force)));
    report_case("masked");

    $display("case copy_words: reads behind a slow head take RAM words for kept matches only");
    apply_reset();
    write_filter(1'b0, 26'd60);
    wait_in_force(1000);
    slow_read = 0;
    accept_reads(500, 6, 0);
    wait_behind_head(200000);
    repeat (50) @(posedge clk);
    match_total = 0;
    foreach (reads[r]) if (r != slow_read) match_total += reads[r].list.size();
    $display("  %0d reads copied, held_words %0d, kept matches %0d of %0d", released, held_words, released_kept,
             match_total);
    if (int'(held_words) != released_kept)
      error($sformatf("held_words %0d, expected the %0d kept matches of the copied reads", held_words, released_kept));
    if (words_seen != 0) error("records sent before the head finished");
    slow_read = -1;
    wait_drained(400000);
    wait_held_empty();
    report_case("copy_words");

    $display("case outstanding: a write waits for the reads in the reorder");
    apply_reset();
    slow_read = 0;
    accept_reads(300, 8, 2);
    while (queued != 0) @(posedge clk);
    write_filter(1'b0, 26'd50);
    repeat (3000) @(posedge clk);
    if (!filter_pending) error("pair in force while the head read is outstanding");
    slow_read = -1;
    accept_reads(300, 8, 2);
    if (in_force.min_length != 9'd50) error($sformatf("pair in force %s", pair_name(in_force)));
    wait_drained(400000);
    $display("  pair in force %0d cycles after the drain at most", drain_most);
    report_case("outstanding");

    $display("case queued: a write waits for the reads in the read queue");
    dispatch_hold = 1'b1;
    accept_reads(200, 8, 2);
    write_filter(1'b1, 26'd7);
    repeat (3000) @(posedge clk);
    if (!filter_pending) error("pair in force while reads wait in the read queue");
    dispatch_hold = 1'b0;
    accept_reads(300, 8, 2);
    wait_drained(400000);
    report_case("queued");

    $display("case second_write: a second write replaces the pending pair");
    slow_read = reads.size();
    accept_reads(200, 8, 2);
    while (queued != 0) @(posedge clk);
    write_filter(1'b0, 26'd20);
    write_filter(1'b1, 26'd100);
    @(negedge clk);
    if (filter_min_length !== 9'd20 || filter_cap !== 26'd100)
      error($sformatf("outputs (%0d, %0d) after two writes", filter_min_length, filter_cap));
    write_filter(1'b0, 26'd25);
    repeat (500) @(posedge clk);
    if (!filter_pending) error("pair in force while the head read is outstanding");
    slow_read = -1;
    accept_reads(400, 8, 2);
    if (in_force != pair_t'{9'd25, 26'd100}) error($sformatf("pair in force %s, expected (25, 100)", pair_name(in_force)));
    if (transfers == 0) error("no pair came into force");
    wait_drained(400000);
    report_case("second_write");

    $display("case reset: reset clears the pair in force and the pending pair");
    slow_read = reads.size();
    accept_reads(200, 8, 2);
    repeat (2000) @(posedge clk);
    write_filter(1'b1, 26'd333);
    repeat (100) @(posedge clk);
    if (!filter_pending) error("no pair pending before the reset");
    apply_reset();
    filtered_headers = 0;
    @(negedge clk);
    if (filter_pending !== 1'b0 || filter_min_length !== '0 || filter_cap !== '0)
      error("filter outputs not cleared by the reset");
    accept_reads(300, 8, 2);
    wait_drained(400000);
    if (filtered_headers != 0) error("bit 26 expected in no header after the reset");

    // write in the first cycle after a reset ends
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    clear_bench();
    case_first = 0;
    #1 reset_n = 1'b1;
    filter_write  = 1'b1;
    filter_select = 1'b0;
    filter_data   = 26'd45;
    @(posedge clk);
    #1 filter_write = 1'b0;
    latest.min_length = 9'd45;
    pending_pair      = latest;
    pair_pending      = 1'b1;
    accept_reads(400, 8, 2);
    if (in_force.min_length != 9'd45) error("write in the first cycle after reset not taken");
    wait_drained(400000);
    report_case("reset");

    $display("case random: batches under random pairs, writes in mid-batch, back-pressure");
    apply_reset();
    for (int round = 0; round < 10; round++) begin
      ready_percent = $urandom_range(1) ? 80 : $urandom_range(5, 60);
      accept_reads($urandom_range(50, 300), $urandom_range(12), $urandom_range(5));
      repeat ($urandom_range(4000)) @(posedge clk);
      for (int w = $urandom_range(3); w > 0; w--) begin
        pair = random_pair();
        if ($urandom_range(1)) write_filter(1'b0, $urandom_range(1) ? 26'(pair.min_length) : 26'($urandom));
        else                   write_filter(1'b1, pair.cap);
        repeat ($urandom_range(300)) @(posedge clk);
      end
    end
    wait_drained(800000);
    ready_percent = 80;
    $display("  %0d writes, %0d pairs in force, pair in force %0d cycles after the drain at most", writes,
             transfers, drain_most);
    report_case("random");

    finish_bench("filter");
  end

  initial #200ms time_out("filter");

endmodule
