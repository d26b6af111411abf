// Read dispatcher

module smem_dispatch
  import smem_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  input  logic                               queue_valid,
  output logic                               queue_ready,
  input  logic [31:0]                        queue_data,

  output logic [ENGINES-1:0]                 load_valid,
  output logic [CONTEXT_W-1:0]               load_context,
  output logic [4:0]                         load_word,
  output logic [31:0]                        load_bases,

  output logic [ENGINES-1:0]                 start_valid,
  output logic [CONTEXT_W-1:0]               start_context,
  output logic [LENGTH_W-1:0]                start_length,

  input  logic [ENGINES-1:0]                 release_valid,
  input  logic [CONTEXT_W-1:0]               release_context,

  output logic                               table_valid,
  input  logic                               table_ready,
  output logic [31:0]                        table_number,
  output logic [ENGINE_W-1:0]                table_engine,
  output logic [CONTEXT_W-1:0]               table_context,
  output logic [LENGTH_W-1:0]                table_length,

  output logic                               busy,
  output logic [5:0]                         free_contexts
);

  typedef enum logic [1:0] {TAKE, LOAD, START} state_t;

  state_t                             state;
  logic [CONTEXTS-1:0]                occupied [ENGINES];
  logic [ENGINE_W-1:0]                next_engine;
  logic [ENGINE_W-1:0]                engine;
  logic [CONTEXT_W-1:0]               context_id;
  logic [LENGTH_W-1:0]                length;
  logic [5:0]                         words;
  logic [31:0]                        number;

  // Choose the engine, round-robin from next_engine
  logic [ENGINES-1:0]                 has_room;
  logic                               found;
  logic [ENGINE_W-1:0]                pick_engine;
  logic [CONTEXT_W-1:0]               pick_context;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) has_room[e] = !(&occupied[e]);

    found       = 1'b0;
    pick_engine = next_engine;
    for (int i = ENGINES - 1; i >= 0; i--) begin
      if (has_room[ENGINE_W'(next_engine + ENGINE_W'(i))]) begin
        found       = 1'b1;
        pick_engine = ENGINE_W'(next_engine + ENGINE_W'(i));
      end
    end

    pick_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!occupied[pick_engine][c]) pick_context = CONTEXT_W'(c);
    end
  end

  // Take the length word, then the base words
  logic take_length, take_bases;
  logic [LENGTH_W-1:0] new_length;
  logic [5:0]          new_words;

  assign new_length  = queue_data[LENGTH_W-1:0];
  assign new_words   = 6'((new_length + 9'd7) >> 3);
  assign take_length = state == TAKE && queue_valid && found && table_ready;
  assign take_bases  = state == LOAD && queue_valid;
  assign queue_ready = take_length || take_bases;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= TAKE;
      next_engine <= '0;
      number      <= '0;
    end else begin
      unique case (state)
        TAKE: begin
          if (take_length) begin
            engine      <= pick_engine;
            context_id  <= pick_context;
            length      <= new_length;
            words       <= new_words;
            load_word   <= '0;
            next_engine <= pick_engine + 1'b1;
            if (new_words == '0) state <= START;
            else                 state <= LOAD;
          end
        end

        LOAD: begin
          if (take_bases) begin
            load_word <= load_word + 1'b1;
            if (6'(load_word) + 6'd1 == words) state <= START;
          end
        end

        default: begin
          number <= number + 1'b1;
          state  <= TAKE;
        end
      endcase
    end
  end

  // Write the bases straight into the chosen context
  always_comb begin
    load_valid = '0;
    if (take_bases) load_valid[engine] = 1'b1;
  end

  assign load_context = context_id;
  assign load_bases   = queue_data;

  // Start the read and enter it in the dispatch table together
  always_comb begin
    start_valid = '0;
    if (state == START) start_valid[engine] = 1'b1;
  end

  assign start_context = context_id;
  assign start_length  = length;
  assign table_valid   = state == START;
  assign table_number  = number;
  assign table_engine  = engine;
  assign table_context = context_id;
  assign table_length  = length;
  assign busy          = state != TAKE;

  // Track the occupied contexts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < ENGINES; e++) occupied[e] <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (release_valid[e]) occupied[e][release_context] <= 1'b0;
      end
      if (take_length) occupied[pick_engine][pick_context] <= 1'b1;
    end
  end

  // Count the free contexts for the idle-context counter
  always_ff @(posedge clk) begin
    logic [5:0] total;
    total = '0;
    for (int e = 0; e < ENGINES; e++)
      for (int c = 0; c < CONTEXTS; c++) total = total + 6'(!occupied[e][c]);
    free_contexts <= total;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && take_length && new_length > LENGTH_W'(READ_MAX))
      $error("dispatch: read %0d has length %0d", number, new_length);
    if (reset_n && state == START && !table_ready)
      $error("dispatch: dispatch table full at start");
  end
`endif

endmodule
