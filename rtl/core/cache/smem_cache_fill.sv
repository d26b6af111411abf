// Cache fill path of one channel

module smem_cache_fill
  import smem_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    channel_ready,
  input  logic [31:0]             load_number,

  input  logic                    rsp_valid,
  output logic                    rsp_ready,
  input  logic [CHANNEL_ID_W-1:0] rsp_id,
  input  logic [63:0]             rsp_data,

  // entry of the line in assembly, as the miss table holds it now
  output logic [CHANNEL_ID_W-1:0] assembly_id,
  input  logic                    assembly_owned,
  input  line_num_t               expected_line,
  input  logic                    expected_attempt,
  output logic                    dropped,
  output logic                    line_taken,

  output logic                    serve_valid,
  output logic [CHANNEL_ID_W-1:0] serve_id,
  output logic                    serve_pass,
  output line_num_t               serve_line,
  output logic                    serve_attempt,
  output line_t                   serve_data,
  input  logic                    serve_clear
);

  line_t       assembly_data;
  logic [2:0]  beat;
  logic        assembly_full;
  logic [31:0] running_crc, line_number, check, line_load;
  logic        serve_free, move, take;

  // Split the CRC update into a state term and a data term, each a fixed XOR
  // matrix, one beat a cycle behind the bus. The bit-serial form maps to a
  // chain of about forty LUTs, which missed clk_core by 5 ns.
  //
  // Keep the masks as flat vectors with one field per output bit, because
  // Icarus rejects a variable index into a 2-D packed array in a constant
  // function.
  typedef logic [32*32-1:0] state_masks_t;
  typedef logic [32*64-1:0] data_masks_t;

  function automatic state_masks_t crc_state_masks();
    state_masks_t masks;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [31:0] image;
      image = crc32c_dword(32'(1) << bit_index, 64'd0);
      for (int out = 0; out < 32; out++) masks[32*out + bit_index] = image[out];
    end
    return masks;
  endfunction

  function automatic data_masks_t crc_data_masks();
    data_masks_t masks;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      logic [31:0] image;
      image = crc32c_dword(32'd0, 64'(1) << bit_index);
      for (int out = 0; out < 32; out++) masks[64*out + bit_index] = image[out];
    end
    return masks;
  endfunction

  localparam state_masks_t STATE_MASKS = crc_state_masks();
  localparam data_masks_t  DATA_MASKS  = crc_data_masks();

  // Register each checked beat before it enters the CRC
  logic [63:0] crc_beat;
  logic        crc_valid, crc_first;
  logic [31:0] crc_state, crc_next;

  always_ff @(posedge clk) begin
    crc_valid <= take && beat <= 3'd5;
    crc_first <= beat == 3'd0;
    crc_beat  <= rsp_data;
  end

  always_comb begin
    crc_state = crc_first ? ~load_number : running_crc;
    for (int out = 0; out < 32; out++)
      crc_next[out] = ^(crc_beat & DATA_MASKS[64*out +: 64]) ^ ^(crc_state & STATE_MASKS[32*out +: 32]);
  end

  always_ff @(posedge clk) begin
    if (crc_valid) running_crc <= crc_next;
  end

  assign serve_free = !serve_valid || serve_clear;
  assign move       = assembly_full && serve_free;
  assign rsp_ready  = channel_ready && (!assembly_full || serve_free);
  assign take       = rsp_valid && rsp_ready;
  assign line_taken = take && beat == 3'd7;

  // Collect beats and run the check as they pass
  always_ff @(posedge clk) begin
    if (take) begin
      assembly_data[64*beat +: 64] <= rsp_data;
      if (beat == 3'd0) assembly_id <= rsp_id;
      if (beat == 3'd6) begin
        line_number <= rsp_data[31:0];
        check       <= rsp_data[63:32];
      end
      if (beat == 3'd7) line_load <= rsp_data[31:0];
    end
  end

  // Count beats, dropping a partial line when the channel leaves ready
  always_ff @(posedge clk) begin
    if (!reset_n || !channel_ready) begin
      beat          <= '0;
      assembly_full <= 1'b0;
    end else begin
      if (take) beat <= beat + 1'b1;
      if (take && beat == 3'd7) assembly_full <= 1'b1;
      else if (move) assembly_full <= 1'b0;
    end
  end

  // Hand the checked line to the serve register. A line whose entry is no
  // longer out on this channel with this epoch is dropped here, and its
  // entry cannot take it back later, because an entry leaves that state only
  // through its own fill or a channel reset.
  always_ff @(posedge clk) begin
    if (move) begin
      serve_data    <= assembly_data;
      serve_id      <= assembly_id;
      serve_line    <= expected_line;
      serve_attempt <= expected_attempt;
      serve_pass    <= running_crc == check && line_load == load_number
                       && line_number == {{(32-LINE_NUM_W){1'b0}}, expected_line};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !channel_ready) begin
      serve_valid <= 1'b0;
      dropped     <= 1'b0;
    end else begin
      dropped <= move && !assembly_owned;
      if (move)             serve_valid <= assembly_owned;
      else if (serve_clear) serve_valid <= 1'b0;
    end
  end

endmodule
