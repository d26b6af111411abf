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
