rtl/wrap/fpga/smem_reset_sync.sv
rtl/wrap/fpga/smem_sync_bit.sv
tools/standin/load_short.sv
tools/standin/smem_chip.sv
rtl/top/smem_top_fpga.sv
