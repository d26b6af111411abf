// Short bridge load for the flow checks

module smem_standin_load (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  always_ff @(posedge clk) result <= value + {value[15:0], value[31:16]};

endmodule
