// Read queue testbench

module tb_read_queue;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic        write_kind = 1'b0;
  logic        write_commit = 1'b0;
  logic        write_abort = 1'b0;
  logic [10:0] free;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [31:0] read_data;
  logic        read_kind;
  logic        empty;

  smem_read_queue dut (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // Words the queue must deliver, in order
  logic [32:0] committed [$];
  logic [32:0] tentative [$];
  int          ready_percent = 50;
  int          delivered = 0;

  task automatic error(input string message);
    if (errors < 10) $display("  error at %0t: %s", $time, message);
    errors++;
  endtask

  // Check every word read and the free count against the model
  always @(posedge clk) begin
    if (reset_n) begin
      if (int'(free) != 1024 - committed.size() + int'(read_valid))
        error($sformatf("free %0d with %0d committed words waiting", free, committed.size()));
      if (empty != (committed.size() == 0))
        error($sformatf("empty %0d with %0d committed words waiting", empty, committed.size()));
      if (read_valid && read_ready) begin
        if (committed.size() == 0) begin
          error($sformatf("word 0x%08x read with nothing committed", read_data));
        end else begin
          logic [32:0] expected;
          expected = committed.pop_front();
          if ({read_kind, read_data} !== expected)
            error($sformatf("read %0d:0x%08x, expected %0d:0x%08x", read_kind, read_data,
                            expected[32], expected[31:0]));
          delivered++;
        end
      end
    end
  end

  always @(posedge clk) read_ready <= $urandom_range(99) < ready_percent;

  // Send one frame, then commit or abort it. With late set, the commit
  // comes some cycles after the last word, as after a payload CRC.
  task automatic frame(input int words, input logic kind, input logic keep, input logic late);
    for (int i = 0; i < words; i++) begin
      @(negedge clk);
      write_valid = 1'b1;
      write_data  = $urandom;
      write_kind  = kind;
      tentative.push_back({kind, write_data});
      if (i == words - 1 && !late) begin
        write_commit = keep;
        write_abort  = !keep;
      end
      @(posedge clk);
      #1;
      write_valid  = 1'b0;
      write_commit = 1'b0;
      write_abort  = 1'b0;
      if (i == words - 1 && !late) settle(keep);
    end
    if (late || words == 0) begin
      repeat ($urandom_range(3)) @(negedge clk);
      @(negedge clk);
      write_commit = keep;
      write_abort  = !keep;
      @(posedge clk);
      #1;
      write_commit = 1'b0;
      write_abort  = 1'b0;
      settle(keep);
    end
  endtask

  task automatic settle(input logic keep);
    if (keep) while (tentative.size() != 0) committed.push_back(tentative.pop_front());
    else      tentative.delete();
  endtask

  task automatic drain();
    int wait_cycles = 0;
    while ((committed.size() != 0 || read_valid) && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (committed.size() != 0) error("queue did not drain");
  endtask

  task automatic apply_reset();
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    committed.delete();
    tentative.delete();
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

    $display("case commit_abort: 400 random frames, committed or aborted");
    for (int f = 0; f < 400; f++) begin
      int words;
      words = $urandom_range(1, 40);
      while (int'(free) < words) @(posedge clk);
      frame(words, 1'($urandom_range(1)), $urandom_range(99) < 70, 1'($urandom_range(1)));
    end
    drain();
    $display("  %0d words delivered", delivered);
    finish_case("commit_abort");

    $display("case fill: the whole queue in frames with the reader stopped");
    ready_percent = 0;
    repeat (4) @(posedge clk);
    frame(1000, 1'b0, 1'b1, 1'b1);
    frame(24, 1'b1, 1'b1, 1'b0);
    repeat (4) @(posedge clk);
    if (free > 11'd1) error($sformatf("free %0d after filling", free));
    frame(1, 1'b0, 1'b0, 1'b1);
    ready_percent = 100;
    drain();
    repeat (4) @(posedge clk);
    if (free != 11'd1024) error($sformatf("free %0d after draining", free));
    ready_percent = 50;
    finish_case("fill");

    $display("case abort_after_wrap: abort of a frame that wraps the pointers");
    for (int f = 0; f < 30; f++) begin
      frame(90, 1'b0, f % 3 != 1, 1'b1);
      drain();
    end
    finish_case("abort_after_wrap");

    $display("case reset: reset with a frame half written and words waiting");
    ready_percent = 0;
    frame(20, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 7; i++) begin
      @(negedge clk);
      write_valid = 1'b1;
      write_data  = 32'hdead0000 + i;
    end
    @(negedge clk);
    write_valid = 1'b0;
    apply_reset();
    repeat (2) @(posedge clk);
    if (free != 11'd1024 || read_valid || !empty) error("queue not empty after reset");
    ready_percent = 50;
    frame(12, 1'b0, 1'b1, 1'b0);
    drain();
    finish_case("reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "read queue testbench failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "read queue testbench timed out");
  end

endmodule
