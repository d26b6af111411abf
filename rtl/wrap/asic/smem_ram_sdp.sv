// Simple dual-port RAM, ASIC model

module smem_ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Behavioural model standing for a compiled SRAM macro. The macro is
  // instantiated here in place of this array when the PDK is chosen.
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_data;
  end

  // Return X on a read of the address being written
  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= memory[read_address];
`ifndef SYNTHESIS
      if (write && write_address == read_address) read_data <= 'x;
`endif
    end
  end

endmodule
