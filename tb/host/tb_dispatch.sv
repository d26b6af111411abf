// Dispatcher testbench

module tb_dispatch;
  import smem_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = !clk;

  // Read queue
  logic        write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic        write_commit = 1'b0;
  logic [10:0] free;
  logic        queue_valid, queue_ready, queue_kind, queue_empty;
  logic [31:0] queue_data;

  smem_read_queue u_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_kind  (1'b0),
    .write_commit(write_commit),
    .write_abort (1'b0),
    .free        (free),
    .read_valid  (queue_valid),
    .read_ready  (queue_ready),
    .read_data   (queue_data),
    .read_kind   (queue_kind),
    .empty       (queue_empty)
  );

  // Dispatcher
  logic [ENGINES-1:0]   load_valid, start_valid;
  logic [CONTEXT_W-1:0] load_context, start_context;
  logic [4:0]           load_word;
  logic [31:0]          load_bases;
  logic [LENGTH_W-1:0]  start_length;
  logic [ENGINES-1:0]   release_valid = '0;
  logic [CONTEXT_W-1:0] release_context = '0;
  logic                 table_valid, table_ready;
  logic [31:0]          table_number;
  logic [ENGINE_W-1:0]  table_engine;
  logic [CONTEXT_W-1:0] table_context;
  logic [LENGTH_W-1:0]  table_length;
  logic                 busy;
  logic [5:0]           free_contexts;

  smem_dispatch dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .queue_valid    (queue_valid && !queue_kind),
    .queue_ready    (queue_ready),
    .queue_data     (queue_data),
    .load_valid     (load_valid),
    .load_context   (load_context),
    .load_word      (load_word),
    .load_bases     (load_bases),
    .start_valid    (start_valid),
    .start_context  (start_context),
    .start_length   (start_length),
    .release_valid  (release_valid),
    .release_context(release_context),
    .table_valid    (table_valid),
    .table_ready    (table_ready),
    .table_number   (table_number),
    .table_engine   (table_engine),
    .table_context  (table_context),
    .table_length   (table_length),
    .busy           (busy),
    .free_contexts  (free_contexts)
  );

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic error(input string message);
    if (errors < 10) $display("  error at %0t: %s", $time, message);
    errors++;
  endtask

  // Reads sent, in order, as their words
  typedef logic [31:0] words_t [$];

  words_t sent [$];
  int     next_number = 0;
  int     started = 0;
  int     table_limit = 1024;
  int     outstanding = 0;
  int     release_percent = 20;

  // The testbench keeps its own view of the contexts
  logic [ENGINES-1:0][CONTEXTS-1:0] occupied = '0;
  logic [31:0]   context_bases [ENGINES][CONTEXTS][32];
  logic [31:0]   loaded_words  [ENGINES][CONTEXTS];
  int            model_engine = 0;
  int            expect_engine = -1;
  int            expect_context = -1;
  int            engine_starts [ENGINES];
  logic [ENGINES-1:0][CONTEXTS-1:0] running = '0;

  assign table_ready = outstanding < table_limit;

  function automatic int pick_engine();
    for (int i = 0; i < ENGINES; i++) begin
      int e;
      e = (model_engine + i) % ENGINES;
      if (occupied[e] != '1) return e;
    end
    return -1;
  endfunction

  function automatic int pick_context(input int e);
    for (int c = 0; c < CONTEXTS; c++) if (!occupied[e][c]) return c;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (reset_n) begin
      // the length word: predict the context
      if (queue_valid && queue_ready && !busy) begin
        expect_engine  = pick_engine();
        expect_context = expect_engine < 0 ? -1 : pick_context(expect_engine);
        if (expect_engine < 0) error("length word taken with every context occupied");
        else begin
          model_engine = (expect_engine + 1) % ENGINES;
          occupied[expect_engine][expect_context] = 1'b1;
          loaded_words[expect_engine][expect_context] = 0;
        end
        if (outstanding >= table_limit) error("length word taken with the table full");
      end

      // base words
      if ($countones(load_valid) > 1) error("load to more than one engine");
      for (int e = 0; e < ENGINES; e++) begin
        if (load_valid[e]) begin
          if (e != expect_engine || int'(load_context) != expect_context)
            error($sformatf("load to %0d.%0d, expected %0d.%0d", e, load_context,
                            expect_engine, expect_context));
          else begin
            if (int'(load_word) != loaded_words[e][load_context])
              error($sformatf("load word %0d out of order", load_word));
            context_bases[e][load_context][load_word] = load_bases;
            loaded_words[e][load_context]++;
          end
        end
      end

      // start: compare with the read sent
      if ($countones(start_valid) > 1) error("start on more than one engine");
      if ((start_valid != '0) != table_valid) error("start and table entry apart");
      if (table_valid) begin
        words_t read;
        int     length;
        if (sent.size() == 0) begin
          error("start with no read sent");
        end else begin
          read   = sent.pop_front();
          length = int'(read[0][8:0]);
          if (int'(table_number) != next_number)
            error($sformatf("read number %0d, expected %0d", table_number, next_number));
          if (!start_valid[table_engine] || start_context != table_context)
            error("table entry names another context than the start");
          if (int'(table_engine) != expect_engine || int'(table_context) != expect_context)
            error($sformatf("read %0d placed in %0d.%0d, expected %0d.%0d", table_number,
                            table_engine, table_context, expect_engine, expect_context));
          if (int'(start_length) != length || int'(table_length) != length)
            error($sformatf("read %0d length %0d, expected %0d", table_number, start_length, length));
          if (loaded_words[table_engine][table_context] != (length + 7) / 8)
            error($sformatf("read %0d loaded %0d words, expected %0d", table_number,
                            loaded_words[table_engine][table_context], (length + 7) / 8));
          for (int w = 1; w < read.size(); w++)
            if (context_bases[table_engine][table_context][w-1] !== read[w])
              error($sformatf("read %0d word %0d differs", table_number, w));
          engine_starts[table_engine]++;
          next_number++;
          started++;
          outstanding++;
        end
      end

      // release started contexts at random, as the reorder unit would
      for (int e = 0; e < ENGINES; e++) begin
        if (release_valid[e]) begin
          occupied[e][release_context] = 1'b0;
          outstanding--;
        end
      end
      release_valid <= '0;
      begin
        int e, c;
        e = $urandom_range(ENGINES - 1);
        c = $urandom_range(CONTEXTS - 1);
        if (running[e][c] && $urandom_range(99) < release_percent) begin
          running[e][c] = 1'b0;
          release_valid[e] <= 1'b1;
          release_context  <= CONTEXT_W'(c);
        end
      end
      if (table_valid) running[table_engine][table_context] = 1'b1;
    end
  end

  // Build one read and send it in its own frame
  function automatic words_t make_read(input int length);
    words_t read;
    read.push_back(32'(length) | ($urandom_range(3) == 0 ? $urandom & 32'hfffffe00 : 32'h0));
    for (int w = 0; w < (length + 7) / 8; w++) read.push_back($urandom);
    return read;
  endfunction

  task automatic send_batch(input int reads, input int length_max);
    words_t batch;
    for (int r = 0; r < reads; r++) begin
      words_t read;
      int length;
      length = $urandom_range(9) == 0 ? 0 : $urandom_range(length_max);
      read = make_read(length);
      sent.push_back(read);
      foreach (read[i]) batch.push_back(read[i]);
    end
    while (int'(free) < batch.size()) @(posedge clk);
    foreach (batch[i]) begin
      @(negedge clk);
      write_valid  = 1'b1;
      write_data   = batch[i];
      write_commit = i == batch.size() - 1;
    end
    @(negedge clk);
    write_valid  = 1'b0;
    write_commit = 1'b0;
  endtask

  task automatic wait_started(input int total);
    int cycles = 0;
    while (started < total && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (started < total) error($sformatf("only %0d of %0d reads started", started, total));
  endtask

  task automatic apply_reset();
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    sent.delete();
    occupied     = '0;
    running      = '0;
    model_engine = 0;
    next_number  = 0;
    started      = 0;
    outstanding  = 0;
    foreach (engine_starts[e]) engine_starts[e] = 0;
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
    apply_reset();

    $display("case numbering: 600 reads in batches, lengths 0 to 256");
    for (int b = 0; b < 60; b++) send_batch(10, 256);
    wait_started(600);
    $display("  %0d reads started, per engine %0d %0d %0d %0d", started,
             engine_starts[0], engine_starts[1], engine_starts[2], engine_starts[3]);
    finish_case("numbering");

    $display("case round_robin: short reads, contexts kept busy");
    apply_reset();
    release_percent = 10;
    for (int b = 0; b < 40; b++) send_batch(12, 24);
    wait_started(480);
    release_percent = 20;
    $display("  per engine %0d %0d %0d %0d", engine_starts[0], engine_starts[1],
             engine_starts[2], engine_starts[3]);
    finish_case("round_robin");

    $display("case table_full: the dispatch table limits the reads in flight");
    apply_reset();
    table_limit = 5;
    for (int b = 0; b < 10; b++) send_batch(10, 64);
    wait_started(100);
    table_limit = 1024;
    finish_case("table_full");

    $display("case free_contexts: count of free contexts");
    repeat (300) @(posedge clk);
    begin
      int free_model;
      free_model = ENGINES * CONTEXTS - $countones(occupied);
      if (int'(free_contexts) != free_model)
        error($sformatf("free contexts %0d, expected %0d", free_contexts, free_model));
    end
    finish_case("free_contexts");

    $display("case reset: reset during a read, numbering restarts at 0");
    release_percent = 0;
    send_batch(30, 256);
    repeat (200) @(posedge clk);
    apply_reset();
    release_percent = 20;
    send_batch(20, 100);
    wait_started(20);
    finish_case("reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dispatch testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "dispatch testbench timed out");
  end

endmodule
