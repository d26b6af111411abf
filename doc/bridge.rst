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
     - bridge reset, low while the reset button is pressed and until the
       second ``clk_osc`` edge after it is released or after configuration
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
``usb_wr_n`` and ``usb_txe_n`` are both low. The FPGA drives the bus only
while ``usb_oe_n`` is high, and leaves one idle cycle between reading and
writing.

The PHY sees ``usb_txe_n`` one edge late, through its capture register, so
it cannot know whether a word moved before it presents the next one. It
therefore strobes a new word at every edge for which the last flag it has
seen was low, and keeps each word until the flag of its edge has been seen.
When a strobed word turns out refused, the word strobed at the following
edge is dropped as well, and both are sent again, in order, once the flag is
seen low. With the flag low the PHY writes a word at every edge (400 MB/s),
and each high spell of the flag costs one edge more than its length.

This is correct only if the bridge meets the following rule, which is
assumed and must be confirmed for the chosen part:

- once ``usb_txe_n`` is high at an edge, it is still high at the next edge.

Otherwise a refused word can be followed by its successor being taken, and
the upstream stream is reordered. For a bridge that can refuse a single
edge, set the PHY parameter ``WRITE_EVERY_CYCLE`` to 0. The PHY then leaves
an edge between strobes, learns the outcome of every word before the next
one, and writes at most one word every other cycle (200 MB/s).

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
     - Asynchronous usb reset
     - Value at configuration and in reset
   * - ``usb_data``
     - output, enable, capture
     - yes
     - output 0, enable 1 (released), capture 0
   * - ``usb_be``
     - enable, capture
     - yes
     - enable 1 (released), capture 0
   * - ``usb_rxf_n``, ``usb_txe_n``
     - capture
     - no
     - 0 at configuration
   * - ``usb_rd_n``, ``usb_oe_n``, ``usb_wr_n``
     - output
     - yes
     - 1

The byte enable outputs are a constant 1, so they have no output register.
``usb_reset_n`` comes from the oscillator domain and stays in the fabric.

The PHY follows the rules of the SDRAM pin registers (SDRAM Channel, Pin
registers) with one exception. Each data and byte enable pin has its own
active-low enable register wired to the tristate input of its pad, copies
of one value carry ``keep``, and no pin register has a clock enable. Unlike
the SDRAM pins, the strobe and enable registers take the usb domain reset
(``usb_reset_n`` of the PHY, from its reset synchronizer) as an
asynchronous set. An I/O cell has one reset for all its registers, so the
data output and capture registers of the same pins take it too, as an
asynchronous reset to 0.

Every strobe and enable pin register loads a flop or one LUT of flops:

- ``usb_oe_n`` and ``usb_rd_n`` load plan flops that decode the state of the
  PHY's state machine, and the data and byte enable registers load the
  inverse of the plan flop ``writing``. These pins therefore follow the state
  one cycle late.
- ``usb_wr_n`` loads one LUT of ``writing``, the captured ``usb_txe_n`` and
  the valid flag of the next word.
- ``usb_data`` loads the next word from a fabric register, so no pin path
  starts at the FIFO RAM.

The plan flops take the core reset straight from its synchronizer in the usb
domain, and the rest of the PHY takes it through one more flop
(``enabled``). A state machine follows the pins through its own copies,
since a pin register must have no other load.

Pins during and after reset
---------------------------

.. list-table::
   :header-rows: 1

   * - Condition
     - ``usb_rd_n``, ``usb_oe_n``, ``usb_wr_n``
     - ``usb_data``, ``usb_be``
   * - FPGA configuration
     - high
     - released
   * - usb domain in reset, ``usb_clk`` running or stopped
     - high from the moment the reset is asserted, without a clock edge
     - released, without a clock edge
   * - first edges after the usb reset ends
     - high for at least one edge, then as the state machine decides
     - released until the first write
   * - core reset reaching the usb domain
     - high from the second ``usb_clk`` edge after the synchronized core
       reset falls, while it lasts
     - released from the same edge

On the ASIC target no configuration value exists, and the asynchronous set
holds the strobes inactive from power-up for as long as the reset
sequencer holds the usb reset, so no strobe can glitch at the first bridge
clock edge. The FPGA configuration values have not been checked on a board.

Timing budget
-------------

The bridge clock reaches the I/O cell registers through the pin's input
buffer and the primary clock network. The bridge figures are assumed until
the part is chosen, the I/O cell and buffer figures are those of the Trellis
timing database for speed grade 8, which nextpnr uses, the routing figures
come from nextpnr's routed design, and the board figures are assumed. None
is measured on a board.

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
   * - routing from a data input buffer to its capture register
     - 0.05 ns
     - nextpnr, routed
   * - clock network, input buffer to I/O cell clock, g
     - 0.25 ns or more, no upper bound
     - nextpnr, routed (buffer to clock buffer 0.25 ns, primary network 0)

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
     - t_co + t_ib,max + 0.05 ns + t_su ≤ T + t_ib,min + g
     - 2.58 ns + g
     - none
   * - capture hold
     - t_oh + t_ib,min + 0.05 ns ≥ t_ib,max + g + t_h
     - 0.74 ns − g
     - g ≤ 0.74 ns
   * - data and strobe setup at the bridge
     - 2 t_b,max + t_ib,max + g + 1.018 ns + 2.193 ns + t_su,b ≤ T
     - 2.32 ns − g
     - g ≤ 2.32 ns
   * - enable setup at the bridge, first word of a burst
     - 2 t_b,max + t_ib,max + g + 0.763 ns + 2.542 ns + t_su,b ≤ T
     - 2.23 ns − g
     - g ≤ 2.23 ns
   * - data and strobe hold at the bridge
     - 2 t_b,min + t_ib,min + g + 1.018 ns + 1.819 ns ≥ t_h,b
     - 3.76 ns + g
     - none

``make io-budget`` (``flow/io_budget.py``) works these rules out from the
routed design of a seed, after checking that every bridge pin has its
registers in its I/O cell. The routed design bounds g from below only.
nextpnr routes the bridge clock from its input buffer to a clock buffer in
0.25 ns and gives the primary clock network no delay, and the Trellis
database has no figure for it either. The capture hold margin is therefore
at most 0.49 ns, and the three rules that lose margin with g stay undecided.
``make io-budget`` fails for that reason until you give an upper bound of g
with ``IO_BUDGET_ARGS="--clock-network G"``. With G = 0.5 ns every rule
passes, and with G = 1.0 ns the capture hold fails (runs of the tool on seed
1 of commit 0842b59).

The interface therefore closes only while g stays below 0.74 ns. The
capture hold sets that limit, because a late clock at the capture register
meets data that the bridge holds for only 1.0 ns. You must take g from the
device data sheet or measure it before you rely on the bridge at full rate.
If it is larger, delay the captures in their I/O cells with a fixed input
delay, or clock the PHY from a PLL that cancels the clock network delay.
Neither is done, because the input delay has no figure in the Trellis
database either, and a PLL on the bridge clock would lose lock on every
cable pull.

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
  have no clock enable and start at the values in the table above, that the
  flag captures have no reset, and that every other pin register has an
  asynchronous reset from one net,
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
or a tool stops. It runs in about 45 seconds. With a copy of the PHY whose
strobe registers had a synchronous reset (``PHY_RTL`` set to the copy), the
netlist check failed on the three strobe pins. nextpnr lists only 32 of the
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
     - 146.2 MHz
     - 4.89 ns
     - 5.15 ns
   * - 2
     - 109
     - 142.6 MHz
     - 5.21 ns
     - 5.15 ns
   * - 3
     - 109
     - 147.4 MHz
     - 4.73 ns
     - 5.15 ns
   * - 4
     - 109
     - 149.9 MHz
     - 4.69 ns
     - 5.54 ns

These figures are from the working tree of 2026-12-20, after the strobe and
enable registers were fed from plan flops. Before that change, seeds 1 to 4
gave 112.6 to 117.4 MHz and 0.93 to 1.29 ns of slack into a pin register.

``flow/crossings.py`` passed on every seed for both crossings between
clk_core and clk_usb.

The PHY alone, timed with ``make ooc UNIT=smem_bridge_phy
CLOCKS="clk_usb=133 clk_core=67"`` (seed 1, on the working tree of
2026-12-20), reached 181.7 MHz on clk_usb and 229.1 MHz on clk_core, with
274 LUT4, 480 flip-flops and 3 EBRs. Its worst clk_usb path runs from the
upstream FIFO RAM into the word pair register (5.5 ns).

The first build with the registers in the I/O cells reached only 81 MHz on
seed 1, and a second one 93 MHz. Both lost the cycle to routing between the
top edge and logic placed well inside the device. The enable decision was
then taken from the registered state, the next word prefetched out of the
FIFO RAM, and the read-room compare registered. The second place and route
of the whole design still missed clk_usb (90.0 to 93.5 MHz) on the path from
the usb reset synchronizer through the next-state logic into ``usb_oe_n``,
which the plan flops now cut. A place and route of the whole design
(``make pnr SEED=1`` on the working tree of 2026-12-20) gave 121.77 MHz on
clk_usb against 93.47 MHz in the second run. Its worst clk_usb path (8.2 ns,
6.1 ns of it routing) runs from the ``usb_txe_n`` capture register through
the next-state logic and the write strobe decision into a counter flop of
the PHY. The strobe and enable pin registers are not on it.
