rtl/core/smem_pkg.sv
rtl/wrap/fpga/smem_ram_sdp.sv
rtl/wrap/fpga/smem_ram_tdp.sv
rtl/wrap/fpga/smem_ram_dual_clock.sv
rtl/wrap/fpga/smem_clock_gate.sv
rtl/wrap/fpga/smem_clock_divider.sv
rtl/wrap/fpga/smem_reset_sync.sv
rtl/wrap/fpga/smem_sync_bit.sv
rtl/common/smem_fifo_async.sv
rtl/chip/smem_clock_monitor.sv
rtl/chip/smem_reset_seq.sv
