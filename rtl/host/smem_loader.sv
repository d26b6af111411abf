// Index loader

module smem_loader
  import smem_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic                         load_begin,
  input  logic                         load_end,
  input  logic                         reads_idle,
  input  logic                         queue_empty,

  input  logic                         queue_valid,
  output logic                         queue_ready,
  input  logic [31:0]                  queue_data,

  input  logic [1:0]                   channel_ready,
  input  logic [1:0]                   channel_idle,
  output logic                         owner,
  output logic [1:0]                   req_valid,
  input  logic [1:0]                   req_ready,
  output logic [19:0]                  req_line,
  output logic [1:0]                   write_valid,
  input  logic [1:0]                   write_ready,
  output logic [63:0]                  write_data,

  output logic                         index_valid,
  output logic                         loading,
  output logic                         load_failed,
  output logic                         data_room,
  output logic                         invalidate
);

  localparam int SETTLE = 3;

  // Status
  logic       ending, channel_lost;
  logic [1:0] ready_last, skip;
  logic [1:0] settle;
  logic       finish;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_valid  <= 1'b0;
      loading      <= 1'b0;
      load_failed  <= 1'b0;
      owner        <= 1'b0;
      ending       <= 1'b0;
      invalidate   <= 1'b0;
      ready_last   <= '0;
      skip         <= '0;
    end else begin
      ready_last <= channel_ready;
      invalidate <= finish;

      if (load_begin) begin
        index_valid  <= 1'b0;
        loading      <= 1'b1;
        load_failed  <= 1'b0;
        ending       <= 1'b0;
        skip         <= '0;
      end else begin
        if (loading && reads_idle) owner <= 1'b1;
        if (loading && load_end)   ending <= 1'b1;
        if (loading) skip <= skip | (ready_last & ~channel_ready);
        if (finish) begin
          loading     <= 1'b0;
          owner       <= 1'b0;
          ending      <= 1'b0;
          index_valid <= !channel_lost;
          load_failed <= channel_lost;
        end
      end
    end
  end

  assign channel_lost = |skip;
  assign data_room    = owner && !ending && &channel_ready;

  // Line staging, two slots of sixteen words
  typedef enum logic [1:0] {FILL_NUMBER, FILL_WORDS} fill_state_t;

  fill_state_t fill_state;
  logic [1:0]  full;
  logic        fill_slot, send_slot;
  logic [3:0]  fill_word;
  logic [19:0] slot_line [2];

  logic [31:0] buffer_low  [16];
  logic [31:0] buffer_high [16];

  assign queue_ready = owner && (fill_state == FILL_WORDS || !full[fill_slot]);

  always_ff @(posedge clk) begin
    if (queue_valid && queue_ready && fill_state == FILL_WORDS) begin
      if (fill_word[0]) buffer_high[{fill_slot, fill_word[3:1]}] <= queue_data;
      else              buffer_low[{fill_slot, fill_word[3:1]}]  <= queue_data;
    end
  end

  // Send each line to both channels, one request then eight beats. A channel
  // that drops ready during the load is skipped from then on, because its
  // reset has cleared the beat count that the rest of the line would need.
  typedef enum logic [1:0] {SEND_IDLE, SEND_REQUEST, SEND_BEATS} send_state_t;

  send_state_t send_state;
  logic [2:0]  beat;
  logic [1:0]  taken;
  logic [1:0]  request_done, beat_done;

  assign req_line   = slot_line[send_slot];
  assign write_data = {buffer_high[{send_slot, beat}], buffer_low[{send_slot, beat}]};

  always_comb begin
    req_valid   = '0;
    write_valid = '0;
    for (int ch = 0; ch < 2; ch++) begin
      req_valid[ch]   = send_state == SEND_REQUEST && !taken[ch] && !skip[ch];
      write_valid[ch] = send_state == SEND_BEATS && !taken[ch] && !skip[ch];
    end
    request_done = taken | skip | (req_valid & req_ready);
    beat_done    = taken | skip | (write_valid & write_ready);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_state <= FILL_NUMBER;
      fill_slot  <= 1'b0;
      fill_word  <= '0;
      full       <= '0;
      send_state <= SEND_IDLE;
      send_slot  <= 1'b0;
      beat       <= '0;
      taken      <= '0;
    end else begin
      if (queue_valid && queue_ready) begin
        if (fill_state == FILL_NUMBER) begin
          slot_line[fill_slot] <= queue_data[19:0];
          fill_word            <= '0;
          fill_state           <= FILL_WORDS;
        end else begin
          fill_word <= fill_word + 1'b1;
          if (fill_word == 4'd15) begin
            fill_state      <= FILL_NUMBER;
            fill_slot       <= channel_lost ? fill_slot : !fill_slot;
            full[fill_slot] <= !channel_lost;
          end
        end
      end

      unique case (send_state)
        SEND_IDLE: begin
          if (full[send_slot]) send_state <= SEND_REQUEST;
          taken <= '0;
        end
        SEND_REQUEST: begin
          if (&request_done) begin
            send_state <= SEND_BEATS;
            beat       <= '0;
            taken      <= '0;
          end else begin
            taken <= request_done;
          end
        end
        default: begin
          if (&beat_done) begin
            taken <= '0;
            beat  <= beat + 1'b1;
            if (beat == 3'd7) begin
              send_state      <= SEND_IDLE;
              full[send_slot] <= 1'b0;
              send_slot       <= !send_slot;
            end
          end else begin
            taken <= beat_done;
          end
        end
      endcase
    end
  end

  // Finish once every line has left and both channels have written it
  always_ff @(posedge clk) begin
    if (!reset_n || !ending || !queue_empty || full != '0 || fill_state != FILL_NUMBER)
      settle <= '0;
    else if (settle != 2'(SETTLE))
      settle <= settle + 1'b1;
  end

  assign finish = ending && settle == 2'(SETTLE) && &channel_idle;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && queue_valid && queue_ready && fill_state == FILL_NUMBER && queue_data[31:20] != '0)
      $error("loader: line number 0x%08x out of range", queue_data);
  end
`endif

endmodule
