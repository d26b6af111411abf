// True dual-port RAM, ASIC model

module smem_ram_tdp #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,

  input  logic                     a_enable,
  input  logic                     a_write,
  input  logic [$clog2(DEPTH)-1:0] a_address,
  input  logic [WIDTH-1:0]         a_write_data,
  output logic [WIDTH-1:0]         a_read_data,

  input  logic                     b_enable,
  input  logic                     b_write,
  input  logic [$clog2(DEPTH)-1:0] b_address,
  input  logic [WIDTH-1:0]         b_write_data,
  output logic [WIDTH-1:0]         b_read_data
);

  // Behavioural model standing for a compiled SRAM macro. The macro is
  // instantiated here in place of this array when the PDK is chosen.
  logic [WIDTH-1:0] memory [DEPTH];

  // Return X on the read data of a writing port, and on a read of the
  // address that the other port writes
  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_write_data;
      else         a_read_data <= memory[a_address];
`ifndef SYNTHESIS
      if (a_write || (b_enable && b_write && b_address == a_address)) a_read_data <= 'x;
`endif
    end
  end

  always_ff @(posedge clk) begin
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_write_data;
      else         b_read_data <= memory[b_address];
`ifndef SYNTHESIS
      if (b_write || (a_enable && a_write && a_address == b_address)) b_read_data <= 'x;
`endif
    end
  end

endmodule
