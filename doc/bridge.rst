FIFO Bridge Pins
================

The host is reached through a 245-style synchronous FIFO bridge with 32 data
bits, four byte enables and a 100 MHz clock (``usb_clk``) driven by the
bridge. The figures below are the bridge's assumed behaviour, as the PHY and
the testbench's bridge model both implement it.

.. list-table:: Bridge pins
   :header-rows: 1

   * - Pin
     - Dir
     - Meaning
   * - ``usb_clk``
     - in
     - 100 MHz bridge clock, on a primary clock pin
   * - ``usb_data[31:0]``
     - inout
     - data
   * - ``usb_be[3:0]``
     - inout
     - byte enables, all four set on every word of this link
   * - ``usb_rxf_n``
     - in
     - low when the bridge holds a word for the FPGA
   * - ``usb_txe_n``
     - in
     - low when the bridge can take a word from the FPGA
   * - ``usb_rd_n``, ``usb_oe_n``
     - out
     - read strobe and bus turnaround
   * - ``usb_wr_n``
     - out
     - write strobe
   * - ``usb_reset_n``
     - out
     - bridge reset, held high after configuration
   * - ``usb_wakeup_n``, ``usb_gpio[1:0]``
     - inout
     - unused, driven high by pull-ups

Every signal is sampled and driven on the rising edge of ``usb_clk``.

Reading
-------

A word moves from the bridge to the FPGA on a rising edge at which
``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low. The bridge drives
``usb_data`` and ``usb_be`` from the first edge at which it sees
``usb_oe_n`` low, and presents the next word after every transfer. The FPGA
drops ``usb_oe_n`` one cycle before ``usb_rd_n`` and raises both when it
sees ``usb_rxf_n`` high or wants to stop. Because ``usb_rd_n`` comes from a
register, it can still be low at an edge at which ``usb_rxf_n`` is high, and
no word moves at that edge.

Writing
-------

A word moves from the FPGA to the bridge on a rising edge at which
``usb_wr_n`` and ``usb_txe_n`` are both low. The FPGA holds a word until such
an edge. It drives the bus only while ``usb_oe_n`` is high, and leaves one
idle cycle between reading and writing.

Cable loss
----------

When the cable is pulled, ``usb_clk`` stops, and ``usb_rxf_n`` and
``usb_txe_n`` float high. The FPGA's clock monitor detects the stopped clock
and resets the usb domain. Words that were in the bridge are lost.

Pin registers
-------------

Every bridge pin of the FPGA has its register in the I/O cell of the pin, on
``usb_clk``. The table lists them.

.. list-table:: Bridge pin registers
   :header-rows: 1

   * - Pins
     - Registers per pin
     - Value at configuration
   * - ``usb_data``
     - output, enable, capture
     - output 0, enable 1 (released), capture 0
   * - ``usb_be``
     - enable, capture
     - enable 1 (released), capture 0
   * - ``usb_rxf_n``, ``usb_txe_n``
     - capture
     - 0
   * - ``usb_rd_n``, ``usb_oe_n``, ``usb_wr_n``
     - output
     - 1

The byte enable outputs are a constant 1, so they have no output register.
``usb_reset_n`` comes from the oscillator domain and stays in the fabric.

The PHY follows the rules of the SDRAM pin registers (SDRAM Channel, Pin
registers). No pin register has a reset or a clock enable, each data and byte
enable pin has its own active-low enable register wired to the tristate
input of its pad, and copies of one value carry ``keep``. The PHY differs in
three points, because an extra cycle on the pins would halve the write rate:

- The strobes are decoded from the next state of the PHY's state machine,
  so their registers need no reset and add no cycle. The state machine
  follows the pins through its own state, since a pin register must have no
  other load.
- The data output registers load the next word or a fabric copy of the held
  word in every cycle, because they have no clock enable. The next word
  comes from a prefetch register, so no pin path starts at the FIFO RAM.
- The enables follow the current state one cycle late, so their 36 pins are
  reached from registers alone. A write burst starts with one cycle in which
  the PHY prepares the bus, and the bus is released one cycle after the last
  write cycle, so at least two idle cycles separate reading and writing.

The strobe and enable registers carry an initial value of 1. Configuration
loads every register with its set or reset value, so the bus is released and
no strobe is asserted before the first ``usb_clk`` edge. This has not been
checked on a board.

Timing budget
-------------

The bridge clock reaches the I/O cell registers through the pin's input
buffer and the primary clock network. The bridge figures are assumed until
the part is chosen, the I/O cell and buffer figures are those of the Trellis
timing database for speed grade 8, which nextpnr uses, and the board figures
are assumed. None is measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``usb_clk`` period T
     - 10 ns
     - bridge
   * - bridge output valid after ``usb_clk`` t_co, maximum
     - 7.0 ns
     - assumed
   * - bridge output hold after ``usb_clk`` t_oh, minimum
     - 1.0 ns
     - assumed
   * - bridge input setup t_su,b and hold t_h,b
     - 2.0 ns, 0.5 ns
     - assumed
   * - output register, clock to pad side
     - 1.018 ns
     - Trellis, IOLOGIC OREG
   * - enable register, clock to pad side
     - 0.763 ns
     - Trellis, IOLOGIC TSREG
   * - capture register setup t_su and hold t_h
     - 0.317 ns, 0.258 ns
     - Trellis, IOLOGIC IREG
   * - LVCMOS33 output buffer
     - 1.819 to 2.193 ns
     - Trellis, PIO
   * - LVCMOS33 enable to pad
     - 2.113 to 2.542 ns
     - Trellis, PIO
   * - LVCMOS33 input buffer t_ib (clock and data)
     - 0.921 to 0.970 ns
     - Trellis, PIO
   * - board trace t_b, one way, clock and data matched
     - 0.25 to 0.75 ns
     - assumed
   * - primary clock network, input buffer to I/O cell clock, g
     - not known
     - not reported by nextpnr

The clock and data traces are matched, so the board delay cancels on the
inputs and counts twice on the outputs. Every rule is taken at the pins of
the bridge and at the I/O cell registers:

.. list-table::
   :header-rows: 1

   * - Rule
     - Condition
     - Margin
     - Limit on g
   * - capture setup
     - t_co + t_ib,max + t_su ≤ T + t_ib,min + g
     - 2.63 ns + g
     - none
   * - capture hold
     - t_oh + t_ib,min ≥ t_ib,max + g + t_h
     - 0.69 ns − g
     - g ≤ 0.69 ns
   * - data and strobe setup at the bridge
     - 2 t_b,max + t_ib,max + g + 1.018 ns + 2.193 ns + t_su,b ≤ T
     - 2.32 ns − g
     - g ≤ 2.32 ns
   * - enable setup at the bridge, first word of a burst
     - 2 t_b,max + t_ib,max + g + 0.763 ns + 2.542 ns + t_su,b ≤ T
     - 2.22 ns − g
     - g ≤ 2.22 ns
   * - data and strobe hold at the bridge
     - 2 t_b,min + t_ib,min + g + 1.018 ns + 1.819 ns ≥ t_h,b
     - 3.76 ns + g
     - none

The interface therefore closes only while g stays below 0.69 ns. The
capture hold sets that limit, because a late clock at the capture register
meets data that the bridge holds for only 1.0 ns. You must take g from the
device data sheet or measure it before you rely on the bridge at full rate.
If it is larger, delay the captures in their I/O cells (a fixed input delay
of about 2 ns leaves both capture rules positive for g up to 2.6 ns), or
clock the PHY from a PLL that cancels the clock network delay.

Inside the FPGA, nextpnr times every path into and out of the pin registers
against the 10 ns period. The check below reports the worst of them.

I/O cell check
--------------

``tb/link/iocells.sh`` builds the real FPGA top, ``smem_top_fpga``, with the
pins of ``constraints/smem.lpf``, around a test chip
(``tb/link/iocells_chip.sv``) that holds only the bridge PHY and drives its
core side on clk_core. It runs yosys ``synth_ecp5`` and nextpnr-ecp5 with
the static placer, then ``flow/crossings.py``, and checks:

- in the synthesized netlist, that 109 flops carry ``syn_useioff`` and that
  every bridge pad connects straight to its flops, which share the clock,
  have no reset and no clock enable, and start at the values in the table
  above,
- in nextpnr's log, that 43 I/O logic cells were created (41 bridge pins
  and the two forwarded SDRAM clocks) without an error,
- in the routed design, that 35 output, 36 enable and 38 capture registers
  sit in the I/O cells of their pins with their start values, clocked by
  ``usb_clk`` on the rising edge, with no marked flop left in the fabric,
- from nextpnr's report, that clk_usb meets 100 MHz, that every routed input
  of an output or enable register and every capture net listed in the report
  fits the period, and that a clk_usb critical path is reported.

.. code-block:: sh

   tb/link/iocells.sh                      # seed 1, into build/link/iocells
   SEED=2 BUILD=build/link/io2 tb/link/iocells.sh

The script prints each step and check, and exits non-zero when a check fails
or a tool stops. It runs in about 45 seconds. nextpnr lists only 32 of the
38 capture nets in its report (those of ``usb_data``), so the check requires
those 32.

.. list-table::
   :header-rows: 1

   * - Seed
     - Registers in I/O cells
     - clk_usb Fmax
     - Worst slack into a pin register
     - Worst capture route
   * - 1
     - 109
     - 117.4 MHz
     - 1.29 ns
     - 5.51 ns
   * - 2
     - 109
     - 115.0 MHz
     - 1.12 ns
     - 5.35 ns
   * - 3
     - 109
     - 112.6 MHz
     - 0.93 ns
     - 5.50 ns
   * - 4
     - 109
     - 114.0 MHz
     - 1.04 ns
     - 5.60 ns

``flow/crossings.py`` passed on every seed for both crossings between
clk_core and clk_usb.

The first build with the registers in the I/O cells reached only 81 MHz on
seed 1, and a second one 93 MHz. Both lost the cycle to routing between the
top edge and logic placed well inside the device. The enable decision was
then taken from the registered state, the next word prefetched out of the
FIFO RAM, and the read-room compare registered, which gave the figures
above.
