// Calibration engine testbench

module tb_calibrate;
  import smem_pkg::*;
  import smem_host_pkg::*;

  logic clk = 1'b0;

  always #10 clk = !clk;

  logic reset_n = 1'b0;
  logic power_reset_n = 1'b0;

  // Register side
  logic        register_write = 1'b0;
  logic [4:0]  register_address = '0;
  logic [31:0] register_data = '0;
  logic [4:0]  read_address = '0;
  logic [31:0] read_value;
  logic        active;

  // Channel side
  logic [1:0]                   channel_up = '0;
  logic [1:0]                   channel_reinit = '0;
  logic [1:0]                   owner;
  logic                         req_valid, req_write, write_valid;
  logic [1:0]                   req_ready, write_ready;
  logic [19:0]                  req_line;
  logic [CHANNEL_ID_W-1:0]      req_id;
  logic [63:0]                  write_data;
  logic [1:0]                   rsp_valid, rsp_last;
  logic [1:0][CHANNEL_ID_W-1:0] rsp_id;
  logic [1:0][63:0]             rsp_data;
  logic [1:0][4:0]              phase_target;
  logic [1:0]                   phase_settled;
  logic [1:0][3:0]              read_delay;
  logic [1:0]                   read_delay_done;

  smem_calibrate u_dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .power_reset_n   (power_reset_n),
    .register_write  (register_write),
    .register_address(register_address),
    .register_data   (register_data),
    .read_address    (read_address),
    .read_value      (read_value),
    .active          (active),
    .channel_up      (channel_up),
    .channel_reinit  (channel_reinit),
    .owner           (owner),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_line        (req_line),
    .req_id          (req_id),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_data      (write_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .phase_target    (phase_target),
    .phase_settled   (phase_settled),
    .read_delay      (read_delay),
    .read_delay_done (read_delay_done)
  );

  `include "tb_cases.svh"

  // Test pattern, computed here on its own
  function automatic logic [31:0] pattern(input int w);
    logic [31:0] state;
    case (w / 8)
      0: return {4{8'(1 << w)}};
      1: return ~{4{8'(1 << (w - 8))}};
      2: return w % 2 == 0 ? 32'h00000000 : 32'hFFFFFFFF;
      3: return w % 2 == 0 ? 32'h55555555 : 32'hAAAAAAAA;
      default: begin
        state = 32'hACE1F00D;
        for (int k = 32; k <= w; k++) begin
          if (state[0]) state = (state >> 1) ^ 32'h80200003;
          else          state = state >> 1;
        end
        return state;
      end
    endcase
  endfunction

  // --------------------------------------------------- board and channels

  // Each channel passes where its pass table says and has an optional
  // stuck pin. Elsewhere it inverts the even words of every beat at points
  // with an even phase and the odd words at the others.
  logic [1:0][31:0][15:0] pass_table;
  logic [1:0][31:0]       stuck_pin = '0;

  // Forwarded clock phases, one step every 20 cycles toward the target.
  // The PLL's reset returns both to P 14.
  int   phase [2] = '{14, 14};
  int   step_timer [2] = '{0, 0};
  logic pll_reset = 1'b0;

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (pll_reset) begin
        phase[c]      <= 14;
        step_timer[c] <= 0;
      end else if (phase[c] != int'(phase_target[c])) begin
        step_timer[c] <= step_timer[c] + 1;
        if (step_timer[c] == 19) begin
          phase[c]      <= phase[c] + (int'(phase_target[c]) > phase[c] ? 1 : -1);
          step_timer[c] <= 0;
        end
      end
    end
  end

  assign phase_settled[0] = phase[0] == int'(phase_target[0]);
  assign phase_settled[1] = phase[1] == int'(phase_target[1]);

  // Delay handshake of a few cycles, dropping done as the delay changes
  logic [1:0][3:0] delay_applied;
  int              delay_timer [2] = '{0, 0};
  logic [1:0]      delay_waiting = '0;

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!power_reset_n) begin
        delay_applied[c] <= 4'd10;
      end else if (read_delay[c] != delay_applied[c]) begin
        delay_timer[c] <= delay_timer[c] + 1;
        if (delay_timer[c] == 6) begin
          delay_applied[c] <= read_delay[c];
          delay_timer[c]   <= 0;
        end
      end
    end
  end

  assign read_delay_done[0] = read_delay[0] == delay_applied[0];
  assign read_delay_done[1] = read_delay[1] == delay_applied[1];

  // Lines, reads in flight and the counts the checks need
  typedef struct {
    int          channel;
    int          id;
    int          line;
    logic [4:0]  phase;
    logic [3:0]  delay;
    longint      due;
  } read_t;

  logic [63:0] memory [2][4][8];
  read_t       reads [$];
  int          write_line [2] = '{-1, -1};
  int          write_beat [2] = '{0, 0};
  int          reads_seen [2] = '{0, 0};
  int          peak_outstanding = 0;
  logic [63:0] id_busy [2];
  logic [1:0]  room;
  longint      cycle = 0;

  // A channel answers one read at a time, the oldest due first after a
  // random bank order
  read_t current [2];
  logic  sending [2] = '{1'b0, 1'b0};
  int    beat [2] = '{0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    room  <= 2'($urandom);
    for (int c = 0; c < 2; c++)
      if (reset_n && $countones(id_busy[c]) > peak_outstanding) peak_outstanding <= $countones(id_busy[c]);
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign req_ready[c]   = owner[c] && channel_up[c] && write_line[c] < 0 && room[c];
    assign write_ready[c] = owner[c] && channel_up[c] && write_line[c] >= 0 && room[c];

    // A reset or re-initialization flushes the channel
    always @(posedge clk) begin
      if (!reset_n || !channel_up[c] || channel_reinit[c]) begin
        sending[c]    <= 1'b0;
        write_line[c] <= -1;
        id_busy[c]    <= '0;
        for (int i = reads.size() - 1; i >= 0; i--) if (reads[i].channel == c) reads.delete(i);
      end else begin
        // requests and write beats
        if (owner[c] && req_valid && req_ready[c]) begin
          if (req_line[19:2] != 18'h3FFFF) error($sformatf("request outside the test lines, line 0x%05x", req_line));
          if (!phase_settled[c] || !read_delay_done[c]) error("request while the phase or delay moves");
          if (req_write) begin
            write_line[c] <= int'(req_line[1:0]);
            write_beat[c] <= 0;
          end else begin
            if (req_id[1:0] != req_line[1:0]) error("read id does not name its line");
            if (id_busy[c][req_id[5:0]]) error($sformatf("read id %0d reused while in flight", req_id));
            id_busy[c][req_id[5:0]] <= 1'b1;
            reads_seen[c] <= reads_seen[c] + 1;
            reads.push_back('{c, int'(req_id), int'(req_line[1:0]), 5'(phase[c]), delay_applied[c],
                              cycle + 10 + $urandom % 30});
          end
        end
        if (owner[c] && write_valid && write_ready[c]) begin
          memory[c][write_line[c]][write_beat[c]] <= write_data;
          write_beat[c] <= write_beat[c] + 1;
          if (write_beat[c] == 7) write_line[c] <= -1;
        end

        // responses
        if (!sending[c]) begin
          int    pick;
          read_t picked;
          pick = -1;
          foreach (reads[i])
            if (pick < 0 && reads[i].channel == c && reads[i].due <= cycle && $urandom % 2 == 0) pick = i;
          if (pick >= 0) begin
            picked = reads[pick];
            reads.delete(pick);
            current[c] <= picked;
            sending[c] <= 1'b1;
            beat[c]    <= 0;
          end
        end else begin
          beat[c] <= beat[c] + 1;
          if (beat[c] == 7) begin
            sending[c] <= 1'b0;
            id_busy[c][current[c].id[5:0]] <= 1'b0;
          end
        end
      end
    end

    // The word read back depends on the setting at which the read was made
    always_comb begin
      logic [63:0] word;
      logic        good;
      word = memory[c][current[c].line][beat[c]];
      good = pass_table[c][current[c].phase][current[c].delay];
      if (!good) word = word ^ (current[c].phase[0] ? 64'hFFFFFFFF_00000000 : 64'h00000000_FFFFFFFF);
      word = word & ~{stuck_pin[c], stuck_pin[c]};
      rsp_valid[c] = sending[c];
      rsp_last[c]  = beat[c] == 7;
      rsp_id[c]    = CHANNEL_ID_W'(current[c].id);
      rsp_data[c]  = word;
    end
  end

  // The engine drives a channel only while it owns it
  always @(posedge clk) begin
    if (reset_n && owner == 2'b11) error("both channels owned");
    if (reset_n && !active && owner != '0) error("a channel owned while idle");
  end

  // ------------------------------------------------------------ helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_register(input int channel, input logic [3:0] offset, input logic [31:0] data);
    @(negedge clk);
    register_write   = 1'b1;
    register_address = {1'(channel), offset};
    register_data    = data;
    @(negedge clk);
    register_write   = 1'b0;
  endtask

  task automatic read_register(input int channel, input logic [3:0] offset, output logic [31:0] value);
    read_address = {1'(channel), offset};
    #1;
    value = read_value;
  endtask

  task automatic expect_register(input int channel, input logic [3:0] offset, input logic [31:0] value,
                                 input string name);
    logic [31:0] seen;
    read_register(channel, offset, seen);
    if (seen !== value) error($sformatf("channel %0d %s reads 0x%08x, expected 0x%08x", channel, name, seen, value));
  endtask

  // Pass table from a list of rectangles, one run of phases per delay
  task automatic clear_table(input int channel);
    pass_table[channel] = '0;
  endtask

  task automatic pass_run(input int channel, input int delay, input int first, input int last);
    for (int p = first; p <= last; p++) pass_table[channel][p][delay] = 1'b1;
  endtask

  // Choice made from the table by the rule, written out plainly
  typedef struct {
    logic       found;
    int         phase;
    int         delay;
    int         width;
    logic       cut;
    logic [127:0] map;
  } result_t;

  function automatic result_t expected_result(input int channel, input int phase_first, input int phase_last,
                                              input int delay_first, input int delay_last);
    result_t result;
    int phase_end, delay_end, best_length, best_distance, best_delay, best_first, best_last;
    phase_end = phase_last < phase_first ? phase_first : (phase_last > phase_first + 15 ? phase_first + 15 : phase_last);
    delay_end = delay_last < delay_first ? delay_first : (delay_last > delay_first + 7 ? delay_first + 7 : delay_last);
    result = '{1'b0, 0, 0, 0, 1'b0, '0};
    best_length = 0;
    for (int d = delay_first; d <= delay_end; d++) begin
      int run_first;
      run_first = -1;
      for (int p = phase_first; p <= phase_end + 1; p++) begin
        logic good;
        good = p <= phase_end && pass_table[channel][p][d] && stuck_pin[channel] == '0;
        if (p <= phase_end) result.map[8 * (p - phase_first) + (d - delay_first)] = good;
        if (good && run_first < 0) run_first = p;
        if (!good && run_first >= 0) begin
          int length, distance;
          length   = p - run_first;
          distance = run_first + p - 1 - 37;
          if (distance < 0) distance = -distance;
          if (length > best_length || length == best_length && distance < best_distance) begin
            best_length   = length;
            best_distance = distance;
            best_delay    = d;
            best_first    = run_first;
            best_last     = p - 1;
          end
          run_first = -1;
        end
      end
    end
    if (best_length > 0) begin
      result.found = 1'b1;
      result.phase = (best_first + best_last) / 2;
      result.delay = best_delay;
      result.width = best_length;
      result.cut   = best_first == phase_first || best_last == phase_end;
    end
    return result;
  endfunction

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (active && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (active) error("the sweep did not finish");
  endtask

  // Run a sweep and check every register against the plain choice
  task automatic sweep_and_check(input int channel, input int phase_first, input int phase_last,
                                 input int delay_first, input int delay_last,
                                 input logic [31:0] mask, input int old_phase, input int old_delay);
    result_t     want;
    logic [31:0] status, seen;
    int          final_phase, final_delay;
    want = expected_result(channel, phase_first, phase_last, delay_first, delay_last);
    write_register(channel, CAL_RANGE, {4'd0, 4'(delay_last), 4'd0, 4'(delay_first), 3'd0, 5'(phase_last), 3'd0,
                                        5'(phase_first)});
    write_register(channel, CAL_START, 32'd1);
    cycles(1);
    read_register(channel, CAL_STATUS, seen);
    if (!active || !seen[0]) error("busy not set by the start");
    wait_idle(400000);
    final_phase = want.found ? want.phase : old_phase;
    final_delay = want.found ? want.delay : old_delay;
    status = {3'd0, 5'(want.width), 4'd0, want.found ? 4'(want.delay) : 4'd0,
              3'd0, want.found ? 5'(want.phase) : 5'd0, 4'd0, want.cut, !want.found, 1'b1, 1'b0};
    expect_register(channel, CAL_STATUS, status, "CAL_STATUS");
    expect_register(channel, CAL_PHASE, 32'(final_phase), "PHASE");
    expect_register(channel, CAL_READ_DELAY, 32'(final_delay), "READ_DELAY");
    expect_register(channel, CAL_ERROR_MASK, mask, "CAL_ERROR_MASK");
    for (int k = 0; k < 4; k++)
      expect_register(channel, CAL_MAP0 + 4'(k), want.map[32*k +: 32], $sformatf("CAL_MAP%0d", k));
    if (phase[channel] != final_phase || delay_applied[channel] != 4'(final_delay))
      error($sformatf("channel left at P %0d, d %0d", phase[channel], delay_applied[channel]));
    if (owner != '0) error("channel still owned after the sweep");
  endtask

  // Sweep channel A over the default range and cut it short where asked.
  // PHASE and READ_DELAY are read in every cycle in which CAL_STATUS shows
  // busy, and must return the setting from before the sweep.
  typedef enum int {NO_CUT, WALK_IN, AT_POINT, STEP_BETWEEN, FINAL_WALK} cut_place_t;
  typedef enum int {CORE_RESET, REINIT, LOCK_LOSS} cut_cause_t;

  task automatic sweep_cut(input cut_place_t place, input cut_cause_t cause, input int old_phase,
                           input int old_delay);
    result_t     want;
    logic [31:0] status, phase_seen, delay_seen, other_status;
    int          reads_before, wrong, busy_cycles, final_walk_cycles, other_phase;
    logic        past_last, on_walk, due;
    string       name;

    name = place == NO_CUT ? "whole sweep" : $sformatf("%s at %s", cause.name(), place.name());
    name = name.tolower();
    want = expected_result(0, 11, 26, 10, 12);
    write_register(0, CAL_RANGE, 32'h0C0A1A0B);
    read_register(1, CAL_STATUS, other_status);
    read_register(1, CAL_PHASE, phase_seen);
    other_phase       = int'(phase_seen);
    reads_before      = reads_seen[0];
    wrong             = 0;
    busy_cycles       = 0;
    final_walk_cycles = 0;
    past_last         = 1'b0;
    due               = 1'b0;
    write_register(0, CAL_START, 32'd1);

    // watch every cycle until busy clears or the cut is due
    while (busy_cycles < 400000) begin
      @(negedge clk);
      read_register(0, CAL_STATUS, status);
      if (!status[0]) break;
      busy_cycles++;
      past_last = past_last || phase[0] == 26;
      on_walk   = past_last && phase_target[0] != 5'd26;
      if (on_walk) final_walk_cycles++;
      read_register(0, CAL_PHASE, phase_seen);
      read_register(0, CAL_READ_DELAY, delay_seen);
      if (phase_seen != 32'(old_phase) || delay_seen != 32'(old_delay)) begin
        if (wrong == 0)
          error($sformatf("%s: PHASE %0d and READ_DELAY %0d read while busy, PLL at P %0d%s, expected P %0d and d %0d",
                          name, phase_seen, delay_seen, phase[0],
                          on_walk ? $sformatf(" on the walk to P %0d", phase_target[0]) : "", old_phase, old_delay));
        wrong++;
      end
      case (place)
        WALK_IN:      due = reads_seen[0] == reads_before && phase[0] == old_phase - 2;
        AT_POINT:     due = phase[0] == 13 && id_busy[0] != '0;
        STEP_BETWEEN: due = phase[0] == 12 && phase_target[0] == 5'd13;
        FINAL_WALK:   due = past_last && phase[0] == 24;
        default:      due = 1'b0;
      endcase
      if (due) break;
    end

    // a whole sweep clears busy once the channel stands at the choice
    if (place == NO_CUT) begin
      if (status[0]) error($sformatf("%s: still busy after %0d cycles", name, busy_cycles));
      if (final_walk_cycles == 0) error($sformatf("%s: no busy cycle on the walk from P 26", name));
      if (phase[0] != want.phase || delay_applied[0] != 4'(want.delay))
        error($sformatf("%s: busy cleared with channel A at P %0d, d %0d, the choice is P %0d, d %0d", name,
                        phase[0], delay_applied[0], want.phase, want.delay));
      expect_register(0, CAL_STATUS, {3'd0, 5'(want.width), 4'd0, 4'(want.delay), 3'd0, 5'(want.phase), 4'd0,
                                      want.cut, 1'b0, 1'b1, 1'b0}, "CAL_STATUS");
      expect_register(0, CAL_PHASE, 32'(want.phase), "PHASE");
      expect_register(0, CAL_READ_DELAY, 32'(want.delay), "READ_DELAY");
      return;
    end
    if (!due) error($sformatf("%s: the sweep ended before the cut", name));

    // cut it short
    case (cause)
      CORE_RESET: begin
        reset_n = 1'b0;
        cycles(20);
        @(negedge clk) reset_n = 1'b1;
      end
      REINIT: begin
        channel_reinit[0] = 1'b1;
        channel_up[0]     = 1'b0;
        @(negedge clk) channel_reinit[0] = 1'b0;
        cycles(200);
        @(negedge clk) channel_up[0] = 1'b1;
      end
      LOCK_LOSS: begin
        pll_reset  = 1'b1;
        reset_n    = 1'b0;
        channel_up = 2'b00;
        cycles(20);
        @(negedge clk) pll_reset = 1'b0;
        cycles(20);
        @(negedge clk) reset_n = 1'b1;
        cycles(200);
        @(negedge clk) channel_up = 2'b11;
      end
      default: ;
    endcase
    wait_idle(20000);

    // the setting from before, on both channels
    read_register(0, CAL_STATUS, status);
    if (cause == REINIT) begin
      if (!status[4] || status[0]) error($sformatf("%s: CAL_STATUS reads 0x%08x, expected bit 4 set", name, status));
      expect_register(1, CAL_STATUS, other_status, "CAL_STATUS");
    end else begin
      if (status != 32'h10) error($sformatf("%s: CAL_STATUS reads 0x%08x, expected 0x00000010", name, status));
      expect_register(1, CAL_STATUS, 32'h0, "CAL_STATUS");
    end
    expect_register(0, CAL_PHASE, 32'(old_phase), "PHASE");
    expect_register(0, CAL_READ_DELAY, 32'(old_delay), "READ_DELAY");
    if (phase_target[0] != 5'(old_phase) || read_delay[0] != 4'(old_delay))
      error($sformatf("%s: channel A driven to P %0d, d %0d", name, phase_target[0], read_delay[0]));
    cycles(1000);
    if (phase[0] != old_phase || delay_applied[0] != 4'(old_delay) || phase[1] != other_phase)
      error($sformatf("%s: channel A left at P %0d, d %0d and B at P %0d", name, phase[0], delay_applied[0],
                      phase[1]));
  endtask

  // Put channel A at a setting by hand
  task automatic set_by_hand(input int new_phase, input int new_delay);
    write_register(0, CAL_PHASE, 32'(new_phase));
    wait_idle(10000);
    write_register(0, CAL_READ_DELAY, 32'(new_delay));
    wait_idle(10000);
    expect_register(0, CAL_PHASE, 32'(new_phase), "PHASE set by hand");
    expect_register(0, CAL_READ_DELAY, 32'(new_delay), "READ_DELAY set by hand");
  endtask

  // --------------------------------------------------------------- cases

  initial begin
    logic [31:0] pattern_seen;
    int          reads_before;

    pass_table = '0;

    // Reset values, held for more than sixteen cycles as the chip does
    $display("calibrate: reset values");
    cycles(4);
    power_reset_n = 1'b1;
    cycles(20);
    @(negedge clk) reset_n = 1'b1;
    channel_up = 2'b11;
    cycles(50);
    for (int c = 0; c < 2; c++) begin
      expect_register(c, CAL_PHASE, 32'd14, "PHASE");
      expect_register(c, CAL_READ_DELAY, 32'd10, "READ_DELAY");
      expect_register(c, CAL_RANGE, 32'h0C0A1A0B, "CAL_RANGE");
      expect_register(c, CAL_STATUS, 32'd0, "CAL_STATUS");
      expect_register(c, CAL_ERROR_MASK, 32'd0, "CAL_ERROR_MASK");
      for (int k = 0; k < 4; k++) expect_register(c, CAL_MAP0 + 4'(k), 32'd0, "CAL_MAP");
      if (phase_target[c] != 5'd14 || read_delay[c] != 4'd10) error("setting moved at reset values");
    end
    if (owner != '0 || active) error("engine busy at reset");
    finish_case("reset_values");

    // The longest run wins, and the run nearest the middle breaks a tie
    $display("calibrate: pass map and the middle of tied runs");
    clear_table(0);
    pass_run(0, 10, 12, 17);
    pass_run(0, 11, 19, 24);
    pass_run(0, 12, 11, 16);
    sweep_and_check(0, 11, 26, 10, 12, 32'd0, 14, 10);
    expect_register(0, CAL_PHASE, 32'd21, "PHASE");
    expect_register(0, CAL_READ_DELAY, 32'd11, "READ_DELAY");
    if (peak_outstanding > 16) error($sformatf("%0d reads out at once", peak_outstanding));
    finish_case("middle_of_ties");

    // Equal runs at equal distance from the middle go to the lower delay
    $display("calibrate: equal runs go to the lower delay");
    clear_table(0);
    pass_run(0, 10, 15, 20);
    pass_run(0, 12, 17, 22);
    pass_run(0, 11, 11, 13);
    sweep_and_check(0, 11, 26, 10, 12, 32'd0, 21, 11);
    expect_register(0, CAL_PHASE, 32'd17, "PHASE");
    expect_register(0, CAL_READ_DELAY, 32'd10, "READ_DELAY");
    finish_case("lower_delay_tie");

    // A run at the end of the range is flagged
    $display("calibrate: cut run");
    clear_table(0);
    pass_run(0, 11, 20, 26);
    pass_run(0, 10, 14, 18);
    sweep_and_check(0, 11, 26, 10, 12, 32'd0, 17, 10);
    expect_register(0, CAL_STATUS, 32'h070B170A, "CAL_STATUS");
    finish_case("cut_flag");

    // Nothing passes: the previous setting stays
    $display("calibrate: failed sweep keeps the setting");
    clear_table(0);
    sweep_and_check(0, 11, 26, 10, 12, 32'hFFFFFFFF, 23, 11);
    expect_register(0, CAL_STATUS, 32'h00000006, "CAL_STATUS");
    finish_case("failure_keeps_setting");

    // A last below its first gives that axis one point
    $display("calibrate: one-point range");
    clear_table(0);
    pass_run(0, 11, 18, 18);
    reads_before = reads_seen[0];
    sweep_and_check(0, 18, 5, 11, 11, 32'd0, 23, 11);
    expect_register(0, CAL_STATUS, 32'h010B120A, "CAL_STATUS");
    if (reads_seen[0] - reads_before != 64) error($sformatf("%0d reads for one point", reads_seen[0] - reads_before));
    finish_case("one_point_range");

    // The test lines hold the pattern
    for (int w = 0; w < 64; w++) begin
      pattern_seen = memory[0][w / 16][(w % 16) / 2][32 * (w % 2) +: 32];
      if (pattern_seen !== pattern(w))
        error($sformatf("word %0d of the lines is 0x%08x, expected 0x%08x", w, pattern_seen, pattern(w)));
    end
    finish_case("pattern_words");

    // A stuck pin shows in the mask, and a range of sixteen by eight fills the map
    $display("calibrate: stuck pin on channel B");
    clear_table(1);
    for (int d = 6; d < 14; d++) pass_run(1, d, 8, 23);
    stuck_pin[1] = 32'h00002000;
    sweep_and_check(1, 8, 30, 6, 15, 32'h00002000, 14, 10);
    stuck_pin[1] = '0;
    finish_case("error_mask_stuck_pin");

    $display("calibrate: full sixteen by eight map on channel B");
    clear_table(1);
    for (int d = 6; d < 14; d++) pass_run(1, d, 8 + d - 6, 20);
    pass_run(1, 9, 21, 23);
    sweep_and_check(1, 8, 30, 6, 15, 32'd0, 14, 10);
    finish_case("full_map");

    // A re-initialization cuts the sweep short, and the setting walks back
    $display("calibrate: re-initialization during a sweep");
    clear_table(0);
    pass_run(0, 11, 11, 26);
    write_register(0, CAL_RANGE, 32'h0C0A1A0B);
    write_register(0, CAL_START, 32'd1);
    wait (phase_target[0] == 5'd15);
    cycles(2000);
    @(negedge clk) channel_reinit[0] = 1'b1;
    @(negedge clk) channel_reinit[0] = 1'b0;
    cycles(2);
    if (active || owner != '0) error("engine still busy after the re-initialization");
    expect_register(0, CAL_STATUS, 32'h10, "CAL_STATUS");
    if (phase_target[0] != 5'd18 || read_delay[0] != 4'd11) error("target not back at P 18, d 11");
    cycles(1000);
    if (phase[0] != 18 || delay_applied[0] != 4'd11) error("channel not walked back");
    finish_case("abort_reinit");

    // A core reset cuts it short too, keeps the setting and clears the rest
    $display("calibrate: core reset during a sweep");
    write_register(0, CAL_START, 32'd1);
    wait (u_dut.state == u_dut.READ);
    cycles(100);
    @(negedge clk) reset_n = 1'b0;
    cycles(20);
    @(negedge clk) reset_n = 1'b1;
    cycles(2);
    expect_register(0, CAL_STATUS, 32'h10, "CAL_STATUS");
    expect_register(1, CAL_STATUS, 32'h0, "CAL_STATUS");
    expect_register(0, CAL_PHASE, 32'd18, "PHASE");
    expect_register(0, CAL_READ_DELAY, 32'd11, "READ_DELAY");
    expect_register(1, CAL_PHASE, 32'd17, "PHASE");
    expect_register(1, CAL_READ_DELAY, 32'd9, "READ_DELAY");
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 4; k++) expect_register(c, CAL_MAP0 + 4'(k), 32'd0, "CAL_MAP");
    expect_register(1, CAL_RANGE, 32'h0C0A1A0B, "CAL_RANGE");
    if (phase_target[0] != 5'd18 || active) error("target not back at P 18");
    finish_case("abort_core_reset");

    // A manual setting is walked to and becomes complete once applied
    $display("calibrate: manual setting");
    write_register(1, CAL_PHASE, 32'hFFFFFF33);
    cycles(2);
    if (phase_target[1] != 5'd19 || !active || owner != 2'b10) error("manual phase not driven");
    expect_register(1, CAL_PHASE, 32'd17, "PHASE during the walk");
    expect_register(1, CAL_STATUS, 32'd0, "CAL_STATUS during the walk");
    wait_idle(10000);
    expect_register(1, CAL_PHASE, 32'd19, "PHASE");
    if (phase[1] != 19) error("channel B not walked to P 19");
    write_register(1, CAL_READ_DELAY, 32'hFFFFFFF4);
    cycles(2);
    if (read_delay[1] != 4'd4 || !active) error("manual delay not driven");
    expect_register(1, CAL_READ_DELAY, 32'd9, "READ_DELAY during the change");
    wait_idle(10000);
    expect_register(1, CAL_READ_DELAY, 32'd4, "READ_DELAY");
    write_register(1, CAL_START, 32'd0);
    cycles(2);
    if (active) error("a start without bit 0");
    finish_case("manual_setting");

    // A core reset during a manual walk leaves the setting from before it
    $display("calibrate: core reset during a manual walk");
    write_register(0, CAL_PHASE, 32'd25);
    wait (phase[0] == 20);
    @(negedge clk) reset_n = 1'b0;
    cycles(20);
    @(negedge clk) reset_n = 1'b1;
    cycles(2);
    expect_register(0, CAL_PHASE, 32'd18, "PHASE");
    expect_register(0, CAL_STATUS, 32'h0, "CAL_STATUS");
    if (phase_target[0] != 5'd18 || active) error("target not back at P 18");
    cycles(1000);
    if (phase[0] != 18) error("channel A not walked back to P 18");
    finish_case("manual_reset");

    // The setting from before reads back on the walk to the choice, P 15
    // and d 10, and busy clears only once the channel stands there
    $display("calibrate: registers on the walk to the chosen point");
    clear_table(0);
    pass_run(0, 10, 11, 20);
    set_by_hand(18, 11);
    sweep_cut(NO_CUT, CORE_RESET, 18, 11);
    finish_case("final_walk_registers");

    // Every cause cuts a sweep short at every stage, the walk from P 26
    // included, and leaves the setting from before it
    for (int p = WALK_IN; p <= FINAL_WALK; p++)
      for (int c = CORE_RESET; c <= LOCK_LOSS; c++) begin
        cut_place_t place;
        cut_cause_t cause;
        string      name;
        place = cut_place_t'(p);
        cause = cut_cause_t'(c);
        name  = $sformatf("cut_%s_%s", place.name(), cause.name());
        name  = name.tolower();
        $display("calibrate: %s", name);
        set_by_hand(18, 11);
        sweep_cut(place, cause, 18, 11);
        finish_case(name);
      end

    finish_bench("calibrate");
  end

  initial begin
    #1s;
    time_out("calibrate");
  end

endmodule
