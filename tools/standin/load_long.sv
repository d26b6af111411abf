// Long bridge load for the flow checks

module smem_standin_load (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  // Chain eight adds so that clk_usb misses its 100 MHz target
  logic [31:0] sum [9];

  assign sum[0] = value;

  for (genvar i = 0; i < 8; i++) begin : g_add
    assign sum[i + 1] = sum[i] + {sum[i][30 - 3 * i:0], sum[i][31:31 - 3 * i]};
  end

  always_ff @(posedge clk) result <= sum[8];

endmodule
