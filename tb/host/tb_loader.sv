// Index loader testbench

module tb_loader;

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
    .write_kind  (1'b1),
    .write_commit(write_commit),
    .write_abort (1'b0),
    .free        (free),
    .read_valid  (queue_valid),
    .read_ready  (queue_ready),
    .read_data   (queue_data),
    .read_kind   (queue_kind),
    .empty       (queue_empty)
  );

  // Loader
  logic        load_begin = 1'b0;
  logic        load_end = 1'b0;
  logic        reads_idle = 1'b1;
  logic [1:0]  channel_ready;
  logic [1:0]  channel_idle;
  logic        owner;
  logic [1:0]  req_valid, req_ready, write_valid_ch, write_ready;
  logic [19:0] req_line;
  logic [63:0] channel_data;
  logic        index_valid, loading, load_failed, data_room, invalidate;

  smem_loader dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .load_begin   (load_begin),
    .load_end     (load_end),
    .reads_idle   (reads_idle),
    .queue_empty  (queue_empty),
    .queue_valid  (queue_valid && queue_kind),
    .queue_ready  (queue_ready),
    .queue_data   (queue_data),
    .channel_ready(channel_ready),
    .channel_idle (channel_idle),
    .owner        (owner),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_line     (req_line),
    .write_valid  (write_valid_ch),
    .write_ready  (write_ready),
    .write_data   (channel_data),
    .index_valid  (index_valid),
    .loading      (loading),
    .load_failed  (load_failed),
    .data_room    (data_room),
    .invalidate   (invalidate)
  );

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic error(input string message);
    if (errors < 10) $display("  error at %0t: %s", $time, message);
    errors++;
  endtask

  // --------------------------------------------------- channel models

  // Each model takes a request and then eight beats, as the channel's core
  // side does, and stays busy for a while after the last beat
  logic [1:0]  channel_up = 2'b11;
  int          room_percent = 70;
  logic [1:0]  room = '0;
  int          beats_left [2];
  int          outstanding [2];
  int          finish_at [2][$];
  logic [19:0] current_line [2];
  logic [63:0] memory [2][logic [19:0]][8];
  int          lines_written [2];
  int          now = 0;

  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      channel_ready[ch] = channel_up[ch];
      req_ready[ch]     = channel_up[ch] && room[ch] && beats_left[ch] == 0;
      write_ready[ch]   = channel_up[ch] && room[ch] && beats_left[ch] != 0;
      channel_idle[ch]  = outstanding[ch] == 0;
    end
  end

  always @(posedge clk) begin
    now++;
    for (int ch = 0; ch < 2; ch++) begin
      room[ch] <= $urandom_range(99) < room_percent;
      if (!reset_n || !channel_up[ch]) begin
        beats_left[ch]  = 0;
        outstanding[ch] = 0;
        finish_at[ch].delete();
      end else begin
        if (req_valid[ch] && req_ready[ch]) begin
          beats_left[ch]   = 8;
          current_line[ch] = req_line;
          outstanding[ch]++;
        end else if (write_valid_ch[ch] && write_ready[ch]) begin
          memory[ch][current_line[ch]][8 - beats_left[ch]] = channel_data;
          beats_left[ch]--;
          if (beats_left[ch] == 0) begin
            finish_at[ch].push_back(now + $urandom_range(5, 40));
            lines_written[ch]++;
          end
        end
        if (finish_at[ch].size() != 0 && now >= finish_at[ch][0]) begin
          void'(finish_at[ch].pop_front());
          outstanding[ch]--;
        end
      end
    end
  end

  // Count the invalidate pulses
  int invalidates = 0;

  always @(posedge clk) if (reset_n && invalidate) invalidates++;

  // Nothing may reach a channel that the loader does not own
  always @(posedge clk) begin
    if (reset_n && !owner && (req_valid != '0 || write_valid_ch != '0))
      error("channel request without ownership");
  end

  // ------------------------------------------------------------- index

  logic [31:0] image [logic [19:0]][16];

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // Send lines first to last in frames of up to twelve lines, each frame
  // only when the loader has room for it
  task automatic send_lines(input int first, input int count);
    int line;
    line = first;
    while (line < first + count) begin
      int lines;
      lines = $urandom_range(1, 12);
      if (lines > first + count - line) lines = first + count - line;
      while (!data_room || int'(free) < 17 * lines) @(posedge clk);
      for (int l = 0; l < lines; l++, line++) begin
        @(negedge clk);
        write_valid  = 1'b1;
        write_data   = 32'(line);
        write_commit = 1'b0;
        for (int w = 0; w < 16; w++) begin
          image[20'(line)][w] = $urandom;
          @(negedge clk);
          write_data   = image[20'(line)][w];
          write_commit = l == lines - 1 && w == 15;
        end
      end
      @(negedge clk);
      write_valid  = 1'b0;
      write_commit = 1'b0;
    end
  endtask

  task automatic check_channel(input int ch, input int first, input int count);
    for (int line = first; line < first + count; line++) begin
      if (!memory[ch].exists(20'(line))) begin
        error($sformatf("line %0d never reached channel %0d", line, ch));
        continue;
      end
      for (int beat = 0; beat < 8; beat++)
        if (memory[ch][20'(line)][beat] !== {image[20'(line)][2*beat+1], image[20'(line)][2*beat]})
          error($sformatf("line %0d beat %0d differs on channel %0d", line, beat, ch));
    end
  endtask

  task automatic wait_finished(input int cycles_max);
    int cycles = 0;
    while (loading && cycles < cycles_max) begin
      @(posedge clk);
      cycles++;
    end
    if (loading) error("load never finished");
  endtask

  task automatic clear_memory();
    memory[0].delete();
    memory[1].delete();
    lines_written[0] = 0;
    lines_written[1] = 0;
    invalidates = 0;
  endtask

  task automatic apply_reset();
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    clear_memory();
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

    $display("case wait_for_reads: LOAD_BEGIN with reads in flight");
    reads_idle = 1'b0;
    pulse(load_begin);
    repeat (200) @(posedge clk);
    if (!loading || index_valid) error("LOAD_BEGIN did not start the load");
    if (owner || data_room) error("index frames have room while reads are in flight");
    reads_idle = 1'b1;
    repeat (3) @(posedge clk);
    if (!owner || !data_room) error("no room once every read was reported");
    finish_case("wait_for_reads");

    $display("case load: 300 lines written to both channels");
    send_lines(0, 300);
    pulse(load_end);
    wait_finished(50000);
    repeat (3) @(posedge clk);
    if (!index_valid || load_failed) error("index not valid after the load");
    if (owner) error("loader kept the channels");
    if (channel_idle != 2'b11) error("load finished with a channel busy");
    if (invalidates != 1) error($sformatf("%0d cache invalidations", invalidates));
    check_channel(0, 0, 300);
    check_channel(1, 0, 300);
    $display("  lines written %0d and %0d", lines_written[0], lines_written[1]);
    finish_case("load");

    $display("case channel_reset: channel A is reset in the middle of a load");
    clear_memory();
    pulse(load_begin);
    fork
      send_lines(1000, 200);
      begin
        wait (lines_written[0] == 40);
        @(negedge clk);
        channel_up[0] = 1'b0;
        repeat (300) @(posedge clk);
        @(negedge clk);
        channel_up[0] = 1'b1;
      end
    join
    pulse(load_end);
    wait_finished(50000);
    repeat (3) @(posedge clk);
    if (index_valid || !load_failed) error("load did not fail after a channel reset");
    check_channel(1, 1000, 40);
    $display("  channel A %0d lines, channel B %0d lines", lines_written[0], lines_written[1]);
    finish_case("channel_reset");

    $display("case reload: a clean load after the failed one");
    clear_memory();
    pulse(load_begin);
    repeat (5) @(posedge clk);
    if (load_failed) error("LOAD_BEGIN did not clear the failure");
    send_lines(1000, 120);
    pulse(load_end);
    wait_finished(50000);
    repeat (3) @(posedge clk);
    if (!index_valid || load_failed) error("reload did not make the index valid");
    check_channel(0, 1000, 120);
    check_channel(1, 1000, 120);
    finish_case("reload");

    $display("case stray_end: LOAD_END without LOAD_BEGIN is ignored");
    pulse(load_end);
    repeat (20) @(posedge clk);
    if (!index_valid || loading || invalidates != 1) error("LOAD_END outside a load had an effect");
    finish_case("stray_end");

    $display("case reset: reset in the middle of a load");
    pulse(load_begin);
    fork
      send_lines(0, 50);
      begin
        wait (lines_written[1] >= 10);
        apply_reset();
      end
    join_any
    disable fork;
    @(negedge clk);
    write_valid  = 1'b0;
    write_commit = 1'b0;
    repeat (5) @(posedge clk);
    if (loading || index_valid || owner || !queue_empty) error("loader state survived the reset");
    pulse(load_begin);
    send_lines(0, 30);
    pulse(load_end);
    wait_finished(50000);
    repeat (3) @(posedge clk);
    if (!index_valid) error("load after reset failed");
    check_channel(0, 0, 30);
    check_channel(1, 0, 30);
    finish_case("reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "loader testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "loader testbench timed out");
  end

endmodule
