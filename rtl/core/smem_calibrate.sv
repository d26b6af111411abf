// SDRAM calibration engine

module smem_calibrate
  import smem_pkg::*;
  import smem_host_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         power_reset_n,

  // Addresses are the channel and the offset. Only the fields of each
  // register are taken from the data.
  input  logic                         register_write,
  input  logic [4:0]                   register_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  register_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]                   read_address,
  output logic [31:0]                  read_value,
  output logic                         active,

  input  logic [1:0]                   channel_up,
  input  logic [1:0]                   channel_reinit,
  output logic [1:0]                   owner,
  output logic                         req_valid,
  input  logic [1:0]                   req_ready,
  output logic                         req_write,
  output logic [19:0]                  req_line,
  output logic [CHANNEL_ID_W-1:0]      req_id,
  output logic                         write_valid,
  input  logic [1:0]                   write_ready,
  output logic [63:0]                  write_data,
  input  logic [1:0]                   rsp_valid,
  input  logic [1:0][63:0]             rsp_data,
  input  logic [1:0]                   rsp_last,

  output logic [1:0][4:0]              phase_target,
  input  logic [1:0]                   phase_settled,
  output logic [1:0][3:0]              read_delay,
  input  logic [1:0]                   read_delay_done
);

  localparam logic [4:0]  PHASE_RESET = 5'd14;
  localparam logic [3:0]  DELAY_RESET = 4'd10;
  localparam logic [17:0] RANGE_RESET = {4'd12, 4'd10, 5'd26, 5'd11};

  // Twice the middle of the command range, P 18.5
  localparam logic [6:0] COMMAND_MIDDLE = 7'd37;

  // One test line per bank at the top of the channel
  localparam logic [17:0] TEST_LINES = 18'h3FFFF;

  // ------------------------------------------------------------- pattern

  // Random words of lines 2 and 3
  localparam logic [31:0] LFSR_POLY = 32'h80200003;
  localparam logic [31:0] LFSR_SEED = 32'hACE1F00D;

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? LFSR_POLY : 32'd0);
  endfunction

  // Fixed words of lines 0 and 1, the even word in the low half
  function automatic logic [63:0] fixed_beat(input logic line, input logic [2:0] beat);
    logic [7:0] low, high;
    if (!line) begin
      low  = 8'(8'h01 << {beat[1:0], 1'b0});
      high = 8'(8'h02 << {beat[1:0], 1'b0});
      if (beat[2]) {high, low} = ~{high, low};
    end else begin
      {high, low} = beat[2] ? 16'hAA55 : 16'hFF00;
    end
    return {{4{high}}, {4{low}}};
  endfunction

  // --------------------------------------------------------------- signals

  typedef enum logic [3:0] {
    IDLE, CLEAR, READY_WAIT, PHASE_WAIT, DELAY_WAIT, WRITE_REQUEST, WRITE_BEATS, READ, POINT, ROTATE, FINISH,
    APPLY, MANUAL
  } state_t;

  // registers
  logic             register_channel, start, manual;
  logic [3:0]       register_offset;
  logic [1:0][4:0]  last_phase;
  logic [1:0][3:0]  last_delay;
  logic [1:0][17:0] range;
  logic [1:0]       aborted;

  // sweep
  state_t      state;
  logic        channel, abort, sweeping, walk_start, walked, lost, manual_delay;
  logic        steer_phase, steer_delay;
  logic [4:0]  phase_first, phase_last, sweep_phase;
  logic [3:0]  delay_first, delay_last, sweep_delay;
  logic [3:0]  phase_offset;
  logic [2:0]  delay_offset, column;
  logic        phase_end, delay_end, row_end;

  // lines
  logic [6:0]  lines;
  logic [2:0]  beat;
  logic        waiting;
  logic [31:0] lfsr;
  logic [63:0] expected, difference;
  logic [31:0] point_error, sweep_mask;
  logic        pass;
  logic [7:0]  row, row_next;

  // choice
  logic [7:0][3:0] run_length;
  logic [4:0]      candidate_length;
  logic [6:0]      candidate_sum;
  logic [5:0]      candidate_distance;
  logic [13:0]     candidate_key, best_key;
  logic            better, found;
  logic [4:0]      best_length;
  logic [2:0]      best_delay;
  logic [3:0]      best_last, best_middle;
  logic            chosen_cut;
  logic [4:0]      chosen_phase_next;
  logic [3:0]      chosen_delay_next;

  // map and mask
  logic        clearing, in_reset;
  logic [3:0]  clear_address, result_address, result_read_address;
  logic [3:0]  result_write;
  logic [31:0] result_data, result_word, report;

  // ------------------------------------------------------------ registers

  assign register_channel = register_address[4];
  assign register_offset  = register_address[3:0];
  assign start            = register_write && register_offset == CAL_START && register_data[0];
  assign manual           = register_write && (register_offset == CAL_PHASE || register_offset == CAL_READ_DELAY);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range <= {RANGE_RESET, RANGE_RESET};
    end else if (register_write && register_offset == CAL_RANGE) begin
      range[register_channel] <= {register_data[27:24], register_data[19:16], register_data[12:8],
                                  register_data[4:0]};
    end
  end

  // Keep the last complete setting across core resets, because it
  // describes the board. A new setting becomes complete only once the
  // channel has applied it at the end of its walk.
  always_ff @(posedge clk) begin
    if (!power_reset_n) begin
      last_phase <= {PHASE_RESET, PHASE_RESET};
      last_delay <= {DELAY_RESET, DELAY_RESET};
    end else if (walked && (state == MANUAL || found)) begin
      if (state == APPLY || !manual_delay) last_phase[channel] <= sweep_phase;
      if (state == APPLY || manual_delay)  last_delay[channel] <= sweep_delay;
    end
  end

  // ---------------------------------------------------------------- sweep

  assign sweep_phase = phase_first + 5'(phase_offset);
  assign sweep_delay = delay_first + 4'(delay_offset);
  assign phase_end   = phase_offset == 4'hF || sweep_phase >= phase_last;
  assign delay_end   = delay_offset == 3'h7 || sweep_delay >= delay_last;

  assign active   = state != IDLE;
  assign sweeping = active && state != MANUAL;
  assign steer_phase = sweeping && (state != APPLY || found) || state == MANUAL && !manual_delay;
  assign steer_delay = sweeping && (state != APPLY || found) || state == MANUAL && manual_delay;
  assign owner    = {active && channel, active && !channel};

  // Skip the first cycle after a new delay is driven, because the channel's
  // done falls only a cycle after its delay changes
  always_ff @(posedge clk) walk_start <= state == IDLE || state == POINT || state == FINISH;

  assign walked = (state == APPLY || state == MANUAL) && !walk_start && phase_settled[channel]
               && read_delay_done[channel] && reset_n && !abort;

  // Abort on a re-initialization of the channel, up to the end of the walk
  // to the chosen setting. A channel that goes down for another reason is
  // followed by a core reset, which marks the sweep as cut short, so wait
  // for the channel to come back instead.
  always_ff @(posedge clk) begin
    if (state == IDLE)
      lost <= 1'b0;
    else if (sweeping && state != CLEAR && state != READY_WAIT && !channel_up[channel])
      lost <= 1'b1;
  end

  assign abort = sweeping && (channel_reinit[channel] || lost && channel_up[channel]);

  // Drive the sweep point or manual setting on its channel and the last
  // complete setting everywhere else, so that an abort or a failed sweep
  // walks back by itself. A manual write drives only its own field.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      phase_target[c] = steer_phase && channel == 1'(c) ? sweep_phase : last_phase[c];
      read_delay[c]   = steer_delay && channel == 1'(c) ? sweep_delay : last_delay[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (start)       state <= CLEAR;
          else if (manual) state <= MANUAL;
        end

        CLEAR: if (clear_address[2:0] == 3'd7) state <= READY_WAIT;

        READY_WAIT: if (channel_up[channel]) state <= PHASE_WAIT;

        PHASE_WAIT: if (phase_settled[channel]) state <= DELAY_WAIT;

        DELAY_WAIT: if (!walk_start && read_delay_done[channel]) state <= WRITE_REQUEST;

        WRITE_REQUEST: if (req_ready[channel]) state <= WRITE_BEATS;

        WRITE_BEATS: begin
          if (write_ready[channel] && beat == 3'd7) begin
            if (lines[1:0] == 2'd3) state <= READ;
            else                    state <= WRITE_REQUEST;
          end
        end

        READ: if (lines == 7'd64) state <= POINT;

        POINT, ROTATE: begin
          if (state == POINT && !delay_end) state <= DELAY_WAIT;
          else if (!row_end)                state <= ROTATE;
          else if (!phase_end)              state <= PHASE_WAIT;
          else                              state <= FINISH;
        end

        FINISH: state <= APPLY;

        APPLY, MANUAL: if (walked) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Latch the channel and its range, so that a range write during the
  // sweep does not move it. Treat a manual setting, and the choice after the
  // last point, as a point that is only walked to. The range is selected
  // first, because Icarus rejects a part select after a variable index into
  // a 2-D packed array.
  logic [17:0] start_range;

  assign start_range = range[register_channel];

  // Choose the source by the offset's low bits alone, which tell the start
  // (CAL_START) from the two manual writes (CAL_PHASE, CAL_READ_DELAY)
  always_ff @(posedge clk) begin
    if (state == IDLE && (start || manual)) begin
      channel      <= register_channel;
      manual_delay <= register_offset[0];
      if (register_offset[1]) begin
        {delay_last, delay_first, phase_last, phase_first} <= start_range;
      end else begin
        phase_first <= register_data[4:0];
        delay_first <= register_data[3:0];
      end
    end else if (state == FINISH) begin
      phase_first <= chosen_phase_next;
      delay_first <= chosen_delay_next;
    end
  end

  // Step through the points, delay inside phase. The run state of the
  // eight columns rotates once a row, so a row with fewer delays rotates
  // on alone after its last point.
  assign row_next = row | 8'(pass) << delay_offset;
  assign row_end  = (state == POINT && delay_end || state == ROTATE) && column == 3'd7;

  always_ff @(posedge clk) begin
    if (state == IDLE)                         column <= '0;
    else if (state == POINT || state == ROTATE) column <= column + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE || state == FINISH) begin
      phase_offset <= '0;
      delay_offset <= '0;
      row          <= '0;
    end else if (state == POINT) begin
      row <= row_next;
      if (!delay_end) delay_offset <= delay_offset + 1'b1;
    end
    if (row_end && !phase_end) begin
      phase_offset <= phase_offset + 1'b1;
      delay_offset <= '0;
      row          <= '0;
    end
  end

  // ---------------------------------------------------------------- lines

  // Write the four lines, then read them back sixteen times, one read at
  // a time so that the words return in the order they were written. Read n
  // goes to line n mod 4 with id n.
  always_ff @(posedge clk) begin
    if (state == DELAY_WAIT) begin
      lines   <= '0;
      beat    <= '0;
      waiting <= 1'b0;
    end else begin
      if (state == WRITE_BEATS && write_ready[channel]) begin
        beat <= beat + 1'b1;
        if (beat == 3'd7) lines <= {5'd0, lines[1:0] + 2'd1};
      end
      if (state == READ && req_valid && req_ready[channel]) waiting <= 1'b1;
      if (state == READ && rsp_valid[channel]) begin
        beat <= beat + 1'b1;
        if (rsp_last[channel]) begin
          lines   <= lines + 1'b1;
          waiting <= 1'b0;
        end
      end
    end
  end

  assign req_valid   = state == WRITE_REQUEST || state == READ && !waiting && lines != 7'd64;
  assign req_write   = state == WRITE_REQUEST;
  assign req_line    = {TEST_LINES, lines[1:0]};
  assign req_id      = CHANNEL_ID_W'(lines[5:0]);
  assign write_valid = state == WRITE_BEATS;
  assign write_data  = expected;

  // Step the LFSR two words a beat through lines 2 and 3, and hold it at
  // the seed through lines 0 and 1
  always_ff @(posedge clk) begin
    if (!lines[1])
      lfsr <= LFSR_SEED;
    else if (state == WRITE_BEATS && write_ready[channel] || state == READ && rsp_valid[channel])
      lfsr <= lfsr_step(lfsr_step(lfsr));
  end

  assign expected   = lines[1] ? {lfsr_step(lfsr_step(lfsr)), lfsr_step(lfsr)} : fixed_beat(lines[0], beat);
  assign difference = rsp_data[channel] ^ expected;

  // Gather the pins that differed at this point and at every point
  always_ff @(posedge clk) begin
    if (state == DELAY_WAIT)
      point_error <= '0;
    else if (state == READ && rsp_valid[channel])
      point_error <= point_error | difference[31:0] | difference[63:32];
  end

  assign pass = point_error == '0;

  // Hand the mask's word over to the status word once the mask has been
  // written, so that the results take one data path into the LUT RAM
  always_ff @(posedge clk) begin
    if (state == IDLE)        sweep_mask <= '1;
    else if (state == POINT)  sweep_mask <= sweep_mask & point_error;
    else if (state == FINISH) sweep_mask <= report;
  end

  // --------------------------------------------------------------- choice

  // Follow the run of passing phases in each delay's column and keep the
  // best run so far, ranked by length, then nearness to the middle, then
  // the lower delay. Runs end in order of phase, so a full tie keeps the
  // lower run. The run's phases sum to twice its middle, first plus last.
  assign candidate_length   = 5'(run_length[0]) + 5'd1;
  assign candidate_sum      = {1'b0, sweep_phase, 1'b1} - 7'(candidate_length);
  assign candidate_distance = 6'(candidate_sum >= COMMAND_MIDDLE ? candidate_sum - COMMAND_MIDDLE
                                                                 : COMMAND_MIDDLE - candidate_sum);
  assign candidate_key      = {candidate_length, ~candidate_distance, ~delay_offset};
  assign better             = pass && candidate_key > best_key;

  // Keep four bits of each run. A run of sixteen ends on the last row,
  // so the zero it wraps to is never read back.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      run_length <= '0;
    end else if (state == POINT || state == ROTATE) begin
      run_length <= {state == ROTATE ? run_length[0] : pass ? candidate_length[3:0] : 4'd0, run_length[7:1]};
    end
  end

  // Start from no run
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      best_key  <= {11'd0, 3'b111};
      best_last <= '0;
    end else if (state == POINT && better) begin
      best_key  <= candidate_key;
      best_last <= phase_offset;
    end
  end

  assign best_length       = best_key[13:9];
  assign best_delay        = ~best_key[2:0];
  assign found             = best_length != '0;
  assign best_middle       = 4'(({1'b0, best_last, 1'b1} - 6'(best_length)) >> 1);
  assign chosen_phase_next = phase_first + 5'(best_middle);
  assign chosen_delay_next = delay_first + 4'(best_delay);
  assign chosen_cut        = found && (5'(best_last) + 5'd1 == best_length || best_last == phase_offset);

  // --------------------------------------------------------------- status

  // Mark a sweep cut short by a core reset, which only the first cycle of
  // the reset can see
  always_ff @(posedge clk) begin
    if (!power_reset_n) begin
      in_reset <= 1'b1;
      aborted  <= '0;
    end else begin
      in_reset <= !reset_n;
      if (!reset_n) begin
        if (!in_reset) aborted <= {sweeping && channel, sweeping && !channel};
      end else if (state == IDLE && start) begin
        aborted[register_channel] <= 1'b0;
      end else if (abort) begin
        aborted[channel] <= 1'b1;
      end
    end
  end

  // Results in LUT RAM
  //
  // Each channel has eight words of four byte lanes. Words 0 to 3 hold the
  // map, four rows a word, word 4 the mask and word 5 the rest of the
  // status. The status word is written in the cycle that the walk to the
  // choice ends, with the last complete setting. Clear every word while the
  // core reset is asserted, which lasts well over sixteen cycles, and a
  // channel's words again as its sweep starts.
  assign clearing = !reset_n || state == CLEAR;
  assign report   = {3'd0, best_length, 4'd0, found ? chosen_delay_next : 4'd0,
                     3'd0, found ? chosen_phase_next : 5'd0, 4'd0, chosen_cut, !found, 1'b1, 1'b0};

  always_ff @(posedge clk) begin
    if (!power_reset_n)              clear_address <= '0;
    else if (clearing)               clear_address <= clear_address + 1'b1;
    else if (state == IDLE && start) clear_address <= {register_channel, 3'd0};
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      result_write[lane] = clearing || state == FINISH || state == APPLY && walked
                        || state == POINT && phase_offset[1:0] == 2'(lane);
      if (clearing)            result_data[8*lane +: 8] = 8'd0;
      else if (state == POINT) result_data[8*lane +: 8] = row_next;
      else                     result_data[8*lane +: 8] = sweep_mask[8*lane +: 8];
    end
    if (clearing)             result_address = clear_address;
    else if (state == FINISH) result_address = {channel, 3'd4};
    else if (state == APPLY)  result_address = {channel, 3'd5};
    else                      result_address = {channel, 1'b0, phase_offset[3:2]};
  end

  // Read words 5, 4 and 0 to 3 for the status, mask and map. Every other
  // offset reads word 6, which only the clear writes, so that its zero can
  // be merged with the registers that are not in the LUT RAM.
  always_comb begin
    case (read_address[3:0])
      CAL_STATUS:     result_read_address = {read_address[4], 3'd5};
      CAL_ERROR_MASK: result_read_address = {read_address[4], 3'd4};
      CAL_MAP0, CAL_MAP0 + 4'd1, CAL_MAP0 + 4'd2, CAL_MAP0 + 4'd3:
                      result_read_address = {read_address[4], 1'b0, read_address[1:0]};
      default:        result_read_address = {read_address[4], 3'd6};
    endcase
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_result_lane
    logic [7:0] memory [16];

    always_ff @(posedge clk) begin
      if (result_write[lane]) memory[result_address] <= result_data[8*lane +: 8];
    end

    assign result_word[8*lane +: 8] = memory[result_read_address];
  end

`ifndef SYNTHESIS
  // Check that a core reset lasts long enough to clear every word
  int reset_cycles;

  always_ff @(posedge clk) begin
    if (!power_reset_n) begin
      reset_cycles <= 0;
    end else if (!reset_n) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      if (reset_cycles != 0 && reset_cycles < 16)
        $error("%m: core reset of %0d cycles leaves results uncleared", reset_cycles);
      reset_cycles <= 0;
    end
  end
`endif

  // -------------------------------------------------------------- reading

  logic        read_channel;
  logic [1:0]  busy;
  logic [17:0] read_range;

  assign read_channel = read_address[4];
  assign read_range   = range[read_channel];
  assign busy         = sweeping ? owner : 2'b00;

  always_comb begin
    read_value = result_word;
    case (read_address[3:0])
      CAL_PHASE:      read_value[4:0] |= last_phase[read_channel];
      CAL_READ_DELAY: read_value[3:0] |= last_delay[read_channel];
      CAL_RANGE:      read_value |= {4'd0, read_range[17:14], 4'd0, read_range[13:10], 3'd0, read_range[9:5],
                                     3'd0, read_range[4:0]};
      CAL_STATUS:     read_value |= {27'd0, aborted[read_channel], 3'd0, busy[read_channel]};
      default:        ;
    endcase
  end

endmodule
