Clock and Reset Plan
====================

The prototype runs on four clocks. A 25 MHz oscillator drives the reset
sequencer and the clock monitor, and feeds the PLL that makes the core and
memory clocks. The bridge supplies its own 100 MHz clock, which can stop at
any time when you pull the cable. Every reset is asserted by the sequencer in
the oscillator domain and enters its own domain through a reset synchronizer,
so a domain whose clock has stopped is still held in reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``clk_osc``
     - oscillator pin, PLL input
     - 25 MHz
     - reset sequencer, clock monitor, status LEDs
   * - ``clk_core``
     - PLL ``CLKOP``
     - 50 MHz
     - engines, cache, link layer, host units, trace, registers
   * - ``clk_mem``
     - PLL ``CLKOS``
     - 125 MHz
     - both SDRAM controllers
   * - ``clk_mem_capture``
     - PLL ``CLKOS2``
     - 125 MHz, 4 ns after ``clk_mem``
     - forwarded SDRAM clocks
   * - ``clk_usb``
     - bridge clock pin
     - 100 MHz
     - bridge PHY

The PLL takes the oscillator undivided (``CLKI_DIV`` 1) and feeds back from
``CLKOP`` with ``CLKFB_DIV`` 2, so with ``CLKOP_DIV`` 10 its VCO runs at
25 MHz x 2 x 10 = 500 MHz. ``CLKOS`` and ``CLKOS2`` divide by 4. ``CLKOS2`` is delayed
by two more VCO cycles (``CLKOS2_CPHASE`` 6 against 4), which is 4 ns or
180 degrees of ``clk_mem``. nextpnr derives the three output constraints from
the 25 MHz constraint on the oscillator pin.

Both SDRAM clocks are forwarded from ``clk_mem_capture`` by ODDRX1F
registers. Commands and write data leave on ``clk_mem``, so they reach the
SDRAM about 4 ns before its clock edge and stay about 4 ns after it, less
the difference between the command and clock output paths. With the assumed
part figures of 1.5 ns input setup and 0.8 ns input hold, that difference may
lie between -2.5 ns and +3.2 ns.

Resets
------

The sequencer holds every domain in reset while the board reset button is
pressed. After the button is released, it waits until the PLL has reported
lock for 64 ``clk_osc`` cycles (2.56 us) and then releases the mem resets,
and the core reset 16 cycles (640 ns) later. The usb reset follows the clock
monitor. Each domain reset is registered in the oscillator domain and passed
through ``smem_reset_sync``, which asserts it at once and releases it after
two edges of the domain clock.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - What its reset alone does
   * - osc
     - the reset button, through ``smem_reset_sync``
     - resets every other domain, because it sequences their resets
   * - core
     - PLL lock loss, or the soft reset request from the register block,
       held for 16 ``clk_osc`` cycles after its last cause
     - aborts the batch. Reads in flight and unacknowledged results are
       discarded, and the link announces the reset so that you resubmit
   * - mem A, mem B
     - PLL lock loss, with a reset synchronizer for each channel
     - re-initializes the SDRAM. A channel re-initialization from the
       ``CHANNEL_CONTROL`` register is handled inside the channel through
       its ``reinit`` port
   * - usb
     - the clock monitor, while the bridge clock is lost or not yet
       qualified
     - resets the PHY and both bridge FIFOs. The core holds, and the link
       resumes by replay

The soft reset request is a level that the core raises and that its own
reset clears. The sequencer samples it through a two-flop synchronizer, so
the request and its clearing form a complete handshake without a separate
acknowledgement.

The bridge read and write strobes are gated by a second copy of the core
reset, synchronized to ``clk_usb``. The strobes (``usb_rd_n``, ``usb_oe_n``,
``usb_wr_n``) and the bus enables leave I/O cell registers that the usb
domain reset sets asynchronously, so they are inactive from the moment that
reset is asserted, with ``usb_clk`` running or stopped, and on the ASIC from
power-up. After the usb reset ends they stay inactive for at least one edge.
During a core reset alone they are inactive from the second ``usb_clk`` edge
after the synchronized core reset falls. The pin-by-pin behaviour is given
in the bridge pin document (FIFO Bridge Pins, Pins during and after reset).
The link layer sees the usb reset as the
``usb_reset`` input of ``smem_link``, which is the sequencer's usb reset
passed through a two-flop synchronizer into ``clk_core``.

Bridge clock monitor
--------------------

A 5-bit counter runs on ``clk_usb`` and is never reset, because the usb
reset that the monitor releases would otherwise stop it. Bit 4 changes every
16 ``clk_usb`` cycles, which is 160 ns or four ``clk_osc`` cycles. The
monitor samples the bit through a two-flop synchronizer and counts the
``clk_osc`` cycles between changes.

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
   * - clock lost
     - 64 ``clk_osc`` cycles (2.56 us) without a change. The usb reset is
       asserted and a loss is counted
   * - regular change
     - a change 3 to 5 ``clk_osc`` cycles after the previous one
   * - clock qualified
     - 32 regular changes in a row (about 5.1 us). The usb reset is released

The nominal spacing is 4 cycles. Sampling rounds each interval to whole
``clk_osc`` cycles, so a steady 100 MHz bridge clock shows an interval of 3
or 5 cycles whenever its edges drift past those of ``clk_osc``, and the
window accepts both. A bridge clock at 60 MHz (6.7 cycles) or 150 MHz
(2.7 cycles) never qualifies. Watching bit 4 avoids the aliasing of a toggle
flop, whose 50 MHz wave sampled at exactly 25 MHz changes only at the beat
of the two crystals.

Async FIFO resets
-----------------

Every crossing that carries data uses ``smem_fifo_async``. Its two reset
inputs are synchronous to their own clocks, and the FIFO turns them into one
reset of both sides:

1. A side that sees its own reset, or the other side's reset through a
   synchronizer, drops its ready (or valid) in the same cycle. Its pointers
   clear on the next edge of its own clock.
2. The write side stays held until the read side reports that it has seen
   the write side held. The read side stays held while the write side is.
3. Neither side becomes ready again until the other side has left its hold.

Both pointers are therefore zero together before either side moves, and no
reset is asserted asynchronously into a running domain. A side whose clock
has stopped holds its own logic still. The other side learns of the reset
from the raw reset input, which its synchronizer samples, and waits until
the stopped clock returns. Words accepted by one side during the two or
three cycles in which the other side's reset crosses are discarded with the
rest of the FIFO's contents.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Carries
     - Synchronizer
     - Routed-delay bound
   * - core to mem A and B, and back
     - line requests, index writes, lines and tags
     - ``smem_fifo_async`` Gray pointers
     - 8 ns
   * - core and usb, both ways
     - link words
     - ``smem_fifo_async`` Gray pointers
     - 10 ns
   * - between the two sides of every async FIFO
     - raw resets and hold handshake
     - ``smem_sync_bit``
     - the shorter period of the pair
   * - osc to core, mem and usb
     - domain resets, core reset for the strobes
     - ``smem_reset_sync``
     - the destination period
   * - osc to core
     - usb reset (link down)
     - ``smem_sync_bit``
     - 20 ns
   * - usb to osc
     - counter bit 4
     - ``smem_sync_bit``
     - 40 ns
   * - core to osc
     - soft reset request, channel ready
     - ``smem_sync_bit``
     - 20 ns

The channels hold further single-bit synchronizers of their own between
``clk_core`` and ``clk_mem``, and the check below covers them in the same way.

Read data capture
~~~~~~~~~~~~~~~~~

Read data is captured on ``clk_mem`` in the I/O cell of each DQ pin. The
path from the pin to that flop is an external interface, and its budget is
in the channel document's read capture section.

Crossing check
~~~~~~~~~~~~~~

``make pnr`` runs ``flow/crossings.py`` on nextpnr's detailed timing report
after routing. It finds every net that leaves one clock for another and
fails the run when a net:

- enters a flop that is not the first stage of ``smem_sync_bit`` or
  ``smem_reset_sync``, unless it is an asynchronous reset pin,
- is driven by anything other than a flop or a single-input LUT (a buffer or
  inverter, which cannot glitch),
- arrives later than the shorter of its two clock periods, less setup.

The shorter period bounds every bit of a Gray bus, so it bounds the skew
between them as well. It is stricter than one destination period for a
single-bit synchronizer, and the same rule therefore covers both.

The crossing check runs on every routed seed of ``make pnr-seeds``. On
commit d454876 every clock pair was within its bound on all four seeds, the
largest path on seed 1 being 3.61 ns from clk_core to usb_clk_in against
10 ns (the third place and route run record).

Four-state run
--------------

``make fourstate`` runs ``smem_chip`` from power-on in Icarus Verilog 13,
where every flop starts unknown. The testbench holds the button reset for
200 ns and raises ``pll_locked`` at 1 us, and the bridge reports nothing to
send and room to receive. Once every domain reset has been released, the
testbench samples each checked signal every nanosecond for ``WINDOW_US``
microseconds (20 by default) and counts a signal as failed if it is ever X
or Z. It checks the 29 chip outputs, each data bus bit only while its output
enable drives it, and 36 valid, ready and done handshakes between the units
inside ``smem_chip`` and ``smem_core``. The run ends with a line of the form
``N passed, N failed``.

.. list-table:: Runs on the working tree of 2026-12-21
   :header-rows: 1

   * - Run
     - Result
   * - ``make fourstate``
     - 65 passed, 0 failed. Every domain was out of reset at 5,475 ns
   * - ``WINDOW_US=250 flow/fourstate.sh``
     - 65 passed, 0 failed. Both channels were ready from 204,430 ns
   * - a copy of ``smem_chip`` with ``usb_reset_n`` tied to X
     - 64 passed, 1 failed (``usb_reset_n`` at 5,476 ns)
   * - a copy of ``smem_cache`` without the reset of ``request_valid``
     - 63 passed, 2 failed (``dut.channel_req_valid`` and
       ``dut.u_core.cache_req_valid`` at 5,476 ns)

You can run a copy by passing its file list and chip source, for example
``FILES=copy/files.f CHIP=copy/smem_chip.sv BUILD=build/copy
flow/fourstate.sh``.

No frame arrives during the run, so it shows the idle chip after reset and
not the logic that traffic reaches. The SDRAM power-up wait (25,000
``clk_mem`` cycles, 200 us) is longer than the default window, and the
channels are still waiting when a 20 us run ends. A value that is unknown
only before the last domain reset is released is not counted.

Icarus Verilog 13 rejects a bit or part select that follows a variable index
into a packed array of two or more dimensions, in a constant function as well
as in a procedural loop. Because the run compiles the whole chip, you must
write such a select through a wire of its own, in a generate loop or on a
flat vector indexed with ``+:``.

Status LEDs
-----------

.. list-table::
   :header-rows: 1

   * - LED
     - Lit when
   * - 0
     - the oscillator domain is out of reset
   * - 1
     - the PLL has been locked for 64 ``clk_osc`` cycles
   * - 2
     - the core is out of reset
   * - 3
     - the bridge clock is qualified
   * - 4
     - channel A is ready
   * - 5
     - channel B is ready
   * - 6
     - heartbeat, about 1.5 Hz
   * - 7
     - the bridge clock was lost at least once since the last button reset
