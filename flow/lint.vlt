`verilator_config

// The package serves every unit, so any one unit leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*/smem_pkg.sv"

// Outputs are left open on purpose, such as FIFO levels that a user does not need
lint_off -rule PINCONNECTEMPTY

// The bridge clock counter has no reset by design, and its initial value only serves simulation
lint_off -rule PROCASSINIT -file "*/smem_clock_monitor.sv" -match "*usb_count*"

// Every module of the file list is linted, so units that are not yet instantiated are tops too
lint_off -rule MULTITOP

// Vendor primitive declarations have ports and no body
lint_off -file "*ecp5_cells.v"

// Domain resets clear flops asynchronously and also enter the synchronous
// hold logic of the async FIFOs, and the usb reset also feeds a synchronizer
lint_off -rule SYNCASYNCNET -file "*smem_chip.sv"

// The trace sources of channel B share the package with channel A's, and only one set is named
lint_off -rule UNUSEDPARAM -file "*/smem_trace_pkg.sv"

// Positions and operands keep their full width through the issue and decide stages
lint_off -rule UNUSEDSIGNAL -file "*/smem_engine.sv" -match "*issue1_base_position*"
lint_off -rule UNUSEDSIGNAL -file "*/smem_engine.sv" -match "*decide_operand*"

// The register block resets asynchronously, because the ASIC divider stops its
// clock during reset, while the engines reset synchronously from the same core reset
lint_off -rule SYNCASYNCNET -file "*/smem_engine.sv"
