// Cache request queue

module smem_cache_queue
  import smem_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic      clk,
  input  logic      reset_n,
  input  logic      push,
  input  line_req_t push_data,
  input  logic      pop,
  output logic      not_empty,
  output line_req_t head,
  output logic      hold
);

  localparam int POINTER_W = $clog2(DEPTH);

  line_req_t            slots [DEPTH];
  logic [POINTER_W-1:0] write_pointer, read_pointer;
  logic [POINTER_W:0]   count, count_next;

  assign not_empty  = count != 0;
  assign head       = slots[read_pointer];
  assign count_next = count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop && not_empty);

  // Store without reset
  always_ff @(posedge clk) begin
    if (push) slots[write_pointer] <= push_data;
  end

  // Raise hold with one place more than the slack, because the engine may
  // still push in the cycle in which hold rises and then REQ_HOLD_SLACK more
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      hold          <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop && not_empty) read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      hold  <= count_next >= (POINTER_W+1)'(DEPTH - REQ_HOLD_SLACK - 1);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && push && count == (POINTER_W+1)'(DEPTH) && !pop)
      $error("smem_cache_queue: push into a full queue");
  end
`endif

endmodule
