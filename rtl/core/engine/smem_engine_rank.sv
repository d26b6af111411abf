// Checkpoint-line rank at two offsets

module smem_engine_rank
  import smem_pkg::*;
(
  input  logic            clk,

  input  logic [255:0]    symbols,
  input  pos_t [3:0]      checkpoint,
  input  logic [1:0][6:0] offset,
  input  logic [1:0]      correct,

  output pos_t [1:0][3:0] rank
);

  // Count the symbols by bit planes: H holds the high bits, L the low bits
  // and B their AND. Then T = B, G = H - B, C = L - B and
  // A = offset + 1 - H - L + B, so three counts give all four bases.
  localparam int HIGH = 0;
  localparam int LOW  = 1;
  localparam int BOTH = 2;

  function automatic logic [2:0][15:0] planes(input logic [31:0] group);
    logic [2:0][15:0] plane;
    for (int i = 0; i < 16; i++) begin
      plane[HIGH][i] = group[2*i+1];
      plane[LOW][i]  = group[2*i];
      plane[BOTH][i] = group[2*i+1] & group[2*i];
    end
    return plane;
  endfunction

  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) total += {4'b0, bits[i]};
    return total;
  endfunction

  function automatic logic [15:0] thermometer(input logic [3:0] limit);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) mask[i] = 4'(i) <= limit;
    return mask;
  endfunction

  // count every whole group once
  logic [2:0][4:0] group_count [8];
  pos_t [3:0]      group_checkpoint;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      logic [2:0][15:0] plane;
      plane = planes(symbols[32*group +: 32]);
      for (int p = 0; p < 3; p++) group_count[group][p] <= ones16(plane[p]);
    end
    group_checkpoint <= checkpoint;
  end

  // carry the checkpoint counts beside the three counting stages
  logic [7:0] base_count [2][4];
  pos_t [3:0] sum_checkpoint;
  pos_t [3:0] base_checkpoint;

  always_ff @(posedge clk) begin
    sum_checkpoint  <= group_checkpoint;
    base_checkpoint <= sum_checkpoint;
  end

  for (genvar row = 0; row < 2; row++) begin : row_rank

    // count the group holding the offset up to it
    logic [6:0]       row_offset;
    logic [31:0]      edge_symbols;
    logic [2:0][15:0] edge_plane;
    logic [2:0][4:0]  edge_count;
    logic [6:0]       edge_offset;
    logic             edge_correct;

    assign row_offset   = offset[row];
    assign edge_symbols = symbols[32*row_offset[6:4] +: 32];
    assign edge_plane   = planes(edge_symbols);

    always_ff @(posedge clk) begin
      for (int p = 0; p < 3; p++)
        edge_count[p] <= ones16(edge_plane[p] & thermometer(row_offset[3:0]));
      edge_offset  <= row_offset;
      edge_correct <= correct[row];
    end

    // add the groups below the offset
    logic [2:0][7:0] plane_count;
    logic [6:0]      sum_offset;
    logic            sum_correct;

    always_ff @(posedge clk) begin
      for (int p = 0; p < 3; p++) begin
        logic [4:0] term [8];
        logic [5:0] pair [4];
        logic [6:0] quad [2];
        for (int group = 0; group < 7; group++)
          term[group] = 3'(group) < edge_offset[6:4] ? group_count[group][p] : '0;
        term[7] = edge_count[p];
        for (int i = 0; i < 4; i++) pair[i] = {1'b0, term[2*i]} + {1'b0, term[2*i+1]};
        for (int i = 0; i < 2; i++) quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
        plane_count[p] <= {1'b0, quad[0]} + {1'b0, quad[1]};
      end
      sum_offset  <= edge_offset;
      sum_correct <= edge_correct;
    end

    // derive the four bases, dropping the sentinel slot from A
    always_ff @(posedge clk) begin
      base_count[row][0] <= {1'b0, sum_offset} + 8'd1 - plane_count[HIGH] - plane_count[LOW]
                            + plane_count[BOTH] - {7'b0, sum_correct};
      base_count[row][1] <= plane_count[LOW] - plane_count[BOTH];
      base_count[row][2] <= plane_count[HIGH] - plane_count[BOTH];
      base_count[row][3] <= plane_count[BOTH];
    end

    // add the checkpoint counts
    always_ff @(posedge clk) begin
      for (int base = 0; base < 4; base++)
        rank[row][base] <= base_checkpoint[base] + {18'b0, base_count[row][base]};
    end

  end

endmodule
