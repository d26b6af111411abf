// SDR SDRAM controller

module smem_sdram_ctrl #(
  parameter int POWERUP_CYCLES = 25000,
  parameter int REFRESH_CYCLES = 937,
  parameter int REQUEST_DEPTH  = 32,
  parameter int RESPONSE_DEPTH = 512
) (
  input  logic        clk_mem,
  input  logic        mem_reset_n,

  // core handshake, synchronized to clk_mem
  input  logic        core_live,
  input  logic        reinit_request,
  input  logic        reset_notice,
  output logic        reinit_ack,
  output logic        mem_ready,
  output logic [2:0]  write_done_gray,

  // read delay and phase step hold, synchronized to clk_mem
  input  logic        delay_request,
  input  logic [3:0]  delay_value,
  output logic        delay_ack,
  input  logic        hold_request,
  output logic        hold_granted,

  // request FIFO, read side
  output logic        request_reset,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [63:0] request_data,
  input  logic [$clog2(REQUEST_DEPTH):0] request_level,

  // response FIFO, write side
  output logic        response_reset,
  output logic        response_valid,
  input  logic        response_ready,
  output logic [71:0] response_data,
  input  logic [$clog2(RESPONSE_DEPTH):0] response_level,

  // SDRAM pins, each from a register in its I/O cell
  (* syn_useioff *) output logic        sdram_cke,
  (* syn_useioff *) output logic        sdram_cs_n,
  (* syn_useioff *) output logic        sdram_ras_n,
  (* syn_useioff *) output logic        sdram_cas_n,
  (* syn_useioff *) output logic        sdram_we_n,
  (* syn_useioff *) output logic [1:0]  sdram_ba,
  (* syn_useioff *) output logic [12:0] sdram_a,
  (* syn_useioff *) output logic [3:0]  sdram_dqm,
  (* syn_useioff *) output logic [31:0] sdram_dq_out,
  (* syn_useioff *) output logic [31:0] sdram_dq_oe_n,
  input  logic [31:0] sdram_dq_in
);

  // part timing in clk_mem cycles
  localparam int T_RCD          = 3;
  localparam int T_RP           = 3;
  localparam int T_WR           = 2;
  localparam int T_RFC          = 9;
  localparam int T_MRD          = 2;
  localparam int CAS_LATENCY    = 3;
  localparam int BURST          = 8;
  localparam int INIT_REFRESHES = 8;

  // burst of eight, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_REGISTER = 13'h033;

  // line schedule, counted from the ACTIVE command
  localparam logic [4:0] FIRST_COLUMN  = 5'(T_RCD);
  localparam logic [4:0] SECOND_COLUMN = 5'(T_RCD + BURST);
  localparam logic [4:0] LAST_WRITE    = 5'(T_RCD + 2 * BURST - 1);
  localparam logic [4:0] READ_BUSY     = 5'(T_RCD + 2 * BURST + T_RP);
  localparam logic [4:0] WRITE_BUSY    = 5'(T_RCD + 2 * BURST - 1 + T_WR + T_RP);
  localparam logic [4:0] LINE_SPACING  = 5'(2 * BURST);
  localparam logic [4:0] TURN_SPACING  = 5'(2 * BURST + CAS_LATENCY + 1);
  localparam logic [4:0] PICK_LEAD     = 5'd5;
  localparam logic [3:0] LAST_REFRESH  = 4'(INIT_REFRESHES);

  // READ_DELAY in half cycles of clk_mem, 10 samples where a fixed five-cycle
  // latency did
  localparam logic [3:0] READ_DELAY_RESET = 4'd10;

  // clk_mem cycles that must be left before the next refresh request for a
  // phase step hold to be granted
  localparam int HOLD_REFRESH_MARGIN = 256;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  localparam int POWER_W   = $clog2(POWERUP_CYCLES + 1);
  localparam int REFRESH_W = $clog2(REFRESH_CYCLES + 1);

  if (REFRESH_CYCLES <= HOLD_REFRESH_MARGIN) begin : g_refresh_check
    $error("smem_sdram_ctrl: REFRESH_CYCLES must exceed the hold margin of 256 cycles");
  end

  typedef enum logic [1:0] {MEM_POWER, MEM_INIT, MEM_RUN} mem_state_t;

  mem_state_t state;
  logic       reset_n;
  logic       fifo_live, fifo_live_next;
  logic       flush, flush_next;
  logic       accepting;

  // Close the FIFO ports on the reset notice, which the sequencer raises
  // 160 ns ahead of every core reset and of any mem reset with it, so the
  // mem reset need not close them itself
  assign flush_next = !core_live || reinit_request || reset_notice;

  always_ff @(posedge clk_mem) flush <= flush_next;

  // Register the mem reset next to the controller, because its synchronizer
  // in smem_chip can be placed far from the channel. The reset button comes
  // without a notice and resets the core side at the same instant, so the
  // FIFO ports below also close on the unregistered reset.
  always_ff @(posedge clk_mem) reset_n <= mem_reset_n;

  // Timers

  logic [4:0]           bank_timer [4];
  logic [3:0]           bank_free;
  logic                 banks_idle;
  logic [3:0]           command_timer;
  logic                 command_free;
  logic [POWER_W-1:0]   power_count;
  logic [REFRESH_W-1:0] refresh_count;
  logic                 refresh_due;
  logic [4:0]           since_launch, since_next;
  logic                 spaced_line, spaced_turn;

  assign banks_idle = &bank_free;

  // Read delay and hold state

  logic [3:0] read_delay;
  logic       delay_pending;
  logic       reads_quiet;
  logic       hold_active;
  logic       hold_settle;
  logic       hold_start;

  assign delay_pending = delay_request && !delay_ack;

  // Intake from the request FIFO

  logic        intake_valid;
  logic        intake_write;
  logic [7:0]  intake_id;
  logic [19:0] intake_line;
  logic        write_hold;
  logic        intake_take;
  logic        beat_take;

  assign intake_take   = accepting && !intake_valid && !write_hold;
  assign request_ready = mem_reset_n && (intake_take || beat_take);

  // Bank queues, four reads deep per bank

  logic [27:0] queue_memory [16];
  logic [27:0] queue_read_data;
  logic [1:0]  queue_head [4];
  logic [1:0]  queue_tail [4];
  logic [2:0]  queue_count [4];
  logic [3:0]  queue_room;
  logic        queues_empty;
  logic [3:0]  queue_in;
  logic [3:0]  queue_out;
  logic        queue_push;
  logic [1:0]  push_bank;
  logic        pick_valid;
  logic [1:0]  pick_bank;

  assign push_bank  = intake_line[1:0];
  assign queue_push = |queue_in;

  // decode pushes and pops per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_in[b]  = accepting && intake_valid && !intake_write && push_bank == 2'(b) && queue_room[b];
      queue_out[b] = pick_valid && pick_bank == 2'(b);
    end
  end

  // Pick the next line

  logic       choose;
  logic [1:0] choose_bank;
  logic       fetch_valid;
  logic [1:0] last_pick;
  logic [3:0] eligible;

  logic        next_valid;
  logic        next_write;
  logic [7:0]  next_id;
  logic [19:0] next_line;
  logic        next_from_intake;

  // Eligibility is a cycle old. That is safe because a choice blocks the
  // next three cycles, so an eligible bank still holds an entry and a write
  // never enters the next-line register in the same cycle as a read.
  always_ff @(posedge clk_mem) begin
    for (int b = 0; b < 4; b++)
      eligible[b] <= accepting && queue_count[b] != 0 && bank_timer[b] <= PICK_LEAD;
  end

  // Rotate priority so that the bank after the last pick goes first
  always_comb begin
    logic [1:0] candidate;
    choose_bank = last_pick;
    choose      = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_pick + 2'(step);
      if (eligible[candidate]) begin
        choose_bank = candidate;
        choose      = 1'b1;
      end
    end
    if (!accepting || pick_valid || fetch_valid || next_valid) choose = 1'b0;
  end

  // Writes wait until every earlier read has left the queues
  assign next_from_intake = accepting && intake_valid && intake_write &&
                            queues_empty && !pick_valid && !fetch_valid && !next_valid;

  // Launch and line sequencing

  logic        launch;
  logic        last_read;
  logic        room_ok;

  logic        line_busy;
  logic [4:0]  line_step;
  logic        line_write;
  logic [1:0]  line_bank;
  logic [4:0]  line_column;
  logic [7:0]  line_id;

  logic        refresh_go;
  logic [3:0]  init_step;
  logic        init_go;

  logic       launch_ready;
  logic       data_ready;
  logic       launch_read;
  logic       line_ending;
  logic       spaced;

  assign launch = launch_ready && !refresh_due;

  assign refresh_go = state == MEM_RUN && refresh_due && !line_busy && banks_idle && command_free &&
                      !hold_active;
  assign init_go    = state == MEM_INIT && !line_busy && banks_idle && command_free && !hold_active;

  // Count each bank down to the cycle in which ACTIVE is legal again
  always_ff @(posedge clk_mem) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n) begin
        bank_timer[b] <= '0;
        bank_free[b]  <= 1'b1;
      end else if (launch && next_line[1:0] == 2'(b)) begin
        bank_timer[b] <= next_write ? WRITE_BUSY - 1'b1 : READ_BUSY - 1'b1;
        bank_free[b]  <= 1'b0;
      end else begin
        if (bank_timer[b] != 0) bank_timer[b] <= bank_timer[b] - 1'b1;
        bank_free[b] <= bank_timer[b] <= 1;
      end
    end
  end

  // Space the all-bank commands (tRP after PRECHARGE ALL, tRFC, tMRD)
  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      command_timer <= '0;
      command_free  <= 1'b1;
    end else if (refresh_go || (init_go && init_step != 0 && init_step <= LAST_REFRESH)) begin
      command_timer <= 4'(T_RFC - 1);
      command_free  <= 1'b0;
    end else if (init_go) begin
      command_timer <= init_step == 0 ? 4'(T_RP - 1) : 4'(T_MRD - 1);
      command_free  <= 1'b0;
    end else begin
      if (command_timer != 0) command_timer <= command_timer - 1'b1;
      command_free <= command_timer <= 1;
    end
  end

  // count the cycles since the last ACTIVE and compare them a cycle ahead
  always_comb begin
    since_next = since_launch == '1 ? since_launch : since_launch + 1'b1;
    if (state == MEM_RUN && launch) since_next = 5'd1;
  end

  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      since_launch <= '1;
      spaced_line  <= 1'b1;
      spaced_turn  <= 1'b1;
    end else begin
      since_launch <= since_next;
      spaced_line  <= since_next >= LINE_SPACING - 1'b1;
      spaced_turn  <= since_next >= TURN_SPACING - 1'b1;
    end
  end

  // Decide a cycle ahead whether the next line may start. The step, the
  // spacing and the timers move by one a cycle, so their values for the
  // next cycle are known, and a launch, refresh or init command this cycle
  // cancels the decision.
  assign line_ending = line_step == (line_write ? LAST_WRITE : SECOND_COLUMN);
  assign spaced      = (last_read && next_write) ? spaced_turn : spaced_line;

  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      launch_ready <= 1'b0;
      data_ready   <= 1'b0;
      launch_read  <= 1'b0;
    end else begin
      launch_ready <= state == MEM_RUN && accepting && next_valid && !hold_request &&
                      !launch && !refresh_go && !init_go &&
                      (!line_busy || line_ending) && spaced &&
                      command_timer <= 1 && bank_timer[next_line[1:0]] <= 1 &&
                      (next_write ? data_ready : room_ok && !delay_pending);
      data_ready   <= request_level >= 8;
      launch_read  <= launch && !next_write;
    end
  end

  // Write data comes straight off the FIFO head, one 64-bit entry for two words
  logic       write_phase;
  logic [3:0] write_word;

  // track the data words of a write one step ahead of line_step
  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= line_busy && line_write &&
                     line_step >= FIRST_COLUMN - 1'b1 && line_step < LAST_WRITE;
    end
    write_word <= 4'(line_step + 1'b1 - FIRST_COLUMN);
  end

  assign beat_take = write_phase && write_word[0] && !flush;

  // Control state

  // Take the FIFOs down only after intake has stopped and the line in
  // progress is finished, so that a write burst is never cut short here.
  // A launch decided in the cycle before a flush still goes ahead.
  always_comb begin
    fifo_live_next = fifo_live;
    if (fifo_live && flush && !line_busy && !launch)
      fifo_live_next = 1'b0;
    else if (!fifo_live && state == MEM_RUN && !flush && !reinit_ack && !line_busy)
      fifo_live_next = 1'b1;
  end

  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      state         <= MEM_POWER;
      fifo_live     <= 1'b0;
      reinit_ack    <= 1'b0;
      power_count   <= POWER_W'(POWERUP_CYCLES - 1);
      refresh_count <= REFRESH_W'(REFRESH_CYCLES - 1);
      refresh_due   <= 1'b0;
      init_step     <= '0;
      last_read     <= 1'b0;
      line_busy     <= 1'b0;
      line_step     <= '0;
    end else begin

      // raise refresh on a free-running period
      if (refresh_count == 0) begin
        refresh_count <= REFRESH_W'(REFRESH_CYCLES - 1);
        refresh_due   <= 1'b1;
      end else begin
        refresh_count <= refresh_count - 1'b1;
      end

      // step the line in progress
      if (line_busy) begin
        line_step <= line_step + 1'b1;
        if (line_ending) line_busy <= 1'b0;
      end

      case (state)
        MEM_POWER: begin
          if (power_count == 0) begin
            state     <= MEM_INIT;
            init_step <= '0;
          end else begin
            power_count <= power_count - 1'b1;
          end
        end

        MEM_INIT: begin
          if (init_go) begin
            init_step <= init_step + 1'b1;
            if (init_step != 0 && init_step <= LAST_REFRESH) refresh_due <= 1'b0;
            if (init_step > LAST_REFRESH) state <= MEM_RUN;
          end
        end

        MEM_RUN: begin
          if (refresh_go) refresh_due <= 1'b0;

          if (launch) begin
            last_read <= !next_write;
            line_busy <= 1'b1;
            line_step <= 5'd1;
          end

          // re-initialize once the line in progress has left the pins
          if (reinit_request && !reinit_ack && !fifo_live && !line_busy) begin
            state     <= MEM_INIT;
            init_step <= '0;
          end
        end

        default: state <= MEM_POWER;
      endcase

      fifo_live <= fifo_live_next;

      if (!reinit_request)
        reinit_ack <= 1'b0;
      else if (!fifo_live && !line_busy && (state != MEM_RUN || !reinit_ack))
        reinit_ack <= 1'b1;
    end
  end

  assign mem_ready      = fifo_live;
  assign request_reset  = !fifo_live;
  assign response_reset = !fifo_live;

  // Register accepting with the state that it follows, so that the intake,
  // queue and pick logic starts from a flop
  always_ff @(posedge clk_mem) accepting <= reset_n && fifo_live_next && !flush_next;

  // Intake, queues, pick and next line

  logic [2:0]  count_next [4];

  always_comb begin
    for (int b = 0; b < 4; b++) count_next[b] = queue_count[b] + 3'(queue_in[b]) - 3'(queue_out[b]);
  end

  // Clear the intake and the queues from accepting alone, which falls a
  // cycle after the mem reset, to keep the reset's fanout off this logic
  always_ff @(posedge clk_mem) begin
    if (!accepting) begin
      intake_valid <= 1'b0;
      write_hold   <= 1'b0;
      pick_valid   <= 1'b0;
      fetch_valid  <= 1'b0;
      next_valid   <= 1'b0;
      last_pick    <= '0;
      queues_empty <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        queue_head[b]  <= '0;
        queue_tail[b]  <= '0;
        queue_count[b] <= '0;
        queue_room[b]  <= 1'b1;
      end
    end else begin

      // take one FIFO entry
      if (intake_take && request_valid) begin
        intake_valid <= 1'b1;
        intake_line  <= request_data[19:0];
        intake_id    <= request_data[27:20];
        intake_write <= request_data[28];
        if (request_data[28]) write_hold <= 1'b1;
      end

      // queue a read by bank
      if (queue_push) begin
        queue_memory[{push_bank, queue_tail[push_bank]}] <= {intake_id, intake_line};
        queue_tail[push_bank] <= queue_tail[push_bank] + 1'b1;
        intake_valid <= 1'b0;
      end

      // choose a bank, then read its oldest entry
      pick_valid  <= choose;
      fetch_valid <= pick_valid;
      if (choose) begin
        pick_bank <= choose_bank;
        last_pick <= choose_bank;
      end
      if (pick_valid) begin
        queue_read_data <= queue_memory[{pick_bank, queue_head[pick_bank]}];
        queue_head[pick_bank] <= queue_head[pick_bank] + 1'b1;
      end

      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= count_next[b];
        queue_room[b]  <= count_next[b] != 3'd4;
      end
      queues_empty <= count_next[0] == 0 && count_next[1] == 0 &&
                      count_next[2] == 0 && count_next[3] == 0;

      // load the next line from the queues or, for a write, from intake
      if (fetch_valid) begin
        next_valid <= 1'b1;
        next_write <= 1'b0;
        next_id    <= queue_read_data[27:20];
        next_line  <= queue_read_data[19:0];
      end else if (next_from_intake) begin
        next_valid   <= 1'b1;
        next_write   <= 1'b1;
        next_id      <= intake_id;
        next_line    <= intake_line;
        intake_valid <= 1'b0;
      end else if (launch) begin
        next_valid <= 1'b0;
      end

      // release intake after the last beat of the write
      if (beat_take && write_word == 4'd15) write_hold <= 1'b0;
    end
  end

  // Line registers

  always_ff @(posedge clk_mem) begin
    if (launch) begin
      line_write  <= next_write;
      line_bank   <= next_line[1:0];
      line_column <= next_line[6:2];
      line_id     <= next_id;
    end
  end

  // Commands

  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;

  always_comb begin
    command         = CMD_NOP;
    command_bank    = '0;
    command_address = '0;

    if (state == MEM_POWER || hold_active) begin
      command = CMD_INHIBIT;
    end else if (init_go) begin
      if (init_step == 0) begin
        command         = CMD_PRECHARGE;
        command_address = 13'h0400;
      end else if (init_step <= LAST_REFRESH) begin
        command = CMD_REFRESH;
      end else begin
        command         = CMD_MODE;
        command_address = MODE_REGISTER;
      end
    end else if (line_busy && (line_step == FIRST_COLUMN || line_step == SECOND_COLUMN)) begin
      command         = line_write ? CMD_WRITE : CMD_READ;
      command_bank    = line_bank;
      command_address = {2'b00, line_step == SECOND_COLUMN, 1'b0, line_column,
                         line_step == SECOND_COLUMN, 3'b000};
    end else if (launch) begin
      command         = CMD_ACTIVE;
      command_bank    = next_line[1:0];
      command_address = next_line[19:7];
    end else if (refresh_go) begin
      command = CMD_REFRESH;
    end
  end

  // Pin values
  //
  // The pins of a channel spread over most of one side of the device, so
  // every pin value is registered in the fabric first and copied into the
  // I/O cell of its pin one cycle later. All pins move by the same cycle.
  logic        write_lost;
  logic        pin_cke;
  logic [3:0]  pin_command;
  logic [1:0]  pin_bank;
  logic [12:0] pin_address;
  logic        pin_mask;
  logic        pin_release;
  logic [31:0] pin_data;

  // Once the FIFO port closes under a write burst, its head entry is no
  // longer popped and repeats. Every word from the closing on is masked.
  always_ff @(posedge clk_mem) begin
    if (!reset_n || !write_phase) write_lost <= 1'b0;
    else if (flush || (beat_take && !request_valid)) write_lost <= 1'b1;
  end

  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      pin_cke     <= 1'b0;
      pin_command <= CMD_INHIBIT;
      pin_bank    <= '0;
      pin_address <= '0;
      pin_mask    <= 1'b1;
      pin_release <= 1'b1;
    end else begin
      pin_cke     <= 1'b1;
      pin_command <= command;
      pin_bank    <= command_bank;
      pin_address <= command_address;
      pin_mask    <= state == MEM_POWER || (write_phase && (write_lost || flush));
      pin_release <= !write_phase;
    end
    pin_data <= write_word[0] ? request_data[63:32] : request_data[31:0];
  end

  // I/O cell registers
  //
  // An I/O cell takes no logic after its flops and gives the three flops of
  // a DQ pin one reset input, so these copies have neither. Copies of one
  // value are kept one per pin, because synthesis would merge them and a
  // merged flop cannot drive two pins.
  always_ff @(posedge clk_mem) begin
    {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= pin_command;
    sdram_ba                                          <= pin_bank;
    sdram_a                                           <= pin_address;
    sdram_dq_out                                      <= pin_data;
  end

  (* keep *)
  always_ff @(posedge clk_mem) sdram_cke <= pin_cke;

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    (* keep *)
    always_ff @(posedge clk_mem) sdram_dqm[i] <= pin_mask;
  end

  for (genvar i = 0; i < 32; i++) begin : g_dq_oe
    (* keep *)
    always_ff @(posedge clk_mem) sdram_dq_oe_n[i] <= pin_release;
  end

  // Read data return

  logic [31:0] capture_rise;
  logic [31:0] capture_fall;
  logic [31:0] return_data;

  // Every DQ input is sampled on both edges of clk_mem in its I/O cell, and
  // both samples reach the fabric at the next rising edge
  for (genvar i = 0; i < 32; i++) begin : g_dq_in
    smem_ddr_in u_capture (
      .clk   (clk_mem),
      .d     (sdram_dq_in[i]),
      .q_rise(capture_rise[i]),
      .q_fall(capture_fall[i])
    );
  end

  assign return_data = read_delay[0] ? capture_fall : capture_rise;

  // Follow each READ to the cycle in which its first word is in return_data.
  // The count starts at the edge that registers the command as a pin value,
  // one edge before the I/O cell puts it on the pin, and the word is sampled
  // READ_DELAY half cycles minus one cycle after that. Lines start at least
  // sixteen cycles apart, so one count serves every read.
  logic       expect_valid;
  logic [3:0] expect_count;
  logic [7:0] expect_id;
  logic       read_start;
  logic       first_word;

  assign read_start = line_busy && !line_write && line_step == FIRST_COLUMN;
  assign first_word = expect_valid && expect_count == 0;

  always_ff @(posedge clk_mem) begin
    if (!fifo_live)      expect_valid <= 1'b0;
    else if (read_start) expect_valid <= 1'b1;
    else if (first_word) expect_valid <= 1'b0;

    if (read_start) begin
      expect_count <= {1'b0, read_delay[3:1]} + 4'd1;
      expect_id    <= line_id;
    end else if (expect_count != 0) begin
      expect_count <= expect_count - 1'b1;
    end
  end

  // count the sixteen words of a line and pair them into FIFO entries
  logic        window_active;
  logic [3:0]  window_word;
  logic [7:0]  window_id;
  logic        word_valid;
  logic        word_odd;
  logic [7:0]  word_id;
  logic [31:0] low_word;
  logic        response_write;

  assign word_valid = first_word || window_active;
  assign word_odd   = !first_word && window_word[0];
  assign word_id    = first_word ? expect_id : window_id;

  always_ff @(posedge clk_mem) begin
    if (!fifo_live) begin
      window_active  <= 1'b0;
      response_write <= 1'b0;
    end else begin
      if (first_word) begin
        window_active <= 1'b1;
        window_word   <= 4'd1;
        window_id     <= expect_id;
      end else if (window_active) begin
        window_word <= window_word + 1'b1;
        if (window_word == 4'd15) window_active <= 1'b0;
      end

      // write no word into the response FIFO once the port is closing
      response_write <= word_valid && word_odd && !flush;
    end

    if (word_valid && !word_odd) low_word <= return_data;
    response_data <= {word_id, return_data, low_word};
  end

  assign response_valid = mem_reset_n && response_write;

  // Read delay
  //
  // A new READ_DELAY waits until no read is on its way back, so that every
  // line is captured with the delay that it was started with. Reads are not
  // launched while it waits.
  assign reads_quiet = !(line_busy && !line_write) && !launch && !expect_valid && !window_active;

  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      read_delay <= READ_DELAY_RESET;
      delay_ack  <= 1'b0;
    end else if (!delay_request) begin
      delay_ack <= 1'b0;
    end else if (delay_pending && reads_quiet) begin
      read_delay <= delay_value;
      delay_ack  <= 1'b1;
    end
  end

  // Phase step hold
  //
  // The hold starts once no line is on the bus or due back and the next
  // refresh request is far enough away that the hold cannot delay it. It is
  // reported two edges later, when COMMAND INHIBIT has reached the pins.
  assign hold_start = hold_request && !hold_active && state == MEM_RUN && !line_busy &&
                      reads_quiet && !response_write && !refresh_due &&
                      refresh_count >= REFRESH_W'(HOLD_REFRESH_MARGIN);

  always_ff @(posedge clk_mem) begin
    if (!reset_n || !hold_request) begin
      hold_active  <= 1'b0;
      hold_settle  <= 1'b0;
      hold_granted <= 1'b0;
    end else begin
      if (hold_start) hold_active <= 1'b1;
      hold_settle  <= hold_active;
      hold_granted <= hold_settle;
    end
  end

  // Response room

  // Space for every launched line is reserved, so a read is launched only
  // when its sixteen words will find room on arrival. The level and the
  // reservation are added in the same cycle to keep their sum exact.
  localparam int LEVEL_W      = $clog2(RESPONSE_DEPTH) + 2;
  localparam int LINE_ENTRIES = 8;

  logic [LEVEL_W-1:0] reserved;
  logic [LEVEL_W-1:0] used;
  logic               writable;

  always_ff @(posedge clk_mem) begin
    if (!fifo_live) begin
      reserved <= '0;
      used     <= '0;
      writable <= 1'b0;
      room_ok  <= 1'b0;
    end else begin
      reserved <= reserved + (launch_read ? LEVEL_W'(LINE_ENTRIES) : '0)
                           - (response_write ? LEVEL_W'(1) : '0);
      used     <= LEVEL_W'(response_level) + reserved;
      writable <= response_ready;
      room_ok  <= writable && used <= LEVEL_W'(RESPONSE_DEPTH - LINE_ENTRIES);
    end
  end

  // Write completions for the core side

  logic [2:0] write_done;

  always_ff @(posedge clk_mem) begin
    if (!reset_n) begin
      write_done      <= '0;
      write_done_gray <= '0;
    end else begin
      if (write_phase && write_word == 4'd15) write_done <= write_done + 1'b1;
      write_done_gray <= write_done ^ (write_done >> 1);
    end
  end

`ifndef SYNTHESIS
  // Check that a phase step hold never delays a refresh or lets a command out
  always_ff @(posedge clk_mem) begin
    if (reset_n) begin
      if (hold_active && refresh_count == 0)
        $error("%m: refresh request raised during a phase step hold");
      if (hold_active && launch)
        $error("%m: line launched during a phase step hold");
      if (hold_granted && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} != CMD_INHIBIT)
        $error("%m: command %b at the pins while a phase step hold is granted",
               {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n});
      if (read_start && expect_valid)
        $error("%m: READ issued before the first word of the previous READ was due");
    end
  end
`endif

endmodule
