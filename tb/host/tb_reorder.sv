// Reorder and packing testbench

module tb_reorder;
  import smem_pkg::*;

  `include "tb_cases.svh"
  `include "tb_reorder_dut.svh"

  // ----------------------------------------------------------- reads

  typedef struct {
    int     length;
    bit     fail;
    match_t list [$];
  } read_t;

  read_t reads [$];
  int    next_read = 0;
  int    match_count = -1;

  function automatic read_t make_read(input int count_max, input int fail_percent);
    read_t read;
    int    count;
    read.length = $urandom_range(1, 256);
    read.fail   = $urandom_range(99) < fail_percent;
    count       = read.fail ? 0 : match_count >= 0 ? match_count : $urandom_range(count_max);
    for (int m = 0; m < count; m++) begin
      match_t item;
      item.k     = POS_W'($urandom);
      item.l     = POS_W'($urandom);
      item.s     = POS_W'($urandom);
      item.start = LENGTH_W'($urandom_range(255));
      item.stop  = LENGTH_W'($urandom_range(1, 256));
      read.list.push_back(item);
    end
    return read;
  endfunction

  function automatic void expect_record(input int number, input read_t read);
    expected.push_back(32'(number));
    expected.push_back({6'd0, read.fail, 9'(read.length), 7'd0, 9'(read.list.size())});
    foreach (read.list[m]) expect_match(read.list[m]);
  endfunction

  // ------------------------------------------------- behavioural engines

  typedef enum {FREE, RUNNING, DONE, STREAMING, UNLOADED} context_state_t;

  context_state_t state      [ENGINES][CONTEXTS];
  int             finish_at  [ENGINES][CONTEXTS];
  int             held_read  [ENGINES][CONTEXTS];
  int             sent_count [ENGINES][CONTEXTS];
  int             done_queue [ENGINES][$];
  int             now = 0;
  int             match_percent = 70;
  int             slow_read = -1;
  int             delay_min = 2;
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
          if (state[e][c] == RUNNING && now >= finish_at[e][c] && held_read[e][c] != slow_read) begin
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
          released++;
        end
      end
    end
  end

  // ------------------------------------------------------- priority window

  // A context is urgent while it holds one of the URGENT_READS oldest reads
  // without a record. The output may trail the bench by a few cycles, so a
  // difference is an error only when it lasts longer than URGENT_LAG.
  localparam int URGENT_LAG = 8;

  int urgent_wrong [ENGINES][CONTEXTS];
  int urgent_cycles = 0;
  int urgent_lag_most = 0;
  int held_most = 0;
  int held_expected = 0;

  always @(negedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < CONTEXTS; c++) urgent_wrong[e][c] = 0;
      held_expected = 0;
    end else begin
      if (urgent != '0) urgent_cycles++;
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          bit want;
          want = state[e][c] != FREE && held_read[e][c] >= int'(dut.head_number) - int'(dut.sending)
                 && held_read[e][c] < int'(dut.head_number) - int'(dut.sending) + URGENT_READS;
          if (want == urgent[e][c]) urgent_wrong[e][c] = 0;
          else urgent_wrong[e][c]++;
          if (urgent_wrong[e][c] > urgent_lag_most) urgent_lag_most = urgent_wrong[e][c];
          if (urgent_wrong[e][c] == URGENT_LAG + 1)
            error($sformatf("urgent of engine %0d context %0d is %0d for %0d cycles (read %0d, head %0d)",
                            e, c, urgent[e][c], URGENT_LAG + 1, held_read[e][c], dut.head_number));
        end
      end

      // held_words trails the reorder RAM pointers by one cycle
      if (int'(held_words) != held_expected)
        error($sformatf("held_words is %0d, expected %0d", held_words, held_expected));
      held_expected = smem_pkg::REORDER_WORDS - int'(dut.ring_free);
      if (int'(held_words) > held_most) held_most = int'(held_words);
    end
  end

  // ------------------------------------------------------------ dispatch

  int    dispatch_limit = 1 << 30;
  int    dispatch_percent = 60;

  task automatic dispatch_reads(input int total, input int count_max, input int fail_percent);
    int last;
    last = next_read + total;
    while (next_read < last) begin
      int e, c;
      @(negedge clk);
      table_valid = 1'b0;
      if ($urandom_range(99) >= dispatch_percent || !table_ready || next_read >= dispatch_limit) continue;
      e = $urandom_range(ENGINES - 1);
      c = $urandom_range(CONTEXTS - 1);
      if (state[e][c] != FREE) continue;

      reads.push_back(make_read(count_max, fail_percent));
      expect_record(next_read, reads[next_read]);
      state[e][c]     = RUNNING;
      held_read[e][c] = next_read;
      finish_at[e][c] = now + $urandom_range(delay_min, delay_max);
      offer_read(next_read, e, c, reads[next_read].length);
      @(posedge clk);
      #1 table_valid = 1'b0;
      next_read++;
    end
    @(negedge clk);
    table_valid = 1'b0;
  endtask

  task automatic wait_drained(input int cycles_max);
    for (int cycles = 0; (expected.size() != 0 || pending) && cycles < cycles_max; cycles++) @(posedge clk);
    if (expected.size() != 0) error($sformatf("%0d record words never arrived", expected.size()));
    if (pending) error("pending still set after the last record");
  endtask

  task automatic apply_reset();
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    reads.delete();
    expected.delete();
    next_read = 0;
    words_seen = 0;
    slow_read = -1;
    for (int e = 0; e < ENGINES; e++) begin
      done_queue[e].delete();
      for (int c = 0; c < CONTEXTS; c++) state[e][c] = FREE;
    end
    streaming = '0;
    #1 reset_n = 1'b1;
  endtask

  int free_low;

  initial begin
    apply_reset();

    $display("case random: 3000 reads completing out of order, 0 to 6 matches");
    dispatch_reads(3000, 6, 3);
    wait_drained(100000);
    $display("  %0d record words, urgent contexts in %0d cycles", words_seen, urgent_cycles);
    if (urgent_cycles == 0) error("no context was ever urgent");
    finish_case("random");

    $display("case head_slow: the head is held while 600 later reads finish");
    apply_reset();
    slow_read = 0;
    released = 0;
    fork
      dispatch_reads(600, 4, 0);
      begin
        repeat (40000) @(posedge clk);
        if (words_seen != 0) error("records sent before the head finished");
        $display("  %0d contexts released behind the head, %0d words in the reorder RAM",
                 released, smem_pkg::REORDER_WORDS - dut.ring_free);
        if (released < 100) error("few contexts were freed behind the slow head");
        slow_read = -1;
      end
    join
    wait_drained(200000);
    finish_case("head_slow");

    $display("case ram_full: long match lists fill the reorder RAM behind a slow head");
    apply_reset();
    slow_read = 0;
    released = 0;
    fork
      dispatch_reads(300, 256, 0);
      begin
        free_low = smem_pkg::REORDER_WORDS;
        held_most = 0;
        for (int i = 0; i < 60000; i++) begin
          @(posedge clk);
          if (int'(dut.ring_free) < free_low) free_low = int'(dut.ring_free);
        end
        $display("  lowest free space %0d words, %0d contexts released, held_words at most %0d",
                 free_low, released, held_most);
        if (held_most != smem_pkg::REORDER_WORDS - free_low) error("held_words missed the high-water mark");
        if (free_low > 255) error("the reorder RAM never filled");
        if (words_seen != 0) error("records sent before the head finished");
        slow_read = -1;
      end
    join
    wait_drained(400000);
    finish_case("ram_full");

    // Reads dispatched one after another with one search time finish in read-number order
    $display("case in_order_held: 100 reads of 8 matches finish in order behind a record the link does not take");
    apply_reset();
    ready_percent = 0;
    released = 0;
    match_count = 8;
    delay_min = 300;
    delay_max = 300;
    fork
      dispatch_reads(100, 8, 0);
      begin
        repeat (20000) @(posedge clk);
        $display("  %0d of 100 reads dispatched, %0d contexts released, %0d words in the reorder RAM",
                 next_read, released, held_words);
        if (next_read != 100) error($sformatf("only %0d of 100 reads found a context", next_read));
        if (released < 99) error($sformatf("%0d contexts released behind the head, not 99", released));
        if (held_words < 16'(99 * 8))
          error($sformatf("%0d match words in the reorder RAM, not the 792 of reads 1 to 99", held_words));
        ready_percent = 80;
      end
    join
    wait_drained(100000);
    match_count = -1;
    delay_min = 2;
    delay_max = 400;
    finish_case("in_order_held");

    $display("case empty_records: reads with no match and failed reads");
    apply_reset();
    dispatch_reads(800, 0, 20);
    wait_drained(100000);
    finish_case("empty_records");

    $display("case back_pressure: the link takes a record word one cycle in ten");
    apply_reset();
    ready_percent = 10;
    dispatch_reads(400, 8, 2);
    wait_drained(400000);
    ready_percent = 80;
    finish_case("back_pressure");

    $display("case reset: reset with reads in every state, numbering restarts");
    apply_reset();
    slow_read = 3;
    dispatch_reads(200, 10, 0);
    repeat (500) @(posedge clk);
    expected.delete();
    apply_reset();
    repeat (2) @(posedge clk);
    if (pending || record_valid) error("reorder not empty after reset");
    dispatch_reads(300, 10, 2);
    wait_drained(100000);
    finish_case("reset");

    $display("urgent trailed the bench by at most %0d cycles with URGENT_READS %0d", urgent_lag_most, URGENT_READS);
    finish_bench("reorder");
  end

  initial #100ms time_out("reorder");

endmodule
