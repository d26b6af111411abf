// True dual-port RAM, FPGA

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

  // Collisions are left undefined (no_rw_check) so that yosys maps straight
  // to an EBR without bypass logic.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // A writing port keeps its read data on the EBR (NORMAL write mode). The
  // model makes it X, and also on a read of the address that the other port
  // writes, because a compiled macro defines neither case.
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
