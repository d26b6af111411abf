// Async FIFO testbench

`timescale 1ns / 1ps

module tb_smem_fifo_async;

  localparam int WIDTH = 32;
  localparam int DEPTH = 16;
  localparam int HOLD_LIMIT = 4;

  logic                   write_clk = 1'b0, read_clk = 1'b0;
  logic                   write_reset = 1'b1, read_reset = 1'b1;
  logic                   write_valid = 1'b0, read_ready = 1'b0;
  logic [WIDTH-1:0]       write_data = '0;
  logic                   write_ready, read_valid;
  logic [WIDTH-1:0]       read_data;
  logic [$clog2(DEPTH):0] write_level, read_level;

  smem_fifo_async #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

  // Clocks that can be stopped
  realtime write_half = 5.0, read_half = 10.0;
  bit      write_running = 1'b1, read_running = 1'b1;

  initial forever begin
    #(write_half);
    if (write_running) write_clk = !write_clk;
  end

  initial forever begin
    #(read_half);
    if (read_running) read_clk = !read_clk;
  end

  // Traffic knobs and bookkeeping
  int unsigned write_percent = 70, read_percent = 70;
  bit          checking = 1'b0;
  int          errors = 0, passed = 0, failed = 0, seed = 1;
  int unsigned next_word = 0, first_new = 0, reads = 0, writes = 0;
  bit          write_epoch = 1'b0, read_resync = 1'b0, have_last = 1'b0;
  logic [WIDTH-1:0] last_read;
  int          write_reset_run = 0, read_hold_run = 0, read_reset_run = 0, write_hold_run = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("  error at %0t: %s", $realtime, message);
  endtask

  // Write side: drive, and check against the read side's state
  always @(posedge write_clk) begin
    read_reset_run <= read_reset    ? read_reset_run + 1 : 0;
    read_hold_run  <= dut.read_hold ? read_hold_run + 1  : 0;

    if (checking) begin
      if ((^{write_ready, write_level}) === 1'bx) fail("unknown write_ready or write_level");
      if (write_reset && write_ready) fail("write_ready during write_reset");
      if (read_reset_run >= HOLD_LIMIT && write_ready) fail("write_ready during read_reset");
      if (read_hold_run >= HOLD_LIMIT && write_ready) fail("write_ready while the read side holds");
      if (write_level > DEPTH) fail("write_level above DEPTH");
    end

    if (dut.write_hold) write_epoch <= 1'b1;

    if (write_valid && write_ready) begin
      if (write_epoch) begin
        first_new   <= write_data;
        write_epoch <= 1'b0;
      end
      writes++;
      next_word++;
      write_data <= next_word;
      write_valid <= write_reset || ($urandom_range(99) < write_percent);
    end else if (!write_valid) begin
      write_valid <= write_reset || ($urandom_range(99) < write_percent);
    end
  end

  // Read side: drive, and check order and the write side's state
  always @(posedge read_clk) begin
    write_reset_run <= write_reset    ? write_reset_run + 1 : 0;
    write_hold_run  <= dut.write_hold ? write_hold_run + 1  : 0;

    if (checking) begin
      if ((^{read_valid, read_level}) === 1'bx) fail("unknown read_valid or read_level");
      if (read_reset && read_valid) fail("read_valid during read_reset");
      if (write_reset_run >= HOLD_LIMIT && read_valid) fail("read_valid during write_reset");
      if (write_hold_run >= HOLD_LIMIT && read_valid) fail("read_valid while the write side holds");
      if (read_level > DEPTH + 1) fail("read_level above DEPTH + 1");
      if (read_valid && read_level == 0) fail("read_valid with read_level 0");
    end

    if (dut.read_hold) read_resync <= 1'b1;

    if (read_valid && read_ready) begin
      reads++;
      if (read_resync) begin
        if (read_data !== first_new)
          fail($sformatf("first word after reset %0d, expected %0d", read_data, first_new));
      end else if (have_last && read_data !== last_read + 1) begin
        fail($sformatf("read %0d after %0d", read_data, last_read));
      end
      read_resync <= 1'b0;
      have_last   <= 1'b1;
      last_read   <= read_data;
    end

    read_ready <= read_reset || ($urandom_range(99) < read_percent);
  end

  // Scenario steps
  task automatic wait_write(int cycles);
    repeat (cycles) @(posedge write_clk);
  endtask

  task automatic wait_read(int cycles);
    repeat (cycles) @(posedge read_clk);
  endtask

  task automatic pulse_write_reset(int cycles);
    @(posedge write_clk) write_reset <= 1'b1;
    wait_write(cycles);
    write_reset <= 1'b0;
  endtask

  task automatic pulse_read_reset(int cycles);
    @(posedge read_clk) read_reset <= 1'b1;
    wait_read(cycles);
    read_reset <= 1'b0;
  endtask

  // A test passes when it raised no error and traffic flows again after it
  task automatic finish_test(string name);
    int unsigned reads_before;
    reads_before = reads;
    #(2000.0);
    if (reads < reads_before + 20) fail($sformatf("only %0d reads after the event", reads - reads_before));
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic run_clock_pair(realtime write_period, realtime read_period);
    string pair;
    pair = $sformatf("%.2f/%.2f ns", write_period, read_period);
    write_half = write_period / 2.0;
    read_half  = read_period / 2.0;

    write_percent = 80;
    read_percent  = 80;
    #(1000.0);
    finish_test({"traffic ", pair});

    read_percent = 30;
    #(1000.0);
    finish_test({"traffic near full ", pair});
    read_percent = 80;

    pulse_write_reset(6);
    finish_test({"write reset alone ", pair});

    pulse_read_reset(6);
    finish_test({"read reset alone ", pair});

    pulse_write_reset(1);
    finish_test({"write reset one cycle ", pair});

    pulse_read_reset(1);
    finish_test({"read reset one cycle ", pair});

    read_percent = 20;
    #(500.0);
    pulse_write_reset(3);
    read_percent = 80;
    finish_test({"write reset while full ", pair});

    fork
      pulse_write_reset(10);
      begin
        wait_write(3);
        pulse_read_reset(10);
      end
    join
    finish_test({"overlapping resets ", pair});

    // Stop the write clock with its reset asserted, as on a cable pull
    @(posedge write_clk);
    #(write_half / 2.0);
    write_running = 1'b0;
    #(write_half);
    write_reset = 1'b1;
    #(3000.0);
    write_running = 1'b1;
    wait_write(20);
    write_reset <= 1'b0;
    finish_test({"write clock stopped ", pair});

    @(posedge read_clk);
    #(read_half / 2.0);
    read_running = 1'b0;
    #(read_half);
    read_reset = 1'b1;
    #(3000.0);
    read_running = 1'b1;
    wait_read(20);
    read_reset <= 1'b0;
    finish_test({"read clock stopped ", pair});
  endtask

  initial begin
    $display("smem_fifo_async: WIDTH %0d, DEPTH %0d", WIDTH, DEPTH);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    #(200.0);
    @(posedge write_clk) write_reset <= 1'b0;
    @(posedge read_clk)  read_reset  <= 1'b0;
    checking = 1'b1;

    run_clock_pair(10.0, 20.0);
    run_clock_pair(20.0, 8.0);
    run_clock_pair(8.0, 20.0);
    run_clock_pair(7.3, 13.1);
    run_clock_pair(13.1, 7.3);
    run_clock_pair(10.0, 10.013);

    $display("%0d writes, %0d reads", writes, reads);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
