// Read queue

module smem_read_queue (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_kind,
  input  logic        write_commit,
  input  logic        write_abort,
  output logic [10:0] free,

  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data,
  output logic        read_kind,
  output logic        empty
);

  localparam int DEPTH = 1024;

  typedef logic [10:0] pointer_t;

  pointer_t write_pointer, commit_pointer, read_pointer;
  pointer_t stored, held;
  logic     full, push, fetch, out_valid;

  // Words past the committed pointer are tentative until the frame's CRC is known
  assign held   = write_pointer - read_pointer;
  assign stored = commit_pointer - read_pointer;
  assign free   = pointer_t'(DEPTH) - stored;
  assign full   = held == pointer_t'(DEPTH);
  assign push   = write_valid && !full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (write_abort) begin
      write_pointer <= commit_pointer;
    end else begin
      write_pointer <= write_pointer + pointer_t'(push);
      if (write_commit) commit_pointer <= write_pointer + pointer_t'(push);
    end
  end

  // Prefetch the head word
  assign read_valid = out_valid;
  assign fetch      = stored != '0 && (!out_valid || read_ready);
  assign empty      = stored == '0 && !out_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      out_valid    <= 1'b0;
    end else begin
      read_pointer <= read_pointer + pointer_t'(fetch);
      if (fetch)           out_valid <= 1'b1;
      else if (read_ready) out_valid <= 1'b0;
    end
  end

  smem_ram_sdp #(.WIDTH(33), .DEPTH(DEPTH)) u_ram (
    .clk          (clk),
    .write        (push),
    .write_address(write_pointer[9:0]),
    .write_data   ({write_kind, write_data}),
    .read         (fetch),
    .read_address (read_pointer[9:0]),
    .read_data    ({read_kind, read_data})
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (write_valid && full)         $error("read queue: write while full");
      if (write_commit && write_abort) $error("read queue: commit and abort together");
    end
  end
`endif

endmodule
