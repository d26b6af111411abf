// Two-flop synchronizer, ASIC model

module smem_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] stages;

  always_ff @(posedge clk) stages <= {stages[0], d};

  assign q = stages[1];

endmodule
