// Link layer testbench

`timescale 1ns/1ps

module tb_link;
  import smem_pkg::*;

  localparam int HOLDOFF = 64;
  localparam int WINDOW  = 2048;

  `include "tb_link_host.svh"

  // A batch of reads of the given lengths, bases from a running pattern
  function automatic void make_reads(int lengths [$], ref logic [31:0] payload [$]);
    foreach (lengths[i]) begin
      payload.push_back(32'(lengths[i]));
      for (int w = 0; w < (lengths[i] + 7) / 8; w++) begin
        logic [31:0] bases = '0;
        for (int b = 0; b < 8 && w * 8 + b < lengths[i]; b++)
          bases[4*b +: 4] = 4'($urandom_range(3));
        payload.push_back(bases);
      end
    end
  endfunction

  // Set bits above the length in word 0 of each read, and fill the unused base slots
  function automatic void mark_reads(ref logic [31:0] payload [$], input logic [31:0] high [$]);
    int offset = 0;
    int read = 0;
    while (offset < payload.size()) begin
      int length = int'(payload[offset][8:0]);
      int words  = (length + 7) / 8;
      if (read < high.size()) payload[offset] |= high[read];
      if (length % 8 != 0) payload[offset + words] |= 32'h3F2F1F3F & ~((32'd1 << (4 * (length % 8))) - 1);
      offset += 1 + words;
      read++;
    end
  endfunction

  // ----------------------------------------------------- register port

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  access_t executed [$];

  // keep every access and answer from the register array
  function automatic logic [31:0] register_access();
    access_t access;
    access.write   = reg_write;
    access.address = reg_address;
    access.data    = reg_write_data;
    executed.push_back(access);
    if (reg_write) registers[reg_address[7:0]] = reg_write_data;
    return registers[reg_address[7:0]];
  endfunction

  // ------------------------------------------------ record and trace sources

  logic [31:0] records [$];
  logic [71:0] traces [$];
  int          record_taken;
  int          record_gap_permille = 300;

  always @(posedge clk) begin
    if (record_valid && record_ready) record_taken++;
    if (!record_valid || record_ready) begin
      if (records.size() != 0 && $urandom_range(999) >= record_gap_permille) begin
        record_valid <= 1'b1;
        record_data  <= records.pop_front();
      end else begin
        record_valid <= 1'b0;
      end
    end
    if (!trace_valid || trace_ready) begin
      if (traces.size() != 0) begin
        trace_valid <= 1'b1;
        trace_data  <= traces.pop_front();
      end else begin
        trace_valid <= 1'b0;
      end
    end
  end

  // Replays as the REPLAYS counter sees them
  int replays = 0;

  always @(posedge clk) if (replay_event) replays++;

  // Bad frames as the BAD_FRAMES counter sees them
  int bad_frames = 0;

  always @(posedge clk) if (bad_frame_event) bad_frames++;

  function automatic int count_frames(logic [7:0] kind);
    int count = 0;
    foreach (frames[i]) if (frames[i].kind == kind) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------- tasks

  task automatic wait_for(ref UpFrame frames_seen [$], input int count, input int limit = 20000);
    while (frames_seen.size() < count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
  endtask

  // Pull the cable: words in flight are lost and the usb side is reset
  task automatic pull_cable(int hold = 20);
    @(negedge clk);
    usb_reset = 1'b1;
    down.delete();
    cycles(hold);
    clear_up_words();
    @(negedge clk);
    usb_reset = 1'b0;
  endtask

  task automatic start_test(string name);
    start_host("link", name);
    executed.delete();
    bad_frames = 0;
    records.delete();
    traces.delete();
    record_taken = 0;
    power_up();
  endtask

  // The record stream as the host rebuilds it, dropping frames it holds
  function automatic void result_stream(ref logic [31:0] stream [$], output int repeats);
    logic [15:0] expected = 16'd1;
    repeats = 0;
    foreach (frames[i]) begin
      if (frames[i].kind != FRAME_RESULT) continue;
      if (frames[i].seq == expected) begin
        foreach (frames[i].payload[j]) stream.push_back(frames[i].payload[j]);
        expected++;
      end else begin
        repeats++;
      end
    end
  endfunction

  // ---------------------------------------------------------------- tests

  task automatic test_reads_taken();
    logic [31:0] payload [$];
    start_test("reads_taken");
    make_reads('{10, 0, 8, 256, 1}, payload);
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    settle(200);
    check(same_words(drained, payload), "read queue holds the batch");
    check(frames.size() != 0 && last_frame().ack == 16'd1, "acknowledged");
    check(frames.size() != 0 && last_frame().credit == 16'd1024, "credit after the drain");
    finish_test();
  endtask

  task automatic test_cut_data_frame();
    logic [31:0] payload [$];
    start_test("cut_data_frame");
    make_reads('{40, 40}, payload);
    send_frame(FRAME_READS, 16'd1, 16'd0, payload, 1);
    settle(200);
    check(drained.size() == 0, "nothing of the cut batch reaches the queue");
    check(frames.size() == 0 || last_frame().ack == 16'd0, "cut batch not acknowledged");
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    settle(200);
    check(same_words(drained, payload), "resent batch taken once");
    check(frames.size() != 0 && last_frame().ack == 16'd1, "resent batch acknowledged");
    finish_test();
  endtask

  task automatic test_refused_then_register();
    logic [31:0] first [$], second [$], third [$], expected [$];
    int lengths [$];
    UpFrame response;
    start_test("refused_then_register");
    drain = 1'b0;
    repeat (64) lengths.push_back(56);
    make_reads(lengths, first);
    make_reads(lengths, second);
    make_reads('{20}, third);
    send_frame(FRAME_READS, 16'd1, 16'd0, first);
    send_frame(FRAME_READS, 16'd2, 16'd0, second);
    send_frame(FRAME_READS, 16'd3, 16'd0, third);
    settle(100);
    check(queue_free < 11'd4, $sformatf("read queue full, %0d words free", queue_free));
    check(frames.size() != 0 && last_frame().ack == 16'd2, "third batch refused, two acknowledged");
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h0000_0000});
    settle(100);
    response = null;
    foreach (frames[i]) if (frames[i].kind == FRAME_REGRESP) response = frames[i];
    check(response != null, "register frame answered while a batch is refused");
    if (response != null) begin
      check(response.payload.size() == 1 && response.payload[0] == registers[0], "register value");
      check(response.ack == 16'd2 && response.ack2 == 16'd1, "register response header");
    end
    drain = 1'b1;
    while (drained.size() < first.size() + second.size()) @(posedge clk);
    send_frame(FRAME_READS, 16'd3, 16'd0, third);
    settle(200);
    expected = {first, second, third};
    check(same_words(drained, expected),
          $sformatf("every batch once, in order: %0d words, %0d expected", drained.size(), expected.size()));
    check(last_frame().ack == 16'd3, "resent batch acknowledged");
    finish_test();
  endtask

  task automatic test_duplicate_data();
    logic [31:0] payload [$];
    int earlier;
    start_test("duplicate_data");
    make_reads('{30}, payload);
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    settle(HOLDOFF * 3);
    earlier = count_frames(FRAME_STATUS);
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    settle(100);
    check(same_words(drained, payload),
          $sformatf("duplicate not queued: %0d words, %0d expected", drained.size(), payload.size()));
    check(count_frames(FRAME_STATUS) == earlier + 1, "duplicate acknowledged again");
    check(last_frame().ack == 16'd1, "acknowledgement unchanged");
    finish_test();
  endtask

  task automatic test_data_window_wrap();
    logic [31:0] payload [$];
    logic [15:0] probes [3];
    int          answers [3];
    int          earlier;
    start_test("data_window_wrap");
    make_reads('{12}, payload);
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    settle(HOLDOFF * 3);
    probes  = '{16'd1, 16'd2 - 16'd32768, 16'd2 - 16'd32769};
    answers = '{1, 1, 0};
    foreach (probes[i]) begin
      earlier = count_frames(FRAME_STATUS);
      send_frame(FRAME_READS, probes[i], 16'd0, payload);
      settle(HOLDOFF * 2);
      check(count_frames(FRAME_STATUS) - earlier == answers[i],
            $sformatf("seq %0d answered %0d times", probes[i], count_frames(FRAME_STATUS) - earlier));
    end
    check(same_words(drained, payload), "no probe taken");
    finish_test();
  endtask

  task automatic test_hunting();
    logic [31:0] first [$], second [$], third [$], expected [$];
    start_test("hunting");
    make_reads('{9}, first);
    make_reads('{17}, second);
    make_reads('{3}, third);
    down.push_back(32'h1234_5678);
    down.push_back(FRAME_SYNC);
    down.push_back(32'h0000_0000);
    down.push_back(FRAME_SYNC);
    send_frame(FRAME_READS, 16'd1, 16'd0, first);
    send_frame(FRAME_READS, 16'd2, 16'd0, second, 0, 1);
    down.push_back(FRAME_SYNC);
    send_frame(FRAME_READS, 16'd2, 16'd0, second);
    send_frame(FRAME_READS, 16'd3, 16'd0, third);
    settle(200);
    expected = {first, second, third};
    check(same_words(drained, expected), "frames found among stray words and a bad header");
    check(last_frame().ack == 16'd3, "three batches acknowledged");
    finish_test();
  endtask

  task automatic test_register_access();
    UpFrame response;
    start_test("register_access");
    send_frame(FRAME_REG, 16'd1, 16'd0,
               '{32'h8000_0005, 32'hABCD_1234, 32'h0000_0005, 32'h0000_0000});
    settle(200);
    check(executed.size() == 3, $sformatf("%0d accesses executed, 3 expected", executed.size()));
    if (executed.size() == 3) begin
      check(executed[0].write && executed[0].address == 16'h5 && executed[0].data == 32'hABCD_1234,
            "first access is the write");
      check(!executed[1].write && executed[1].address == 16'h5, "second access reads it back");
      check(!executed[2].write && executed[2].address == 16'h0, "third access reads ID");
    end
    response = null;
    foreach (frames[i]) if (frames[i].kind == FRAME_REGRESP) response = frames[i];
    check(response != null, "response sent");
    if (response != null) begin
      check(response.seq == 16'd1 && response.ack2 == 16'd1, "response numbering");
      check(same_words(response.payload, '{32'hABCD_1234, 32'hABCD_1234, registers[0]}),
            "response payload");
    end
    finish_test();
  endtask

  task automatic test_register_duplicate_after_pull();
    int responses;
    start_test("register_duplicate_after_pull");
    cycles(HOLDOFF * 3);
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h8000_0010, 32'h0000_0007});
    while (!dut.regresp_sending) @(posedge clk);
    tx_block = 1'b1;
    pull_cable();
    tx_block = 1'b0;
    cycles(100);
    check(count_frames(FRAME_REGRESP) == 0, "response lost with the cable");
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h8000_0010, 32'h0000_0007});
    settle(200);
    responses = 0;
    foreach (frames[i])
      if (frames[i].kind == FRAME_REGRESP) begin
        responses++;
        check(frames[i].seq == 16'd1 && same_words(frames[i].payload, '{32'h0000_0007}),
              "kept response resent");
      end
    check(responses == 1, "one response after the resend");
    check(executed.size() == 1, "write executed once");
    finish_test();
  endtask

  task automatic test_register_across_core_reset();
    int responses;
    start_test("reg_across_core_reset");
    cycles(HOLDOFF * 3);
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h8000_0011, 32'h0000_0042});
    while (!dut.regresp_sending) @(posedge clk);
    tx_block = 1'b1;
    core_reset();
    clear_up_words();
    frames.delete();
    tx_block = 1'b0;
    cycles(HOLDOFF * 2);
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h8000_0011, 32'h0000_0042});
    settle(200);
    responses = 0;
    foreach (frames[i])
      if (frames[i].kind == FRAME_REGRESP) begin
        responses++;
        check(frames[i].seq == 16'd1 && frames[i].flags[3], "response after the reset");
        check(same_words(frames[i].payload, '{32'h0000_0042}), "kept response payload");
      end
    check(responses >= 1, "response arrives");
    check(executed.size() == 1, $sformatf("write executed %0d times", executed.size()));

    // the stream carries on
    send_frame(FRAME_REG, 16'd2, 16'd0, '{32'h0000_0011});
    settle(200);
    check(executed.size() == 2, "next register frame executed");
    check(last_frame().ack2 == 16'd2, "register acknowledgement carries on");
    finish_test();
  endtask

  task automatic test_register_cut_by_core_reset();
    int responses;
    start_test("reg_cut_by_core_reset");
    reg_delay_max = 40;
    send_frame(FRAME_REG, 16'd1, 16'd0,
               '{32'h8000_0012, 32'h0000_0001, 32'h8000_0013, 32'h0000_0002,
                 32'h8000_0014, 32'h0000_0003});
    while (executed.size() == 0) @(posedge clk);
    core_reset();
    reg_delay_max = 3;
    cycles(300);
    responses = count_frames(FRAME_REGRESP);
    check(responses == 1, "cut execution answered without a resend");
    check(executed.size() < 3, "execution cut");
    send_frame(FRAME_REG, 16'd1, 16'd0,
               '{32'h8000_0012, 32'h0000_0001, 32'h8000_0013, 32'h0000_0002,
                 32'h8000_0014, 32'h0000_0003});
    settle(200);
    check(executed.size() < 3, "resent frame not executed again");
    check(count_frames(FRAME_REGRESP) == 2, "kept response sent again");
    finish_test();
  endtask

  task automatic test_register_malformed();
    logic [31:0] many [$], reads [$];
    start_test("register_malformed");
    repeat (17) many.push_back(32'h0000_0001);
    repeat (32) reads.push_back(32'h0000_0002);
    send_frame(FRAME_REG, 16'd1, 16'd0, many);
    send_frame(FRAME_REG, 16'd1, 16'd0, reads);
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h0000_0003, 32'h8000_0004});
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h0001_0003});
    settle(300);
    check(executed.size() == 0, $sformatf("%0d accesses of malformed frames executed", executed.size()));
    check(count_frames(FRAME_REGRESP) == 0, "malformed frames not answered");
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h0000_0003});
    settle(200);
    check(executed.size() == 1 && count_frames(FRAME_REGRESP) == 1, "well-formed frame executed");
    finish_test();
  endtask

  task automatic test_results();
    logic [31:0] expected [$], stream [$];
    int repeats;
    start_test("results");
    for (int i = 0; i < 700; i++) expected.push_back($urandom);
    records = expected;
    cycles(3000);
    result_stream(stream, repeats);
    check(same_words(stream, expected), "record stream rebuilt from result frames");
    check(repeats == 0, "no frame repeated");
    foreach (frames[i])
      if (frames[i].kind == FRAME_RESULT)
        check(frames[i].payload.size() >= 1 && frames[i].payload.size() <= 256, "frame size");
    finish_test();
  endtask

  task automatic test_window_full();
    logic [31:0] expected [$], stream [$];
    int repeats, held;
    logic [15:0] top;
    start_test("window_full");
    record_gap_permille = 0;
    for (int i = 0; i < 3000; i++) expected.push_back($urandom);
    records = expected;
    cycles(12000);
    held = record_taken;
    check(held <= WINDOW && held >= WINDOW - 256, $sformatf("packing waits at %0d words", held));
    top = 16'd0;
    foreach (frames[i]) if (frames[i].kind == FRAME_RESULT && frames[i].seq > top) top = frames[i].seq;
    send_frame(FRAME_ACK, 16'd0, top, '{});
    cycles(12000);
    result_stream(stream, repeats);
    check(same_words(stream, expected), "whole stream after the acknowledgement");
    record_gap_permille = 300;
    finish_test();
  endtask

  task automatic test_resume_replay();
    logic [31:0] expected [$], stream [$];
    int repeats, sent;
    start_test("resume_replay");
    for (int i = 0; i < 600; i++) expected.push_back($urandom);
    records = expected;
    cycles(4000);
    sent = count_frames(FRAME_RESULT);
    send_frame(FRAME_RESUME, 16'd0, 16'd1, '{});
    cycles(4000);
    result_stream(stream, repeats);
    check(same_words(stream, expected), "stream intact after replay");
    check(repeats == sent - 1, $sformatf("%0d frames replayed, %0d expected", repeats, sent - 1));
    finish_test();
  endtask

  task automatic test_ack_passes_replay();
    logic [31:0] expected [$], stream [$];
    int repeats, seen_two;
    start_test("ack_passes_replay");
    record_gap_permille = 0;
    for (int i = 0; i < 512; i++) expected.push_back($urandom);
    records = expected;
    cycles(3000);
    check(count_frames(FRAME_RESULT) == 2, "two result frames sent");
    tx_block = 1'b1;
    send_frame(FRAME_RESUME, 16'd0, 16'd0, '{});
    send_frame(FRAME_ACK, 16'd0, 16'd2, '{});
    settle(100);
    frames.delete();
    tx_block = 1'b0;
    for (int i = 0; i < 40; i++) begin
      logic [31:0] word = $urandom;
      expected.push_back(word);
      records.push_back(word);
    end
    cycles(2000);
    seen_two = 0;
    foreach (frames[i]) if (frames[i].kind == FRAME_RESULT && frames[i].seq == 16'd2) seen_two++;
    check(seen_two == 0, "acknowledged frame 2 not sent again");
    check(count_frames(FRAME_RESULT) >= 1 && frames[frames.size() - 1].kind == FRAME_RESULT
          && frames[frames.size() - 1].seq == 16'd3, "next new frame is 3");
    record_gap_permille = 300;
    finish_test();
  endtask

  // Wait until the given number of result frames has arrived
  task automatic wait_results(int count, int limit = 4000);
    while (count_frames(FRAME_RESULT) < count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
  endtask

  function automatic bit result_seqs(logic [15:0] expected [$]);
    logic [15:0] seen [$];
    foreach (frames[i]) if (frames[i].kind == FRAME_RESULT) seen.push_back(frames[i].seq);
    if (seen.size() != expected.size()) return 0;
    foreach (seen[i]) if (seen[i] != expected[i]) return 0;
    return 1;
  endfunction

  // Only a resent frame counts as a replay. An acknowledgement must name a
  // frame already sent, and one of the newest frame sent empties the window.
  task automatic test_replay_bounds();
    int earlier;
    start_test("replay_bounds");
    earlier = replays;
    record_gap_permille = 0;
    for (int i = 0; i < 600; i++) records.push_back($urandom);
    wait_results(3);
    cycles(200);
    check(result_seqs('{16'd1, 16'd2, 16'd3}), "frames 1 to 3 sent");
    check(replays == earlier, $sformatf("no replay counted for new frames, %0d counted", replays - earlier));

    // acknowledge a frame never sent, then resume
    frames.delete();
    earlier = replays;
    send_frame(FRAME_ACK, 16'd0, 16'd5, '{});
    send_frame(FRAME_RESUME, 16'd0, 16'd0, '{});
    settle(0);
    wait_results(3);
    cycles(200);
    check(result_seqs('{16'd1, 16'd2, 16'd3}), "acknowledgement of frame 5 ignored, 1 to 3 resent");
    check(replays - earlier == 3, $sformatf("three replays counted for three resent frames, %0d counted", replays - earlier));

    // acknowledge the newest frame, then resume
    frames.delete();
    earlier = replays;
    send_frame(FRAME_ACK, 16'd0, 16'd3, '{});
    send_frame(FRAME_RESUME, 16'd0, 16'd0, '{});
    settle(400);
    check(count_frames(FRAME_RESULT) == 0, "nothing resent once the newest frame is acknowledged");

    // check that the next frame is new
    for (int i = 0; i < 20; i++) records.push_back($urandom);
    wait_results(1);
    cycles(100);
    check(result_seqs('{16'd4}), "next frame is 4");
    check(replays == earlier, "frame 4 not counted as a replay");
    record_gap_permille = 300;
    finish_test();
  endtask

  task automatic test_stale_ack_after_core_reset();
    logic [31:0] expected [$];
    start_test("stale_ack_after_core_reset");
    record_gap_permille = 0;
    for (int i = 0; i < 512; i++) records.push_back($urandom);
    cycles(3000);
    send_frame(FRAME_ACK, 16'd0, 16'd2, '{});
    settle(50);
    core_reset();
    cycles(100);
    frames.delete();
    send_frame(FRAME_ACK, 16'd0, 16'd2, '{});
    send_frame(FRAME_RESUME, 16'd0, 16'd2, '{});
    settle(300);
    check(count_frames(FRAME_RESULT) == 0, "stale acknowledgement and resume ignored");

    // the same numbers under the current count name no frame sent either
    host_count = 4'd1;
    send_frame(FRAME_ACK, 16'd0, 16'd2, '{});
    send_frame(FRAME_RESUME, 16'd0, 16'd2, '{});
    settle(300);
    check(count_frames(FRAME_RESULT) == 0, "acknowledgement of a frame never sent ignored");
    for (int i = 0; i < 30; i++) expected.push_back($urandom);
    records = expected;
    cycles(1000);
    check(count_frames(FRAME_RESULT) == 1 && frames[frames.size() - 1].seq == 16'd1
          && same_words(frames[frames.size() - 1].payload, expected), "new numbering from 1");
    record_gap_permille = 300;
    finish_test();
  endtask

  task automatic test_status_after_core_reset();
    start_test("status_after_core_reset");
    cycles(HOLDOFF * 3);
    frames.delete();
    core_reset();
    cycles(HOLDOFF / 2);
    check(count_frames(FRAME_STATUS) >= 1, "status sent at once without downstream traffic");
    check(frames.size() != 0 && last_frame().flags[3], "flag bit 3 set");
    check(frames.size() != 0 && last_frame().seq == 16'd1, "next result number is 1");
    check(frames.size() != 0 && last_frame().flags[7:4] == 4'd1, "core-reset count 1");
    finish_test();
  endtask

  // Frames sent before the host saw a core reset carry the old count
  task automatic test_reset_count();
    logic [31:0] payload [$], records_sent [$];
    int responses;
    start_test("reset_count");
    cycles(HOLDOFF);
    check(frames.size() != 0 && last_frame().flags[7:4] == 4'd0, "count 0 after power-on");
    record_gap_permille = 0;
    for (int i = 0; i < 100; i++) records_sent.push_back($urandom);
    records = records_sent;
    cycles(500);
    core_reset();
    core_reset();
    cycles(100);
    check(last_frame().flags[7:4] == 4'd2, "count 2 after two core resets");
    frames.delete();
    make_reads('{24}, payload);
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    send_frame(FRAME_RESUME, 16'd0, 16'd0, '{});
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h8000_0020, 32'h0000_0005});
    settle(300);
    check(drained.size() == 0, "read batch with the old count dropped");
    check(count_frames(FRAME_RESULT) == 0, "resume with the old count dropped");
    check(executed.size() == 1, "register frame taken whatever its count");
    responses = count_frames(FRAME_REGRESP);
    check(responses == 1, "register frame answered");
    host_count = 4'd2;
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    settle(300);
    check(same_words(drained, payload), "read batch with the new count taken");
    check(last_frame().ack == 16'd1, "and acknowledged");
    record_gap_permille = 300;
    finish_test();
  endtask

  task automatic test_cable_pull_downstream();
    logic [31:0] payload [$], words [$];
    start_test("cable_pull_downstream");
    make_reads('{100, 100, 100}, payload);
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    words = down;
    down = words[0:19];
    settle(20);
    pull_cable();
    down = words;
    settle(200);
    check(same_words(drained, payload), "batch queued once after the pull");
    check(last_frame().ack == 16'd1, "acknowledged");
    finish_test();
  endtask

  task automatic test_cable_pull_upstream();
    logic [31:0] expected [$], stream [$];
    int repeats;
    start_test("cable_pull_upstream");
    record_gap_permille = 0;
    for (int i = 0; i < 700; i++) expected.push_back($urandom);
    records = expected;
    while (up.size() < 100) @(posedge clk);
    @(negedge clk);
    usb_reset = 1'b1;
    cycles(20);
    clear_up_words();
    @(negedge clk);
    usb_reset = 1'b0;
    while (up.size() == 0) @(posedge clk);
    check(up[0] == FRAME_SYNC, "transmitter restarts at a frame boundary");
    cycles(3000);
    send_frame(FRAME_RESUME, 16'd0, 16'd0, '{});
    cycles(4000);
    result_stream(stream, repeats);
    check(same_words(stream, expected), "no record lost or repeated");
    record_gap_permille = 300;
    finish_test();
  endtask

  task automatic test_trace_frames();
    logic [71:0] expected [$];
    logic [31:0] words [$];
    logic [15:0] next_seq;
    int index;
    start_test("trace_frames");
    for (int i = 0; i < 20; i++) expected.push_back({8'($urandom), 32'($urandom), 32'($urandom)});
    traces = expected;
    for (int i = 0; i < 300; i++) records.push_back($urandom);
    cycles(3000);
    next_seq = 16'd1;
    foreach (frames[i])
      if (frames[i].kind == FRAME_TRACE) begin
        check(frames[i].seq == next_seq, "trace frames numbered in order");
        next_seq++;
        foreach (frames[i].payload[j]) words.push_back(frames[i].payload[j]);
      end
    check(words.size() == 3 * expected.size(),
          $sformatf("three link words per trace word: %0d words", words.size()));
    index = 0;
    foreach (expected[i]) begin
      if (index + 2 < words.size())
        check(words[index] == expected[i][31:0] && words[index + 1] == expected[i][63:32]
              && words[index + 2] == {24'b0, expected[i][71:64]}, "trace word layout");
      index += 3;
    end
    finish_test();
  endtask

  // Acknowledge every result frame seen, as a host keeping up would
  task automatic acknowledge_results(int count, int spacing);
    repeat (count) begin
      logic [15:0] top = 16'd0;
      cycles(spacing);
      foreach (frames[i]) if (frames[i].kind == FRAME_RESULT && frames[i].seq > top) top = frames[i].seq;
      if (top != 16'd0) send_frame(FRAME_ACK, 16'd0, top, '{});
    end
  endtask

  // Upstream rate with the PHY never refusing a pair: a burst of held
  // result frames, then results and trace streaming together
  task automatic test_upstream_rate();
    logic [31:0] expected [$], stream [$];
    logic [71:0] trace_words [$];
    int repeats, start_words, trace_count, burst_words, stream_words;
    real burst_rate, stream_rate;
    start_test("upstream_rate");
    tx_gap_permille     = 0;
    record_gap_permille = 0;
    tx_block = 1'b1;
    for (int i = 0; i < 1792; i++) expected.push_back($urandom);
    records = expected;
    cycles(2500);
    tx_block = 1'b0;
    @(negedge clk);
    start_words = up_words;
    cycles(800);
    burst_words = up_words - start_words;
    burst_rate  = burst_words * 4.0 / (800 * 20.0e-9) / 1.0e6;
    $display("  burst of held frames: %0d words in 800 cycles, %0.1f MB/s", burst_words, burst_rate);
    check(burst_rate >= 360.0, "held frames leave below 360 MB/s");
    cycles(400);

    // records at one word a cycle and trace words whenever taken
    for (int i = 0; i < 4000; i++) begin
      logic [31:0] word = $urandom;
      expected.push_back(word);
      records.push_back(word);
    end
    for (int i = 0; i < 3000; i++) traces.push_back({8'($urandom), 32'($urandom), 32'($urandom)});
    acknowledge_results(1, 200);
    start_words = up_words;
    acknowledge_results(10, 200);
    stream_words = up_words - start_words;
    stream_rate  = stream_words * 4.0 / (2000 * 20.0e-9) / 1.0e6;
    $display("  results and trace together: %0d words in 2000 cycles, %0.1f MB/s", stream_words, stream_rate);
    check(stream_rate > 300.0, "results and trace together below 300 MB/s");
    traces.delete();
    acknowledge_results(20, 200);
    result_stream(stream, repeats);
    check(same_words(stream, expected), "record stream rebuilt from result frames");
    check(repeats == 0, "no frame repeated");
    trace_count = 0;
    foreach (frames[i]) if (frames[i].kind == FRAME_TRACE) trace_count += frames[i].payload.size();
    check(trace_count > 0 && trace_count % 3 == 0, $sformatf("%0d trace link words", trace_count));
    record_gap_permille = 300;
    finish_test();
  endtask

  task automatic test_index_frames();
    logic [31:0] lines [$], short [$];
    start_test("index_frames");
    index_valid = 1'b0;
    for (int i = 0; i < 34; i++) lines.push_back($urandom);
    for (int i = 0; i < 16; i++) short.push_back($urandom);
    send_frame(FRAME_INDEX, 16'd1, 16'd0, lines);
    settle(100);
    check(drained.size() == 0, "index frame refused while no load runs");
    loading   = 1'b1;
    data_room = 1'b1;
    send_frame(FRAME_INDEX, 16'd1, 16'd0, short);
    settle(100);
    check(drained.size() == 0, "partial index line refused");
    send_frame(FRAME_INDEX, 16'd1, 16'd0, lines);
    settle(100);
    check(same_words(drained, lines), "index lines queued");
    check(drained_kind.size() == 34 && drained_kind[0] == 1'b1, "queued as index words");
    check(last_frame().ack == 16'd1 && last_frame().credit == 16'd0, "acknowledged, no read credit");
    finish_test();
  endtask

  task automatic test_malformed_reads();
    logic [31:0] long_read [$], short_fill [$], good [$];
    start_test("malformed_reads");
    long_read = '{32'd300};
    for (int i = 0; i < 38; i++) long_read.push_back(32'h0);
    make_reads('{20}, short_fill);
    void'(short_fill.pop_back());
    make_reads('{5}, good);
    send_frame(FRAME_READS, 16'd1, 16'd0, long_read);
    send_frame(FRAME_READS, 16'd1, 16'd0, short_fill);
    send_frame(FRAME_READS, 16'd1, 16'd0, good);
    settle(200);
    check(same_words(drained, good), "only the well-formed batch queued");
    check(last_frame().ack == 16'd1, "it alone acknowledged");
    finish_test();
  endtask

  // Bits 31:9 of a read's length word and its unused base slots are ignored
  task automatic test_read_length_bits();
    logic [31:0] marked [$], plain [$], expected [$];
    start_test("read_length_bits");
    make_reads('{21, 17, 256, 0, 59, 1}, marked);
    mark_reads(marked, '{32'h0000_0200, 32'h8000_0000, 32'h0000_0200, 32'h0000_0200, 32'hFFFF_FE00,
                         32'h4000_0000});
    make_reads('{30, 8}, plain);
    send_frame(FRAME_READS, 16'd1, 16'd0, marked);
    settle(200);
    check(same_words(drained, marked), $sformatf("batch with bits 31:9 set queued: %0d of %0d words",
                                                 drained.size(), marked.size()));
    check(frames.size() != 0 && last_frame().ack == 16'd1, "batch with bits 31:9 set acknowledged");
    check(reads_accepted == 32'd6, $sformatf("%0d reads accepted, 6 sent", reads_accepted));
    send_frame(FRAME_READS, 16'd2, 16'd0, plain);
    settle(200);
    expected = {marked, plain};
    check(same_words(drained, expected), "next batch queued behind it");
    check(frames.size() != 0 && last_frame().ack == 16'd2, "next batch acknowledged");
    check(reads_accepted == 32'd8, $sformatf("%0d reads accepted, 8 sent", reads_accepted));
    check(bad_frames == 0, $sformatf("%0d bad frames counted", bad_frames));
    finish_test();
  endtask

  // Let the frames sent so far pass and check the bad frames they add
  task automatic expect_bad(string what, int expected);
    int earlier = bad_frames;
    settle(60);
    check(bad_frames - earlier == expected,
          $sformatf("%s: %0d bad frames counted, %0d expected", what, bad_frames - earlier, expected));
  endtask

  task automatic test_bad_frame_count();
    logic [31:0] many [$], short_fill [$], long_read [$], marked_long [$], good [$], lines [$], short_lines [$];
    start_test("bad_frame_count");
    cycles(HOLDOFF * 3);
    repeat (17) many.push_back(32'h0000_0000);
    make_reads('{20}, short_fill);
    void'(short_fill.pop_back());
    long_read = '{32'd300};
    for (int i = 0; i < 38; i++) long_read.push_back(32'h0);
    marked_long = '{32'h0000_0301};
    for (int i = 0; i < 33; i++) marked_long.push_back(32'h0);
    make_reads('{12}, good);
    for (int i = 0; i < 34; i++) lines.push_back($urandom);
    for (int i = 0; i < 33; i++) short_lines.push_back(lines[i]);

    // register frames, each at the next register number
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h8000_0005});
    expect_bad("REG write without its data word", 1);
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h0001_0000});
    expect_bad("REG read with bit 16 set", 1);
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h4000_0000});
    expect_bad("REG read with bit 30 set", 1);
    send_frame(FRAME_REG, 16'd1, 16'd0, many);
    expect_bad("REG frame of 17 reads", 1);
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h0000_0000}, 1);
    expect_bad("REG frame with a bad payload CRC", 1);
    check(executed.size() == 0, $sformatf("%0d accesses of dropped frames executed", executed.size()));
    check(count_frames(FRAME_REGRESP) == 0, "dropped register frames not answered");
    send_frame(FRAME_REG, 16'd1, 16'd0, '{32'h0000_0000});
    expect_bad("good REG frame", 0);
    check(executed.size() == 1 && count_frames(FRAME_REGRESP) == 1, "good register frame executed and answered");

    // data frames at the expected number, with room
    send_frame(FRAME_READS, 16'd1, 16'd0, short_fill);
    expect_bad("READS frame its reads do not fill", 1);
    send_frame(FRAME_READS, 16'd1, 16'd0, long_read);
    expect_bad("READS frame with a read of 300", 1);
    send_frame(FRAME_READS, 16'd1, 16'd0, marked_long);
    expect_bad("READS frame with a length word of 0x301", 1);
    send_frame(FRAME_READS, 16'd1, 16'd0, good, 1, 0);
    expect_bad("READS frame with a bad payload CRC", 1);
    send_frame(FRAME_READS, 16'd1, 16'd0, good, 0, 1);
    expect_bad("READS frame with a bad header CRC", 1);
    send_frame(FRAME_READS, 16'd1, 16'd0, good);
    expect_bad("good READS frame", 0);
    check(same_words(drained, good), "only the good batch queued");
    loading   = 1'b1;
    data_room = 1'b1;
    send_frame(FRAME_INDEX, 16'd2, 16'd0, short_lines);
    expect_bad("INDEX frame of 33 words", 1);
    send_frame(FRAME_INDEX, 16'd2, 16'd0, lines);
    expect_bad("good INDEX frame", 0);
    check(last_frame().ack == 16'd2, "good data frames acknowledged");
    finish_test();
  endtask

  task automatic test_first_cycle_after_reset();
    logic [31:0] payload [$];
    start_test("first_cycle_after_reset");
    make_reads('{16}, payload);
    @(negedge clk);
    reset_n = 1'b0;
    rx_gap_permille = 0;
    host_count = 4'd1;
    send_frame(FRAME_READS, 16'd1, 16'd0, payload);
    cycles(4);
    @(negedge clk);
    reset_n = 1'b1;
    @(posedge clk);
    #1 check(rx_valid && rx_ready, "frame word offered and taken in the first cycle");
    settle(200);
    rx_gap_permille = 200;
    check(same_words(drained, payload), "batch taken");
    finish_test();
  endtask

  // -------------------------------------------------------------- sequence

  initial begin
    start_bench("link");
    record_valid = 1'b0;
    trace_valid  = 1'b0;

    test_reads_taken();
    test_cut_data_frame();
    test_refused_then_register();
    test_duplicate_data();
    test_data_window_wrap();
    test_hunting();
    test_register_access();
    test_register_duplicate_after_pull();
    test_register_across_core_reset();
    test_register_cut_by_core_reset();
    test_register_malformed();
    test_results();
    test_window_full();
    test_resume_replay();
    test_ack_passes_replay();
    test_replay_bounds();
    test_stale_ack_after_core_reset();
    test_status_after_core_reset();
    test_reset_count();
    test_cable_pull_downstream();
    test_cable_pull_upstream();
    test_trace_frames();
    test_upstream_rate();
    test_index_frames();
    test_malformed_reads();
    test_read_length_bits();
    test_bad_frame_count();
    test_first_cycle_after_reset();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial #50ms time_out("link");

endmodule
