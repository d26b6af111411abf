// Cache read priority testbench

`timescale 1ns/1ps

module priority_tb;
  import smem_pkg::*;

  localparam logic [31:0] LOAD = 32'h0000_0B17;
  localparam int TAGS = 2 ** $bits(line_tag_t);
  localparam int DRAIN_LIMIT = 30000;

  // Lines out per channel, the specification's credit
  localparam int CREDIT = 5;

  // Request taken to last beat on an idle channel model (0.5 us)
  localparam int LATENCY = 25;

  // Line periods of the channel model in hundredths of a core cycle
  localparam int PERIOD_SLOW = 914;
  localparam int PERIOD_FAST = 800;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #10 clk = !clk;

  // DUT ports
  logic [ENGINES-1:0]           engine_req_valid, engine_req_hold, engine_urgent_hold;
  line_req_t [ENGINES-1:0]      engine_req;
  logic                         rsp_valid;
  line_rsp_t                    rsp;
  logic [1:0]                   channel_req_valid, channel_req_ready;
  logic [1:0][19:0]             channel_req_line;
  logic [1:0][CHANNEL_ID_W-1:0] channel_req_id;
  logic [1:0]                   channel_rsp_valid, channel_rsp_ready, channel_rsp_last;
  logic [1:0][CHANNEL_ID_W-1:0] channel_rsp_id;
  logic [1:0][63:0]             channel_rsp_data;
  logic [1:0]                   channel_ready, channel_idle;
  logic [1:0][4:0]              channel_queue_level;
  logic                         cache_disable, invalidate;
  logic [31:0]                  load_number;
  logic                         hit_event, miss_event, fill_event, fail_event, reissue_event;
  logic [1:0]                   trace_valid;
  logic [1:0][31:0]             trace_data;

  smem_cache dut (.*);

  assign load_number = LOAD;
  assign invalidate  = 1'b0;

  // --------------------------------------------------------------- lines

  function automatic logic [31:0] mix(int unsigned x, int unsigned i);
    logic [31:0] h;
    h = x * 32'h9E3779B1 + i * 32'h85EBCA77 + 32'h7654321;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    return h ^ (h >> 13);
  endfunction

  function automatic line_t make_line(int unsigned x);
    line_t       l;
    logic [31:0] crc;
    for (int i = 0; i < 12; i++) l[32*i +: 32] = mix(x, i);
    l[415:384] = 32'(x);
    crc = ~LOAD;
    for (int w = 0; w < 6; w++) crc = crc32c_dword(crc, l[64*w +: 64]);
    l[447:416] = crc;
    l[479:448] = LOAD;
    l[511:480] = '0;
    return l;
  endfunction

  // A line in damage_once comes back with a flipped bit the next time
  // either channel delivers it, and good after that
  bit damage_once [int];

  function automatic line_t channel_content(int unsigned x);
    line_t l;
    l = make_line(x);
    if (damage_once.exists(x)) begin
      l[200] = !l[200];
      damage_once.delete(x);
    end
    return l;
  endfunction

  // -------------------------------------------------------------- checks

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(string message);
    errors++;
    if (errors <= 20) $display("  ERROR at cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------ channels

  typedef struct {
    int unsigned line;
    int          id;
    int          first_beat;
  } request_t;

  typedef struct {
    int          cycle;
    int          channel;
    int unsigned line;
  } send_t;

  request_t queue [2][$];
  request_t stale_requests [2][$];
  send_t    sends [$];
  bit       sending [2], send_stale [2];
  line_t    send_data [2];
  int       send_id [2], send_beat [2];
  int       next_start [2];
  int       period [2];
  bit       paused [2];
  bit       keep_stale;
  bit       up [2];
  int       reset_left [2];
  int       down_since [2];
  int       lines_out [2], most_out [2];
  int       lines_done [2], taken [2];
  int       stale_sent;
  bit       last_valid [2], last_taken [2];
  logic [19:0] last_line [2];
  logic [CHANNEL_ID_W-1:0] last_id [2];

  // Lines out run from the request taken to its eighth beat taken. A reset
  // flushes them, and a stale line delivered later counts for nothing.
  task automatic channel_step(int c);
    bit loaded;

    // find a request newly presented while the channel is down
    loaded = channel_req_valid[c] && (!last_valid[c] || last_taken[c]
             || channel_req_line[c] != last_line[c] || channel_req_id[c] != last_id[c]);
    if (loaded && !channel_ready[c] && cycle - down_since[c] > 2)
      error($sformatf("line %0d presented to channel %0d while it is not ready", channel_req_line[c], c));
    last_valid[c] = channel_req_valid[c];
    last_taken[c] = channel_req_valid[c] && channel_req_ready[c];
    last_line[c]  = channel_req_line[c];
    last_id[c]    = channel_req_id[c];

    // take a request
    if (channel_req_valid[c] && channel_req_ready[c]) begin
      request_t r;
      send_t    s;
      if (!channel_ready[c]) error($sformatf("channel %0d took a request while not ready", c));
      r.line       = channel_req_line[c];
      r.id         = channel_req_id[c];
      r.first_beat = cycle + LATENCY - 7;
      foreach (queue[c][i]) if (queue[c][i].id == r.id) error($sformatf("channel %0d id %0d reused while out", c, r.id));
      queue[c].push_back(r);
      s.cycle   = cycle;
      s.channel = c;
      s.line    = r.line;
      sends.push_back(s);
      taken[c]++;
      lines_out[c]++;
      if (lines_out[c] > most_out[c]) most_out[c] = lines_out[c];
      if (lines_out[c] > CREDIT) error($sformatf("channel %0d has %0d lines out, credit %0d", c, lines_out[c], CREDIT));
    end

    // take a beat
    if (channel_rsp_valid[c] && channel_rsp_ready[c]) begin
      send_beat[c]++;
      if (send_beat[c] == 8) begin
        sending[c] = 0;
        if (!send_stale[c]) begin
          lines_out[c]--;
          lines_done[c]++;
        end
      end
    end

    // leave ready and flush
    if (reset_left[c] != 0) begin
      if (up[c]) begin
        if (keep_stale) foreach (queue[c][i]) stale_requests[c].push_back(queue[c][i]);
        queue[c].delete();
        lines_out[c]  = 0;
        down_since[c] = cycle;
      end
      up[c]      = 0;
      sending[c] = 0;
      reset_left[c]--;
    end else begin
      up[c] = 1;
    end

    // start a line, stale ones first, one start per period
    if (!sending[c] && up[c] && !paused[c] && cycle * 100 >= next_start[c]) begin
      if (stale_requests[c].size() != 0) begin
        sending[c]    = 1;
        send_stale[c] = 1;
        send_id[c]    = stale_requests[c][0].id;
        send_data[c]  = make_line(stale_requests[c][0].line);
        send_data[c][300] = !send_data[c][300];
        send_beat[c]  = 0;
        stale_requests[c].pop_front();
        stale_sent++;
      end else if (queue[c].size() != 0 && queue[c][0].first_beat <= cycle) begin
        sending[c]    = 1;
        send_stale[c] = 0;
        send_id[c]    = queue[c][0].id;
        send_data[c]  = channel_content(queue[c][0].line);
        send_beat[c]  = 0;
        queue[c].pop_front();
      end
      // keep the fraction of a period while the channel stays busy
      if (sending[c]) begin
        if (cycle * 100 - next_start[c] < 100) next_start[c] += period[c];
        else next_start[c] = cycle * 100 + period[c];
      end
    end

    channel_ready[c]       <= up[c];
    channel_rsp_valid[c]   <= sending[c] && up[c];
    channel_rsp_id[c]      <= CHANNEL_ID_W'(send_id[c]);
    channel_rsp_data[c]    <= send_data[c][64*(send_beat[c] % 8) +: 64];
    channel_rsp_last[c]    <= send_beat[c] == 7;
    channel_req_ready[c]   <= up[c];
    channel_idle[c]        <= queue[c].size() == 0 && !sending[c];
    channel_queue_level[c] <= 5'(queue[c].size() > 31 ? 31 : queue[c].size());
  endtask

  task automatic channel_reset(int c, int cycles);
    reset_left[c] = cycles;
    while (reset_left[c] != 0) @(posedge clk);
  endtask

  // Index of the first send of a line at or after a cycle, or -1
  function automatic int find_send(int unsigned line, int from);
    foreach (sends[i]) if (sends[i].line == line && sends[i].cycle >= from) return i;
    return -1;
  endfunction

  // ------------------------------------------------------------- engines

  typedef struct {
    int          context_id;
    int          half;
    int unsigned line;
    bit          urgent;
  } push_t;

  bit          busy [TAGS];
  bit          urgent_tag [TAGS];
  int unsigned want [TAGS];
  int          pushed_at [TAGS];
  int          answered_at [TAGS];
  int          issued, answered;
  push_t       direct [ENGINES][$];
  int          hold_pushes [ENGINES][2];
  int          most_hold_pushes [2];
  int          urgent_under_req_hold;

  // Ordinary floods take every free tag of contexts below flood_contexts
  bit          flood [ENGINES];
  int          flood_contexts;
  bit          flood_fresh;
  int unsigned flood_pool [$];
  int unsigned fresh_line;

  // Ordinary requests outstanding per engine, and cycles since each engine
  // last had one answered while it had one waiting
  int          ordinary_out [ENGINES];
  int          ordinary_gap [ENGINES];
  int          most_gap;

  // Priority stream of one engine: a step of two halves per urgent read
  bit          stream;
  int          stream_left [URGENT_READS];
  int          stream_steps;
  int unsigned stream_hits [$];
  int          stream_misses;
  int          most_urgent_hit;

  function automatic int tag_of(int e, int context_id, int half);
    return e * 32 + context_id * 2 + half;
  endfunction

  function automatic int unsigned next_fresh();
    fresh_line++;
    return 20000 + fresh_line;
  endfunction

  function automatic int free_flood_tag(int e);
    int tags [$];
    for (int k = 0; k < flood_contexts * 2; k++) if (!busy[e * 32 + k]) tags.push_back(e * 32 + k);
    if (tags.size() == 0) return -1;
    return tags[$urandom_range(tags.size() - 1)];
  endfunction

  task automatic queue_step(int read);
    push_t p;
    p.context_id = CONTEXTS - 1 - read;
    p.urgent     = 1;
    p.half       = 0;
    p.line       = stream_hits[$urandom_range(stream_hits.size() - 1)];
    direct[0].push_back(p);
    p.half = 1;
    if (stream_steps % 2 == 0) begin
      stream_misses++;
      p.line = 256 + (stream_misses % 256) + 512 * (8 + stream_misses / 256);
    end else begin
      p.line = stream_hits[$urandom_range(stream_hits.size() - 1)];
    end
    direct[0].push_back(p);
    stream_left[read] = 2;
    stream_steps++;
  endtask

  task automatic engine_step();

    // check the response loaded at this edge
    if (rsp_valid) begin
      int t = int'(rsp.tag);
      if (!busy[t]) error($sformatf("response for idle tag %0d", t));
      else begin
        if (rsp.fail) error($sformatf("fail flag for line %0d", want[t]));
        else if (rsp.data !== make_line(want[t])) error($sformatf("wrong data for tag %0d line %0d", t, want[t]));
        busy[t]        = 0;
        answered_at[t] = cycle;
        answered++;
        if (!urgent_tag[t]) begin
          ordinary_out[t / 32]--;
          ordinary_gap[t / 32] = 0;
        end else if (stream && t / 32 == 0 && (t % 32) / 2 >= CONTEXTS - URGENT_READS) begin
          int read = CONTEXTS - 1 - (t % 32) / 2;
          if (t % 2 == 0 && cycle - pushed_at[t] > most_urgent_hit) most_urgent_hit = cycle - pushed_at[t];
          stream_left[read]--;
          if (stream_left[read] == 0) queue_step(read);
        end
      end
    end

    // time the ordinary lanes
    for (int e = 0; e < ENGINES; e++) begin
      if (ordinary_out[e] > 0) ordinary_gap[e]++;
      else ordinary_gap[e] = 0;
      if (ordinary_gap[e] > most_gap) most_gap = ordinary_gap[e];
    end

    // push at most one request per engine, each class keeping to its slack
    for (int e = 0; e < ENGINES; e++) begin
      bit    hold [2];
      bit    allowed [2];
      push_t p;
      int    t;
      hold[0] = engine_req_hold[e];
      hold[1] = engine_urgent_hold[e];
      for (int k = 0; k < 2; k++) begin
        if (!hold[k]) hold_pushes[e][k] = 0;
        allowed[k] = !hold[k] || hold_pushes[e][k] < REQ_HOLD_SLACK;
      end
      engine_req_valid[e] <= 1'b0;
      t = -1;
      if (direct[e].size() != 0 && allowed[direct[e][0].urgent]
          && !busy[tag_of(e, direct[e][0].context_id, direct[e][0].half)]) begin
        p = direct[e].pop_front();
        t = tag_of(e, p.context_id, p.half);
      end else if (flood[e] && allowed[0]) begin
        t = free_flood_tag(e);
        p.urgent = 0;
        if (flood_fresh) p.line = next_fresh();
        else p.line = flood_pool[$urandom_range(flood_pool.size() - 1)];
      end
      if (t >= 0) begin
        busy[t]       = 1;
        want[t]       = p.line;
        urgent_tag[t] = p.urgent;
        pushed_at[t]  = cycle + 1;
        issued++;
        if (!p.urgent) ordinary_out[e]++;
        if (p.urgent && engine_req_hold[e]) urgent_under_req_hold++;
        if (hold[p.urgent]) begin
          hold_pushes[e][p.urgent]++;
          if (hold_pushes[e][p.urgent] > most_hold_pushes[p.urgent])
            most_hold_pushes[p.urgent] = hold_pushes[e][p.urgent];
        end
        engine_req_valid[e]   <= 1'b1;
        engine_req[e].urgent  <= p.urgent;
        engine_req[e].tag     <= line_tag_t'(t);
        engine_req[e].line    <= line_num_t'(p.line);
      end
    end
  endtask

  task automatic request(int e, int context_id, int half, int unsigned line, bit urgent);
    push_t p;
    p.context_id = context_id;
    p.half       = half;
    p.line       = line;
    p.urgent     = urgent;
    direct[e].push_back(p);
  endtask

  // Seed the process that drives the ports, because each process draws from
  // its own generator
  int     seed;
  bit     seeded;
  process driver;

  always @(posedge clk) begin
    if (!seeded) begin
      driver = process::self();
      driver.srandom(seed);
      seeded = 1;
    end
    if (reset_n) begin
      channel_step(0);
      channel_step(1);
      engine_step();
    end
  end

  // Count what the cache reports
  int fail_count, reissue_count, drop_count;

  always @(posedge clk) begin
    if (reset_n) begin
      fail_count    <= fail_count + int'(fail_event);
      reissue_count <= reissue_count + int'(reissue_event);
      drop_count    <= drop_count + int'(trace_valid[1] && trace_data[1][31:30] == 2'd3);
      if ($isunknown({channel_req_valid, channel_rsp_ready, engine_req_hold, engine_urgent_hold, rsp_valid}))
        error("unknown control output");
    end
  end

  // Urgent bit of every fill outcome of one line, from the fill trace
  int unsigned watch_line;
  bit          watch_urgent [$];

  always @(posedge clk) begin
    if (reset_n && trace_valid[1] && trace_data[1][31:30] != 2'd3 && trace_data[1][17:0] == watch_line[17:0])
      watch_urgent.push_back(trace_data[1][22]);
  end

  task automatic check_watch(int outcomes);
    $display("    fill trace of line %0d: %0d outcomes, %0d urgent", watch_line, watch_urgent.size(),
             watch_urgent.sum() with (int'(item)));
    if (watch_urgent.size() != outcomes) error($sformatf("%0d fill outcomes, expected %0d", watch_urgent.size(), outcomes));
    foreach (watch_urgent[i]) if (!watch_urgent[i]) error($sformatf("fill outcome %0d of line %0d not urgent", i, watch_line));
  endtask

  // -------------------------------------------------------------- phases

  function automatic int outstanding();
    int n = 0;
    for (int t = 0; t < TAGS; t++) n += int'(busy[t]);
    return n;
  endfunction

  function automatic int queued();
    int n = 0;
    for (int e = 0; e < ENGINES; e++) n += direct[e].size();
    return n;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic quiet();
    flood = '{default: 0};
    stream = 0;
  endtask

  // Start each case from a core reset with the invalidation walk done
  task automatic start_case(string name);
    $display("  %s", name);
    reset_n <= 1'b0;
    engine_req_valid <= '0;
    channel_ready <= '0;
    channel_req_ready <= '0;
    channel_rsp_valid <= '0;
    quiet();
    for (int c = 0; c < 2; c++) begin
      queue[c].delete();
      stale_requests[c].delete();
      sending[c]    = 0;
      up[c]         = 0;
      reset_left[c] = 0;
      lines_out[c]  = 0;
      most_out[c]   = 0;
      paused[c]     = 0;
      period[c]     = PERIOD_SLOW;
      next_start[c] = 0;
      down_since[c] = 0;
      last_valid[c] = 0;
    end
    for (int t = 0; t < TAGS; t++) busy[t] = 0;
    for (int e = 0; e < ENGINES; e++) begin
      direct[e].delete();
      ordinary_out[e] = 0;
      ordinary_gap[e] = 0;
      hold_pushes[e]  = '{0, 0};
    end
    sends.delete();
    damage_once.delete();
    keep_stale       = 0;
    cache_disable    = 1'b0;
    flood_contexts   = CONTEXTS - 1;
    flood_fresh      = 1;
    most_gap         = 0;
    most_hold_pushes = '{0, 0};
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    repeat (CACHE_ROWS + 40) @(posedge clk);
  endtask

  // Wait until every request has its response and both channels are idle
  task automatic drain();
    int waited = 0;
    quiet();
    paused = '{0, 0};
    while ((outstanding() != 0 || queued() != 0 || channel_idle != 2'b11 || stale_requests[0].size() != 0
            || stale_requests[1].size() != 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    if (outstanding() != 0) begin
      error($sformatf("%0d requests never answered", outstanding()));
      for (int t = 0; t < TAGS; t++) if (busy[t]) $display("    tag %0d waits for line %0d", t, want[t]);
    end
    if (queued() != 0) error($sformatf("%0d requests never pushed", queued()));
  endtask

  task automatic finish_case(string name);
    if (errors == 0) begin
      passed++;
      $display("  %-50s passed", name);
    end else begin
      failed++;
      $display("  %-50s FAILED (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // Wait for an engine's direct requests to go in, then for a tag's
  // response, at most a number of cycles
  task automatic wait_answer(int e, int t, int limit);
    int waited = 0;
    while ((direct[e].size() != 0 || busy[t]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Cache disabled, both channels holding their lines, and every engine
  // pushing fresh ordinary lines until its lane holds. The priority request
  // goes in as the channels start to return lines.
  task automatic test_priority_past_full_table();
    int t, bound, measured, line_period;
    start_case("priority request past a full miss table");
    cache_disable = 1'b1;
    paused = '{1, 1};
    flood = '{1, 1, 1, 1};
    idle(300);
    if (engine_req_hold != '1) error($sformatf("ordinary lanes not held (%b)", engine_req_hold));
    if (lines_out[0] != CREDIT || lines_out[1] != CREDIT)
      error($sformatf("lines out %0d and %0d, expected the credit on both", lines_out[0], lines_out[1]));
    if (int'(dut.free_count) > 2 * URGENT_READS + 4)
      error($sformatf("%0d miss-table entries free, expected only the reserve", dut.free_count));
    $display("    %0d ordinary requests outstanding, %0d lines out, %0d entries free", outstanding(),
             lines_out[0] + lines_out[1], dut.free_count);

    t = tag_of(0, CONTEXTS - 1, 0);
    request(0, CONTEXTS - 1, 0, 7777, 1'b1);
    paused = '{0, 0};
    wait_answer(0, t, 3000);

    // Lookup and compare with two fills ahead, a credit coming back, the
    // request register, the lines ahead in the channel, the beats, the fill
    // slot and the response
    line_period = (PERIOD_SLOW + 99) / 100;
    bound = 12 + (line_period + 8) + 2 + ((LATENCY - 6) > ((CREDIT - 1) * line_period + 1)
            ? LATENCY - 6 : (CREDIT - 1) * line_period + 1) + 8 + 12;
    if (busy[t]) error("priority request not answered within 3000 cycles");
    else begin
      measured = answered_at[t] - pushed_at[t];
      $display("    priority request answered in %0d cycles (%.2f us), bound %0d", measured,
               measured * 0.02, bound);
      if (measured > bound) error($sformatf("priority request took %0d cycles, bound %0d", measured, bound));
    end
    drain();
  endtask

  // Ordinary hits from every engine beside a priority stream from engine 0.
  // An urgent step asks again in the cycle after its second response, so the
  // stream takes at most 2 x URGENT_READS of every 7 slots and round-robin
  // reaches each ordinary lane within about 28 cycles. The bound doubles that
  // for the fill slots of the stream's misses.
  task automatic test_ordinary_beside_stream();
    localparam int GAP_BOUND = 64;
    int ordinary_before;
    start_case("ordinary lanes served beside a priority stream");

    // warm the ordinary and the priority hit lines
    flood_pool.delete();
    stream_hits.delete();
    for (int k = 0; k < 48; k++) flood_pool.push_back(64 + k);
    for (int k = 0; k < 32; k++) stream_hits.push_back(128 + k);
    foreach (flood_pool[k]) request(k % ENGINES, (k / ENGINES) % 8, 0, flood_pool[k], 1'b0);
    drain();
    foreach (stream_hits[k]) request(k % ENGINES, (k / ENGINES) % 8, 0, stream_hits[k], 1'b0);
    drain();

    flood_fresh    = 0;
    flood_contexts = CONTEXTS - URGENT_READS;
    most_gap       = 0;
    most_urgent_hit = 0;
    stream_steps   = 0;
    ordinary_before = answered;
    stream = 1;
    for (int r = 0; r < URGENT_READS; r++) queue_step(r);
    flood = '{1, 1, 1, 1};
    idle(5000);
    $display("    %0d priority steps, %0d responses, longest ordinary wait %0d cycles (bound %0d)",
             stream_steps, answered - ordinary_before, most_gap, GAP_BOUND);
    $display("    longest priority hit %0d cycles from push to response", most_urgent_hit);
    if (most_gap > GAP_BOUND) error($sformatf("an ordinary lane waited %0d cycles", most_gap));
    if (stream_steps < 100) error($sformatf("priority stream made only %0d steps", stream_steps));
    drain();
  endtask

  // A priority lookup joins an ordinary miss that is still waiting to be sent
  task automatic test_priority_merge();
    int from, index, failed_at, first_send, skipped;
    int unsigned line = 9999;
    start_case("priority merge into a waiting ordinary miss");
    watch_line = line;
    watch_urgent.delete();
    cache_disable = 1'b1;
    paused = '{1, 1};
    for (int k = 0; k < 16; k++) request(1 + k % 3, k / 3, 0, next_fresh(), 1'b0);
    idle(20);
    request(0, 0, 0, line, 1'b0);
    idle(40);
    if (find_send(line, 0) >= 0) error("setup: the ordinary miss was sent before the merge");
    flood = '{0, 1, 1, 1};
    idle(60);

    request(0, CONTEXTS - 1, 0, line, 1'b1);
    damage_once[line] = 1;
    idle(20);
    from = cycle;
    paused = '{0, 0};

    // the merged entry goes first
    while (find_send(line, from) < 0 && cycle - from < 2000) @(posedge clk);
    index = find_send(line, from);
    if (index < 0) error("merged miss never sent");
    else begin
      skipped = 0;
      foreach (sends[i]) if (sends[i].cycle >= from && i < index) skipped++;
      $display("    merged miss sent to channel %0d after %0d other sends", sends[index].channel, skipped);
      if (skipped != 0) error($sformatf("%0d ordinary misses were sent ahead of the merged one", skipped));

      // the reissue after the failed check also goes first
      while (fail_count == 0 && cycle - from < 3000) @(posedge clk);
      failed_at = cycle;
      while (find_send(line, sends[index].cycle + 1) < 0 && cycle - failed_at < 2000) @(posedge clk);
      first_send = find_send(line, sends[index].cycle + 1);
      if (fail_count == 0) error("the damaged line did not fail its check");
      else if (first_send < 0) error("failed line never reissued");
      else begin
        skipped = 0;
        foreach (sends[i])
          if (sends[i].cycle >= failed_at && i < first_send && sends[i].channel == sends[first_send].channel)
            skipped++;
        $display("    reissue sent to channel %0d, %0d cycles after the failure, after %0d other sends there",
                 sends[first_send].channel, sends[first_send].cycle - failed_at, skipped);
        if (sends[first_send].channel == sends[index].channel) error("reissue went to the same channel");
        if (skipped > 1) error($sformatf("%0d ordinary misses were sent ahead of the reissue", skipped));
      end
    end
    drain();
    check_watch(2);
  endtask

  // Line rate at the channel ports with fresh ordinary misses
  task automatic measure_rate(int line_period, int cycles);
    int done [2];
    real rate [2], model;
    period = '{line_period, line_period};
    idle(600);
    done = lines_done;
    idle(cycles);
    model = 64.0 * 50.0 * 100.0 / line_period;
    for (int c = 0; c < 2; c++) begin
      rate[c] = (lines_done[c] - done[c]) * 64.0 * 50.0 / cycles;
      if (rate[c] < 0.95 * model) error($sformatf("channel %0d at %.1f MB/s against %.1f MB/s", c, rate[c], model));
    end
    $display("    line every %.2f cycles: %.1f and %.1f MB/s against %.1f MB/s, at most %0d and %0d lines out",
             line_period / 100.0, rate[0], rate[1], model, most_out[0], most_out[1]);
  endtask

  task automatic test_credit();
    int taken_before;
    start_case("channel credit and rate");
    cache_disable = 1'b1;
    flood = '{1, 1, 1, 1};
    measure_rate(PERIOD_FAST, 5000);
    measure_rate(PERIOD_SLOW, 5000);
    if (most_out[0] != CREDIT || most_out[1] != CREDIT)
      error($sformatf("at most %0d and %0d lines out, credit %0d", most_out[0], most_out[1], CREDIT));

    // flush a channel holding its credit, then see the credit come back
    paused = '{1, 0};
    idle(200);
    if (lines_out[0] != CREDIT) error($sformatf("setup: %0d lines out on A", lines_out[0]));
    channel_reset(0, 100);
    taken_before = taken[0];
    idle(200);
    $display("    A took %0d requests after its reset", taken[0] - taken_before);
    if (taken[0] - taken_before != CREDIT) error($sformatf("A took %0d requests after its reset, credit %0d",
                                                     taken[0] - taken_before, CREDIT));
    paused = '{0, 0};
    measure_rate(PERIOD_SLOW, 3000);
    drain();
  endtask

  // A channel is reset with a priority miss out on it
  task automatic test_reset_with_priority_out();
    int t, index, fall, moved, bound, line_period;
    int drops, stale_before;
    int unsigned line = 8888, second = 8889;
    start_case("channel reset with a priority miss out");
    watch_line = line;
    watch_urgent.delete();
    cache_disable = 1'b1;
    keep_stale = 1;
    flood = '{0, 1, 1, 1};
    idle(400);

    t = tag_of(0, CONTEXTS - 1, 0);
    request(0, CONTEXTS - 1, 0, line, 1'b1);
    while (direct[0].size() != 0) @(posedge clk);
    while (find_send(line, 0) < 0 && busy[t]) @(posedge clk);
    index = find_send(line, 0);
    if (index < 0) error("priority miss never sent");
    else begin
      int c = sends[index].channel;
      drops = drop_count;
      stale_before = stale_sent;
      fork
        channel_reset(c, 150);
      join_none
      @(posedge clk);
      fall = cycle;

      // a second priority miss while the channel is down
      request(0, CONTEXTS - 2, 0, second, 1'b1);
      line_period = (PERIOD_SLOW + 99) / 100;
      bound = line_period + 16;
      while (find_send(line, fall) < 0 && cycle - fall < 2000) @(posedge clk);
      moved = find_send(line, fall);
      if (moved < 0) error("priority miss not reissued");
      else begin
        $display("    reissued to channel %0d %0d cycles after the reset, bound %0d", sends[moved].channel,
                 sends[moved].cycle - fall, bound);
        if (sends[moved].channel == c) error("priority miss waited for the channel in reset");
        if (sends[moved].cycle - fall > bound) error($sformatf("reissue took %0d cycles", sends[moved].cycle - fall));
      end
      while (find_send(second, fall) < 0 && cycle - fall < 2000) @(posedge clk);
      moved = find_send(second, fall);
      if (moved < 0) error("second priority miss never sent");
      else if (sends[moved].channel == c && sends[moved].cycle < fall + 150)
        error("second priority miss sent to the channel in reset");
      while (stale_requests[c].size() != 0 && cycle - fall < 3000) @(posedge clk);
      idle(40);
      $display("    %0d stale lines delivered, %0d dropped", stale_sent - stale_before, drop_count - drops);
      if (stale_sent == stale_before) error("setup: no stale line delivered");
      if (drop_count - drops < stale_sent - stale_before) error("a stale line was not dropped");
    end
    drain();
    check_watch(1);
  endtask

  // Engines 2 and 3 fill their ordinary lanes, and engines 0 and 1 push
  // eight ordinary and then sixteen urgent requests, while the invalidation
  // walk holds the arbiter
  task automatic test_lane_slack();
    start_case("slack of both lanes");
    reset_n <= 1'b0;
    repeat (4) @(posedge clk);
    flood_contexts = 8;
    urgent_under_req_hold = 0;
    most_hold_pushes = '{0, 0};
    reset_n <= 1'b1;
    flood = '{0, 0, 1, 1};
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 8; k++) request(e, k / 2, k % 2, next_fresh(), 1'b0);
      for (int k = 0; k < 16; k++) request(e, 4 + k / 2, k % 2, next_fresh(), 1'b1);
    end
    idle(400);
    $display("    at most %0d ordinary and %0d urgent pushes under hold, %0d urgent under req_hold",
             most_hold_pushes[0], most_hold_pushes[1], urgent_under_req_hold);
    if (most_hold_pushes[0] != REQ_HOLD_SLACK) error("ordinary lane did not take its slack");
    if (most_hold_pushes[1] != REQ_HOLD_SLACK) error("priority lane did not take its slack");
    if (urgent_under_req_hold == 0) error("no urgent request pushed while req_hold was high");
    drain();
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("priority tb: seed %0d, credit %0d, %0d urgent reads", seed, CREDIT, URGENT_READS);

    engine_req_valid = '0;
    engine_req = '0;
    cache_disable = 1'b0;
    for (int c = 0; c < 2; c++) begin
      channel_rsp_valid[c] = 1'b0;
      channel_req_ready[c] = 1'b0;
      channel_ready[c] = 1'b0;
      channel_queue_level[c] = '0;
      channel_idle[c] = 1'b1;
      lines_done[c] = 0;
      taken[c] = 0;
    end
    fail_count = 0; reissue_count = 0; drop_count = 0;
    stale_sent = 0; fresh_line = 0; watch_line = '1;
    issued = 0; answered = 0;
    flood = '{default: 0};
    stream = 0;

    test_priority_past_full_table();  finish_case("priority request past a full miss table");
    test_ordinary_beside_stream();    finish_case("ordinary lanes served beside a priority stream");
    test_priority_merge();            finish_case("priority merge into a waiting ordinary miss");
    test_credit();                    finish_case("channel credit and rate");
    test_reset_with_priority_out();   finish_case("channel reset with a priority miss out");
    test_lane_slack();                finish_case("slack of both lanes");

    $display("priority tb: %0d requests, %0d answered, %0d failures, %0d reissues, %0d stale drops",
             issued, answered, fail_count, reissue_count, drop_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("priority tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
