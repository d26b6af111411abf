// Seeding engine

module smem_engine
  import smem_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  index_regs_t          index,

  input  logic                 load_valid,
  input  logic [CONTEXT_W-1:0] load_context,
  input  logic [4:0]           load_word,
  input  logic [31:0]          load_bases,

  input  logic                 start_valid,
  input  logic [CONTEXT_W-1:0] start_context,
  input  logic [LENGTH_W-1:0]  start_length,

  input  logic [CONTEXTS-1:0]  urgent,

  output logic                 req_valid,
  output line_req_t            req,
  input  logic                 req_hold,
  input  logic                 req_urgent_hold,

  input  logic                 rsp_valid,
  input  line_rsp_t            rsp,

  output logic                 done_valid,
  input  logic                 done_ready,
  output logic [CONTEXT_W-1:0] done_context,
  output logic [LENGTH_W-1:0]  done_count,
  output logic                 done_fail,

  input  logic                 unload_valid,
  output logic                 unload_ready,
  input  logic [CONTEXT_W-1:0] unload_context,

  output logic                 match_valid,
  input  logic                 match_ready,
  output match_t               match,
  output logic                 match_last,

  input  logic                 release_valid,
  input  logic [CONTEXT_W-1:0] release_context,

  output logic                 step_event,
  output logic                 hold_event,

  output logic                 trace_valid,
  output logic [31:0]          trace_data
);

  localparam int LIST_DEPTH  = CONTEXTS * READ_MAX;
  localparam int BASE_DEPTH  = CONTEXTS * READ_MAX / 8;
  localparam int TOKEN_DEPTH = 8;
  localparam int MATCH_DEPTH = 2;

  typedef logic [CONTEXT_W-1:0] context_t;
  typedef logic [LENGTH_W-1:0]  position_t;
  typedef pos_t [3:0]           ranks_t;

  typedef enum logic [1:0] {
    PHASE_CALL,
    PHASE_FORWARD,
    PHASE_BACKWARD
  } phase_t;

  typedef enum logic [2:0] {
    STEP_RETIRE,
    STEP_SKIP,
    STEP_START,
    STEP_PUSH,
    STEP_FORWARD,
    STEP_BACKWARD,
    STEP_CANDIDATE
  } step_t;

  // One word of a context region, either a list entry or a match
  typedef struct packed {
    logic        is_match;
    position_t   start;
    position_t   stop;
    biinterval_t interval;
  } list_word_t;

  typedef struct packed {
    logic [6:0] offset0;
    logic [6:0] offset1;
    logic       correct0;
    logic       correct1;
    logic       single;
  } rank_info_t;

  // The interval is held as the backward extension sees it, so a forward
  // step keeps (l, k, s) and the complemented symbol.
  typedef struct packed {
    step_t       kind;
    logic [1:0]  symbol;
    logic        sentinel_inside;
    position_t   stop;
    biinterval_t interval;
  } operand_t;

  typedef struct packed {
    phase_t    phase;
    position_t x;
    position_t position;
    position_t read_pointer;
  } issue_state_t;

  // A call owns the words from list_base up to block_top. Its forward
  // intervals are pushed downward, every backward round rewrites the list
  // upward from match_pointer, and the matches of the call collect below
  // that. The next call starts under list_base.
  typedef struct packed {
    position_t block_top;
    position_t list_base;
    position_t round_end;
    position_t write_pointer;
    position_t match_pointer;
    logic      kept;
    pos_t      kept_size;
    position_t match_start;
    position_t call_end;
    position_t count;
  } round_state_t;

  function automatic biinterval_t swap_bounds(input biinterval_t value);
    biinterval_t swapped;
    swapped.k = value.l;
    swapped.l = value.k;
    swapped.s = value.s;
    return swapped;
  endfunction

  function automatic logic line_step(input step_t kind);
    return kind == STEP_FORWARD || kind == STEP_BACKWARD;
  endfunction

  // Context flags
  logic [CONTEXTS-1:0] active;
  logic [CONTEXTS-1:0] fresh;
  logic [CONTEXTS-1:0] in_flight;
  logic [CONTEXTS-1:0] wait_low;
  logic [CONTEXTS-1:0] wait_high;
  logic [CONTEXTS-1:0] failed;
  position_t           length      [CONTEXTS];
  position_t           final_count [CONTEXTS];

  // Context memories in distributed RAM
  issue_state_t issue_state [CONTEXTS];
  round_state_t round_state [CONTEXTS];
  biinterval_t  current     [CONTEXTS];
  rank_info_t   rank_info   [CONTEXTS];
  operand_t     operand     [CONTEXTS];
  ranks_t       partial     [CONTEXTS];

  // Block RAMs
  logic        list_write;
  logic [11:0] list_write_address;
  list_word_t  list_write_data;
  logic        list_read;
  logic [11:0] list_read_address;
  list_word_t  list_read_data;

  smem_ram_sdp #(
    .WIDTH ($bits(list_word_t)),
    .DEPTH (LIST_DEPTH)
  ) list_ram (
    .clk           (clk),
    .write         (list_write),
    .write_address (list_write_address),
    .write_data    (list_write_data),
    .read          (list_read),
    .read_address  (list_read_address),
    .read_data     (list_read_data)
  );

  logic        base_read;
  logic [8:0]  base_read_address;
  logic [31:0] base_read_data;

  smem_ram_sdp #(
    .WIDTH (32),
    .DEPTH (BASE_DEPTH)
  ) base_ram (
    .clk           (clk),
    .write         (load_valid),
    .write_address ({load_context, load_word}),
    .write_data    (load_bases),
    .read          (base_read),
    .read_address  (base_read_address),
    .read_data     (base_read_data)
  );

  // Issue

  logic       issue1_valid, issue2_valid, issue3_valid, issue4_valid;
  logic       issue1_urgent, issue2_urgent, issue3_urgent, issue4_urgent;
  logic [2:0] issue_in_pipe;
  logic [3:0] token_count;
  logic       token_room;

  // pick the next idle context after the last one picked, urgent first
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] urgent_eligible, ordinary_eligible;
  logic                urgent_found, ordinary_found;
  context_t            urgent_pick, ordinary_pick;
  logic                take_urgent;
  logic                pick_found;
  context_t            pick;
  context_t            last_pick;
  logic                cooldown;
  logic                select;

  // Register the window mark at the engine, because the reorder that drives
  // it is placed away from the engines
  logic [CONTEXTS-1:0] urgent_mark;

  always_ff @(posedge clk) begin
    if (!reset_n) urgent_mark <= '0;
    else          urgent_mark <= urgent;
  end

  assign eligible          = active & ~in_flight;
  assign urgent_eligible   = eligible & urgent_mark;
  assign ordinary_eligible = eligible & ~urgent_mark;

  function automatic logic [CONTEXT_W:0] round_robin(input logic [CONTEXTS-1:0] ready, input context_t after);
    logic     found;
    context_t choice;
    found  = 1'b0;
    choice = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (ready[c]) begin
        found  = 1'b1;
        choice = context_t'(c);
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (ready[c] && context_t'(c) > after) choice = context_t'(c);
    end
    return {found, choice};
  endfunction

  assign {urgent_found, urgent_pick}     = round_robin(urgent_eligible, last_pick);
  assign {ordinary_found, ordinary_pick} = round_robin(ordinary_eligible, last_pick);

  // Each hold stops only its own class, so an urgent step can still go out
  // while the ordinary lane of the arbiter is full.
  assign take_urgent = urgent_found && !req_urgent_hold;
  assign pick_found  = take_urgent || ordinary_found && !req_hold;
  assign pick        = take_urgent ? urgent_pick : ordinary_pick;

  // Selections are two cycles apart, so a two-line step has the request
  // port to itself for both of its cycles.
  assign issue_in_pipe = 3'(issue1_valid) + 3'(issue2_valid) + 3'(issue3_valid) + 3'(issue4_valid);
  assign token_room    = 5'(token_count) + 5'(issue_in_pipe) < 5'(TOKEN_DEPTH);
  assign select        = pick_found && !cooldown && token_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cooldown   <= 1'b0;
      last_pick  <= '0;
      hold_event <= 1'b0;
    end else begin
      cooldown   <= select;
      hold_event <= !cooldown && (urgent_found && req_urgent_hold
                                  || ordinary_found && req_hold && !take_urgent);
      if (select) last_pick <= pick;
    end
  end

  // read the context state
  context_t     issue1_context;
  issue_state_t issue1_state;
  position_t    issue1_base_position;

  always_comb begin
    issue1_state = issue_state[issue1_context];
    if (fresh[issue1_context]) begin
      issue1_state.phase = PHASE_CALL;
      issue1_state.x     = '0;
    end
    unique case (issue1_state.phase)
      PHASE_FORWARD:  issue1_base_position = issue1_state.position;
      PHASE_BACKWARD: issue1_base_position = issue1_state.position - 1'b1;
      default:        issue1_base_position = issue1_state.x;
    endcase
  end

  assign base_read         = issue1_valid;
  assign base_read_address = {issue1_context, issue1_base_position[7:3]};

  // fetch the base and the list entry
  context_t     issue2_context;
  phase_t       issue2_phase;
  logic         issue2_at_end;
  logic         issue2_first;
  logic [2:0]   issue2_nibble;
  position_t    issue2_position;
  biinterval_t  issue2_current;

  always_ff @(posedge clk) begin
    issue2_context  <= issue1_context;
    issue2_phase    <= issue1_state.phase;
    issue2_at_end   <= (issue1_state.phase == PHASE_CALL ? issue1_state.x : issue1_state.position)
                       == length[issue1_context];
    issue2_first    <= issue1_state.position == '0;
    issue2_nibble   <= issue1_base_position[2:0];
    issue2_position <= issue1_state.position;
    issue2_current  <= current[issue1_context];
  end

  // choose the step
  logic [3:0] issue2_base;
  logic       issue2_ambiguous;
  step_t      issue2_kind;
  operand_t   issue2_operand;

  always_comb begin
    issue2_base      = base_read_data[4*issue2_nibble +: 4];
    issue2_ambiguous = issue2_base[3] | issue2_base[2];
    issue2_operand   = '0;
    unique case (issue2_phase)
      PHASE_FORWARD: begin
        if (issue2_at_end || issue2_ambiguous) issue2_kind = STEP_PUSH;
        else                                   issue2_kind = STEP_FORWARD;
        issue2_operand.symbol      = ~issue2_base[1:0];
        issue2_operand.stop        = issue2_position;
        issue2_operand.interval    = swap_bounds(issue2_current);
      end
      PHASE_BACKWARD: begin
        if (issue2_first || issue2_ambiguous) issue2_kind = STEP_CANDIDATE;
        else                                  issue2_kind = STEP_BACKWARD;
        issue2_operand.symbol      = issue2_base[1:0];
        issue2_operand.stop        = list_read_data.stop;
        issue2_operand.interval    = list_read_data.interval;
      end
      default: begin
        if (issue2_at_end)         issue2_kind = STEP_RETIRE;
        else if (issue2_ambiguous) issue2_kind = STEP_SKIP;
        else                       issue2_kind = STEP_START;
        issue2_operand.symbol      = issue2_base[1:0];
      end
    endcase
    issue2_operand.kind            = issue2_kind;
    issue2_operand.sentinel_inside = 1'b0;
  end

  // Register the operand before any arithmetic, because the list word
  // arrives late from the cascaded block RAMs.
  context_t issue3_context;
  operand_t issue3_operand;

  always_ff @(posedge clk) begin
    issue3_context <= issue2_context;
    issue3_operand <= issue2_operand;
  end

  // form the two rows
  context_t   issue4_context;
  operand_t   issue4_operand;
  pos_t       issue4_row_low;
  pos_t       issue4_row_high;
  logic       issue4_low_bound;
  logic       issue4_line_step;
  rank_info_t issue4_rank;
  operand_t   issue4_stored;
  line_num_t  second_line;
  logic       second_pending;
  logic       second_urgent;

  always_ff @(posedge clk) begin
    issue4_context   <= issue3_context;
    issue4_operand   <= issue3_operand;
    issue4_row_low   <= issue3_operand.interval.k - 1'b1;
    issue4_row_high  <= issue3_operand.interval.k + issue3_operand.interval.s - 1'b1;
    issue4_low_bound <= issue3_operand.interval.k <= index.sentinel;
  end

  // form the lines and the sentinel terms
  assign issue4_line_step = line_step(issue4_operand.kind);

  always_comb begin
    issue4_rank.offset0  = issue4_row_low[6:0];
    issue4_rank.offset1  = issue4_row_high[6:0];
    issue4_rank.correct0 = issue4_row_low[POS_W-1:7] == index.sentinel[POS_W-1:7]
                           && issue4_row_low[6:0] >= index.sentinel[6:0];
    issue4_rank.correct1 = issue4_row_high[POS_W-1:7] == index.sentinel[POS_W-1:7]
                           && issue4_row_high[6:0] >= index.sentinel[6:0];
    issue4_rank.single   = issue4_row_low[POS_W-1:7] == issue4_row_high[POS_W-1:7];
    issue4_stored                 = issue4_operand;
    issue4_stored.sentinel_inside = issue4_low_bound && index.sentinel <= issue4_row_high;
  end

  always_ff @(posedge clk) begin
    if (issue4_valid) begin
      rank_info[issue4_context] <= issue4_rank;
      operand[issue4_context]   <= issue4_stored;
    end
  end

  // send the line requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid      <= 1'b0;
      second_pending <= 1'b0;
    end else if (second_pending) begin
      req_valid      <= 1'b1;
      req.urgent     <= second_urgent;
      req.line       <= second_line;
      req.tag.half   <= 1'b1;
      second_pending <= 1'b0;
    end else begin
      req_valid          <= issue4_valid && issue4_line_step;
      req.urgent         <= issue4_urgent;
      req.tag.engine     <= ENGINE_W'(ENGINE);
      req.tag.context_id <= issue4_context;
      req.tag.half       <= 1'b0;
      req.line           <= issue4_row_low[LINE_NUM_W+6:7];
      second_line        <= issue4_row_high[LINE_NUM_W+6:7];
      second_urgent      <= issue4_urgent;
      second_pending     <= issue4_valid && issue4_line_step && !issue4_rank.single;
    end
  end

  // queue the steps that need no line
  context_t   token_queue [TOKEN_DEPTH];
  logic [2:0] token_write_pointer, token_read_pointer;
  logic       token_push, token_pop;

  assign token_push = issue4_valid && !issue4_line_step;

  always_ff @(posedge clk) begin
    if (token_push) token_queue[token_write_pointer] <= issue4_context;
    if (!reset_n) begin
      token_write_pointer <= '0;
      token_read_pointer  <= '0;
      token_count         <= '0;
    end else begin
      token_write_pointer <= token_write_pointer + 3'(token_push);
      token_read_pointer  <= token_read_pointer + 3'(token_pop);
      token_count         <= token_count + 4'(token_push) - 4'(token_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue1_valid <= 1'b0;
      issue2_valid <= 1'b0;
      issue3_valid <= 1'b0;
      issue4_valid <= 1'b0;
    end else begin
      issue1_valid <= select;
      issue2_valid <= issue1_valid;
      issue3_valid <= issue2_valid;
      issue4_valid <= issue3_valid;
    end
    if (select) begin
      issue1_context <= pick;
      issue1_urgent  <= take_urgent;
    end
    issue2_urgent <= issue1_urgent;
    issue3_urgent <= issue2_urgent;
    issue4_urgent <= issue3_urgent;
  end

  // Rank

  // take a line from the broadcast, or a queued step in a free cycle
  logic     take_line;
  logic     rank0_valid, rank0_token, rank0_half, rank0_fail;
  context_t rank0_context;
  line_t    rank0_line;

  assign take_line = rsp_valid && rsp.tag.engine == ENGINE_W'(ENGINE);
  assign token_pop = !take_line && token_count != '0;

  always_ff @(posedge clk) begin
    rank0_valid   <= reset_n && (take_line || token_pop);
    rank0_token   <= !take_line;
    rank0_context <= take_line ? rsp.tag.context_id : token_queue[token_read_pointer];
    rank0_half    <= rsp.tag.half;
    rank0_fail    <= rsp.fail;
    rank0_line    <= rsp.data;
  end

  // look up the offsets and track the halves
  rank_info_t rank0_info;
  logic       rank0_complete;
  logic       rank0_failed;

  assign rank0_info     = rank_info[rank0_context];
  assign rank0_complete = rank0_token || (rank0_half ? !wait_low[rank0_context]
                                                     : !wait_high[rank0_context]);
  assign rank0_failed   = !rank0_token && (rank0_fail || failed[rank0_context]);

  logic            rank1_valid, rank1_half, rank1_complete, rank1_fail, rank1_single;
  context_t        rank1_context;
  logic [1:0][6:0] rank1_offset;
  logic [1:0]      rank1_correct;
  logic [255:0]    rank1_symbols;
  pos_t [3:0]      rank1_checkpoint;

  always_ff @(posedge clk) begin
    rank1_valid      <= reset_n && rank0_valid;
    rank1_half       <= rank0_half;
    rank1_complete   <= rank0_complete;
    rank1_fail       <= rank0_failed;
    rank1_single     <= rank0_info.single;
    rank1_context    <= rank0_context;
    rank1_offset     <= {rank0_info.offset1, rank0_info.offset0};
    rank1_correct    <= {rank0_info.correct1, rank0_info.correct0};
    rank1_symbols    <= rank0_line[LINE_NUMBER_LSB-1:LINE_SYMBOLS_LSB];
    for (int base = 0; base < 4; base++)
      rank1_checkpoint[base] <= rank0_line[32*base +: POS_W];
  end

  // Rank the line at both rows of the step. Only the row of its own half
  // is kept, except for a one-line step, which keeps both.
  pos_t [1:0][3:0] rank_rows;
  ranks_t          rank_low, rank_high;

  smem_engine_rank rank_unit (
    .clk        (clk),
    .symbols    (rank1_symbols),
    .checkpoint (rank1_checkpoint),
    .offset     (rank1_offset),
    .correct    (rank1_correct),
    .rank       (rank_rows)
  );

  assign rank_low  = rank_rows[0];
  assign rank_high = rank_rows[1];

  // delay the step fields to the rank output
  localparam int RANK_LATENCY = 4;

  logic     rank_valid    [RANK_LATENCY];
  logic     rank_half     [RANK_LATENCY];
  logic     rank_complete [RANK_LATENCY];
  logic     rank_fail     [RANK_LATENCY];
  logic     rank_single   [RANK_LATENCY];
  context_t rank_context  [RANK_LATENCY];

  always_ff @(posedge clk) begin
    rank_valid[0]    <= reset_n && rank1_valid;
    rank_half[0]     <= rank1_half;
    rank_complete[0] <= rank1_complete;
    rank_fail[0]     <= rank1_fail;
    rank_single[0]   <= rank1_single;
    rank_context[0]  <= rank1_context;
    for (int stage = 1; stage < RANK_LATENCY; stage++) begin
      rank_valid[stage]    <= reset_n && rank_valid[stage-1];
      rank_half[stage]     <= rank_half[stage-1];
      rank_complete[stage] <= rank_complete[stage-1];
      rank_fail[stage]     <= rank_fail[stage-1];
      rank_single[stage]   <= rank_single[stage-1];
      rank_context[stage]  <= rank_context[stage-1];
    end
  end

  // pair the halves
  localparam int LAST = RANK_LATENCY - 1;

  logic     extend0_valid;
  logic     extend0_fail;
  context_t extend0_context;
  ranks_t   extend0_low, extend0_high;
  ranks_t   rank_partial;

  assign rank_partial = partial[rank_context[LAST]];

  always_ff @(posedge clk) begin
    if (rank_valid[LAST] && !rank_complete[LAST])
      partial[rank_context[LAST]] <= rank_half[LAST] ? rank_high : rank_low;
  end

  always_ff @(posedge clk) begin
    extend0_valid   <= reset_n && rank_valid[LAST] && rank_complete[LAST];
    extend0_fail    <= rank_fail[LAST];
    extend0_context <= rank_context[LAST];
    extend0_low     <= rank_single[LAST] || !rank_half[LAST] ? rank_low : rank_partial;
    extend0_high    <= rank_single[LAST] || rank_half[LAST] ? rank_high : rank_partial;
  end

  // Extend

  // form the four sizes
  operand_t   extend0_operand;
  pos_t [3:0] extend0_size;
  pos_t [3:0] count;
  logic [1:0] mirror;
  logic [1:0] next_symbol;

  assign extend0_operand = operand[extend0_context];
  assign count           = index.count;
  assign mirror          = ~extend0_operand.symbol;
  assign next_symbol     = extend0_operand.symbol + 1'b1;

  always_comb begin
    for (int base = 0; base < 4; base++)
      extend0_size[base] = extend0_high[base] - extend0_low[base];
  end

  logic     extend1_valid, extend1_fail;
  context_t extend1_context;
  operand_t extend1_operand;
  pos_t [3:0] extend1_size;
  pos_t     extend1_low_symbol;
  pos_t     extend1_count, extend1_count_next, extend1_count_mirror;

  always_ff @(posedge clk) begin
    extend1_valid        <= reset_n && extend0_valid;
    extend1_fail         <= extend0_fail;
    extend1_context      <= extend0_context;
    extend1_operand      <= extend0_operand;
    extend1_size         <= extend0_size;
    extend1_low_symbol   <= extend0_operand.kind == STEP_START ? '0 : extend0_low[extend0_operand.symbol];
    extend1_count        <= count[extend0_operand.symbol];
    extend1_count_next   <= extend0_operand.symbol == 2'd3 ? index.length : count[next_symbol];
    extend1_count_mirror <= count[mirror];
  end

  // chain the sizes above the symbol
  logic     extend2_valid, extend2_fail;
  context_t extend2_context;
  operand_t extend2_operand;
  pos_t     extend2_k;
  pos_t     extend2_s;
  pos_t     extend2_above;
  pos_t     extend2_start_l;
  pos_t     extend2_start_s;

  always_ff @(posedge clk) begin
    extend2_valid   <= reset_n && extend1_valid;
    extend2_fail    <= extend1_fail;
    extend2_context <= extend1_context;
    extend2_operand <= extend1_operand;
    extend2_k       <= extend1_count + 1'b1 + extend1_low_symbol;
    extend2_s       <= extend1_size[extend1_operand.symbol];
    unique case (extend1_operand.symbol)
      2'd0:    extend2_above <= extend1_size[1] + extend1_size[2] + extend1_size[3];
      2'd1:    extend2_above <= extend1_size[2] + extend1_size[3];
      2'd2:    extend2_above <= extend1_size[3];
      default: extend2_above <= '0;
    endcase
    extend2_start_l <= extend1_count_mirror + 1'b1;
    extend2_start_s <= extend1_count_next - extend1_count;
  end

  // add the other bound
  logic        extend3_valid, extend3_fail;
  context_t    extend3_context;
  operand_t    extend3_operand;
  biinterval_t extend3_result;

  always_ff @(posedge clk) begin
    extend3_valid   <= reset_n && extend2_valid;
    extend3_fail    <= extend2_fail;
    extend3_context <= extend2_context;
    extend3_operand <= extend2_operand;
    extend3_result.k <= extend2_k;
    if (extend2_operand.kind == STEP_START) begin
      extend3_result.l <= extend2_start_l;
      extend3_result.s <= extend2_start_s;
    end else begin
      extend3_result.l <= extend2_operand.interval.l + extend2_above
                          + POS_W'(extend2_operand.sentinel_inside);
      extend3_result.s <= extend2_s;
    end
  end

  // Decide and write back

  // read the state and compare the sizes
  logic         decide_valid, decide_fail;
  context_t     decide_context;
  operand_t     decide_operand;
  biinterval_t  decide_result;
  issue_state_t decide_issue;
  round_state_t decide_round;
  logic         decide_changed, decide_zero, decide_differs, decide_before, decide_round_last;

  always_ff @(posedge clk) begin
    issue_state_t state;
    round_state_t round;
    state = issue_state[extend3_context];
    round = round_state[extend3_context];
    if (fresh[extend3_context]) begin
      state.phase     = PHASE_CALL;
      state.x         = '0;
      round.block_top = position_t'(READ_MAX);
      round.count     = '0;
    end
    decide_valid      <= reset_n && extend3_valid;
    decide_fail       <= extend3_fail;
    decide_context    <= extend3_context;
    decide_operand    <= extend3_operand;
    decide_result     <= extend3_result;
    decide_issue      <= state;
    decide_round      <= round;
    decide_changed    <= extend3_result.s != extend3_operand.interval.s;
    decide_zero       <= extend3_result.s == '0;
    decide_differs    <= extend3_result.s != round.kept_size;
    decide_before     <= state.position < round.match_start;
    decide_round_last <= state.read_pointer + 1'b1 == round.round_end;
  end

  // decide the next step
  issue_state_t issue_next;
  round_state_t round_next;
  logic         current_write;
  biinterval_t  current_next;
  logic         retire;
  logic         push;
  logic         backward_begin;
  logic         take_match;
  logic         keep;
  position_t    base_after;

  always_comb begin
    issue_next      = decide_issue;
    round_next      = decide_round;
    current_write   = 1'b0;
    current_next    = decide_result;
    retire          = 1'b0;
    push            = 1'b0;
    backward_begin  = 1'b0;
    take_match      = 1'b0;
    keep            = 1'b0;
    list_write         = 1'b0;
    list_write_address = 'x;
    list_write_data    = 'x;

    unique case (decide_operand.kind)
      STEP_RETIRE: retire = 1'b1;

      STEP_SKIP: issue_next.x = decide_issue.x + 1'b1;

      STEP_START: begin
        issue_next.phase     = PHASE_FORWARD;
        issue_next.position  = decide_issue.x + 1'b1;
        round_next.list_base = decide_round.block_top;
        current_write        = 1'b1;
      end

      STEP_PUSH: begin
        push           = 1'b1;
        backward_begin = 1'b1;
      end

      STEP_FORWARD: begin
        push = decide_changed;
        if (decide_changed && decide_zero) begin
          backward_begin = 1'b1;
        end else begin
          current_write       = 1'b1;
          current_next        = swap_bounds(decide_result);
          issue_next.position = decide_issue.position + 1'b1;
        end
      end

      default: begin
        take_match = (decide_operand.kind == STEP_CANDIDATE || decide_zero)
                     && !decide_round.kept && decide_before;
        keep       = decide_operand.kind == STEP_BACKWARD && !decide_zero
                     && (!decide_round.kept || decide_differs);
      end
    endcase

    // push the current interval below the list
    base_after = push ? decide_round.list_base - 1'b1 : decide_round.list_base;
    if (push) begin
      list_write               = 1'b1;
      list_write_address       = {decide_context, base_after[7:0]};
      list_write_data.is_match = 1'b0;
      list_write_data.start    = '0;
      list_write_data.stop     = decide_operand.stop;
      list_write_data.interval = swap_bounds(decide_operand.interval);
      round_next.list_base     = base_after;
    end

    if (backward_begin) begin
      issue_next.phase          = PHASE_BACKWARD;
      issue_next.position       = decide_issue.x;
      issue_next.read_pointer   = base_after;
      round_next.match_pointer  = base_after;
      round_next.write_pointer  = base_after;
      round_next.round_end      = decide_round.block_top;
      round_next.kept           = 1'b0;
      round_next.match_start    = position_t'(READ_MAX);
      round_next.call_end       = decide_issue.position;
    end

    // A match is always the first entry of its round, so it overwrites the
    // word it was read from and the next round starts one word higher.
    if (take_match || keep) begin
      list_write               = 1'b1;
      list_write_address       = {decide_context, decide_round.write_pointer[7:0]};
      list_write_data.is_match = take_match;
      list_write_data.start    = take_match ? decide_issue.position : '0;
      list_write_data.stop     = decide_operand.stop;
      list_write_data.interval = take_match ? decide_operand.interval : decide_result;
      round_next.write_pointer = decide_round.write_pointer + 1'b1;
    end
    if (take_match) begin
      round_next.match_pointer = decide_round.write_pointer + 1'b1;
      round_next.match_start   = decide_issue.position;
      round_next.count         = decide_round.count + 1'b1;
    end
    if (keep) begin
      round_next.kept      = 1'b1;
      round_next.kept_size = decide_result.s;
    end

    // close the round, or the call when nothing was kept
    if (decide_operand.kind == STEP_BACKWARD || decide_operand.kind == STEP_CANDIDATE) begin
      issue_next.read_pointer = decide_issue.read_pointer + 1'b1;
      if (decide_round_last) begin
        if (!round_next.kept) begin
          issue_next.phase     = PHASE_CALL;
          issue_next.x         = decide_round.call_end;
          round_next.block_top = decide_round.list_base;
        end else begin
          issue_next.read_pointer  = round_next.match_pointer;
          issue_next.position      = decide_issue.position - 1'b1;
          round_next.round_end     = round_next.write_pointer;
          round_next.write_pointer = round_next.match_pointer;
          round_next.kept          = 1'b0;
        end
      end
    end

    // retire the read at once on a failed line
    if (decide_fail) begin
      retire        = 1'b1;
      list_write    = 1'b0;
      current_write = 1'b0;
    end
    list_write = list_write && decide_valid;
  end

  // write back
  always_ff @(posedge clk) begin
    if (decide_valid) begin
      issue_state[decide_context] <= issue_next;
      round_state[decide_context] <= round_next;
      if (current_write) current[decide_context] <= current_next;
      if (retire) final_count[decide_context] <= decide_fail ? '0 : decide_round.count;
    end
  end

  // report the extension steps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_event  <= 1'b0;
      trace_valid <= 1'b0;
    end else begin
      step_event  <= decide_valid && !decide_fail && line_step(decide_operand.kind);
      trace_valid <= decide_valid && !decide_fail && line_step(decide_operand.kind);
    end
    trace_data[31:28] <= decide_context;
    trace_data[27]    <= decide_operand.kind == STEP_BACKWARD;
    trace_data[26:25] <= '0;
    trace_data[24:16] <= decide_operand.kind == STEP_BACKWARD ? decide_issue.position - 1'b1
                                                              : decide_issue.position;
    trace_data[15:0]  <= |decide_result.s[POS_W-1:16] ? 16'hFFFF : decide_result.s[15:0];
  end

  // Flag updates

  always_ff @(posedge clk) begin
    if (start_valid) length[start_context] <= start_length;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active    <= '0;
      fresh     <= '0;
      in_flight <= '0;
      wait_low  <= '0;
      wait_high <= '0;
      failed    <= '0;
    end else begin
      if (start_valid) begin
        active[start_context] <= 1'b1;
        fresh[start_context]  <= 1'b1;
      end
      if (select) in_flight[pick] <= 1'b1;

      if (issue4_valid && issue4_line_step) begin
        wait_low[issue4_context]  <= 1'b1;
        wait_high[issue4_context] <= !issue4_rank.single;
      end

      if (rank0_valid && !rank0_token) begin
        if (rank0_half) wait_high[rank0_context] <= 1'b0;
        else            wait_low[rank0_context]  <= 1'b0;
        failed[rank0_context] <= rank0_failed && !rank0_complete;
      end

      if (decide_valid) begin
        in_flight[decide_context] <= 1'b0;
        fresh[decide_context]     <= 1'b0;
        if (retire) active[decide_context] <= 1'b0;
      end
    end
  end

  // Finished reads

  typedef struct packed {
    context_t  target;
    position_t count;
    logic      fail;
  } done_entry_t;

  done_entry_t done_queue [16];
  logic [3:0]  done_write_pointer, done_read_pointer;
  logic [4:0]  done_level;
  logic        done_push, done_pop;

  done_entry_t done_entry;

  assign done_entry.target = decide_context;
  assign done_entry.count  = decide_fail ? '0 : decide_round.count;
  assign done_entry.fail   = decide_fail;
  assign done_push         = decide_valid && retire;
  assign done_pop  = done_valid && done_ready;

  always_ff @(posedge clk) begin
    if (done_push) done_queue[done_write_pointer] <= done_entry;
    if (!reset_n) begin
      done_write_pointer <= '0;
      done_read_pointer  <= '0;
      done_level         <= '0;
    end else begin
      done_write_pointer <= done_write_pointer + 4'(done_push);
      done_read_pointer  <= done_read_pointer + 4'(done_pop);
      done_level         <= done_level + 5'(done_push) - 5'(done_pop);
    end
  end

  done_entry_t done_head;

  assign done_head    = done_queue[done_read_pointer];
  assign done_valid   = done_level != '0;
  assign done_context = done_head.target;
  assign done_count   = done_head.count;
  assign done_fail    = done_head.fail;

  // Unload

  // A call block holds its matches at its low end, in descending start
  // going up, with stale list words above them. The first call's block is
  // at the top, so walking down from word 255 and skipping the words
  // without the match bit gives ascending start.
  logic       unloading;
  context_t   unload_target;
  position_t  unload_remaining;
  logic [7:0] unload_pointer;
  logic       unload_reading;
  logic       unload_returned;
  logic [1:0] match_level;
  logic       match_push, match_pop;

  assign unload_ready   = reset_n && !unloading;
  assign unload_reading = unloading && !issue1_valid && unload_remaining != '0
                          && 2'(match_level) + 2'(unload_returned) < 2'(MATCH_DEPTH);
  assign match_push     = unload_returned && list_read_data.is_match && unload_remaining != '0;

  assign list_read         = issue1_valid || unload_reading;
  assign list_read_address = issue1_valid ? {issue1_context, issue1_state.read_pointer[7:0]}
                                          : {unload_target, unload_pointer};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unloading       <= 1'b0;
      unload_returned <= 1'b0;
    end else begin
      unload_returned <= unload_reading;
      if (unload_valid && unload_ready) begin
        unloading        <= final_count[unload_context] != '0;
        unload_target    <= unload_context;
        unload_remaining <= final_count[unload_context];
        unload_pointer   <= 8'hFF;
      end else begin
        if (unload_reading) unload_pointer <= unload_pointer - 1'b1;
        if (match_push) unload_remaining <= unload_remaining - 1'b1;
        if (unload_remaining == '0 && !unload_returned) unloading <= 1'b0;
      end
    end
  end

  // hold the matches for the output
  match_t match_queue [MATCH_DEPTH];
  logic   match_queue_last [MATCH_DEPTH];

  assign match_pop   = match_valid && match_ready;
  assign match_valid = match_level != '0;
  assign match       = match_queue[0];
  assign match_last  = match_queue_last[0];

  match_t match_entry;

  assign match_entry = {list_read_data.interval, list_read_data.start, list_read_data.stop};

  always_ff @(posedge clk) begin
    if (match_pop) begin
      match_queue[0]      <= match_queue[1];
      match_queue_last[0] <= match_queue_last[1];
    end
    if (match_push) begin
      match_queue[1'(match_level - 2'(match_pop))]      <= match_entry;
      match_queue_last[1'(match_level - 2'(match_pop))] <= unload_remaining == 9'd1;
    end
    if (!reset_n) match_level <= '0;
    else          match_level <= match_level + 2'(match_push) - 2'(match_pop);
  end

  // Simulation checks

`ifndef SYNTHESIS
  logic [CONTEXTS-1:0] occupied;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
    end else begin
      if (start_valid) begin
        if (occupied[start_context]) $error("engine %0d: start on occupied context %0d", ENGINE, start_context);
        occupied[start_context] <= 1'b1;
      end
      if (release_valid) begin
        if (!occupied[release_context] || active[release_context])
          $error("engine %0d: release of context %0d that holds no finished read", ENGINE, release_context);
        occupied[release_context] <= 1'b0;
      end
      if (decide_valid && push && decide_round.list_base == '0)
        $error("engine %0d: context %0d pushes below word 0", ENGINE, decide_context);
      if (load_valid && active[load_context])
        $error("engine %0d: load into running context %0d", ENGINE, load_context);
      if (take_line && !(rsp.tag.half ? wait_high[rsp.tag.context_id] : wait_low[rsp.tag.context_id]))
        $error("engine %0d: unexpected line for context %0d half %0d", ENGINE, rsp.tag.context_id, rsp.tag.half);
    end
  end
`endif

endmodule
