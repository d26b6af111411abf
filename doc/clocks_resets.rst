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
     - 125 MHz, 3.5 ns after ``clk_mem`` at P = 14, moved at run time by the
       phase sequencer
     - ODDRX1F of channel A's SDRAM clock pin only
   * - ``clk_mem_capture_b``
     - PLL ``CLKOS3``
     - 125 MHz, 3.5 ns after ``clk_mem`` at P = 14, moved at run time by the
       phase sequencer
     - ODDRX1F of channel B's SDRAM clock pin only
   * - ``clk_usb``
     - bridge clock pin
     - 100 MHz
     - bridge PHY

The PLL takes the oscillator undivided (``CLKI_DIV`` 1) and feeds back from
``CLKOP`` with ``CLKFB_DIV`` 2, so with ``CLKOP_DIV`` 10 its VCO runs at
25 MHz x 2 x 10 = 500 MHz. ``CLKOS`` and ``CLKOS2`` divide by 4. ``CLKOS2`` is delayed
by one more VCO cycle and six eighths of one (``CLKOS2_CPHASE`` 5 and
``CLKOS2_FPHASE`` 6 against 4 and 0), which is 3.5 ns or 157.5 degrees of
``clk_mem``. nextpnr derives the three output constraints from
the 25 MHz constraint on the oscillator pin.

Both SDRAM clocks are forwarded from ``clk_mem_capture`` by ODDRX1F
registers. Commands and write data leave on ``clk_mem``, so they reach the
SDRAM about 3.5 ns before its clock edge and stay about 4.5 ns after it. A
command path slower than the clock path takes its difference off the setup
time and adds it to the hold time. With the assumed part figures of 1.5 ns
input setup and 0.8 ns input hold (channel document, Timing budget), the
command path may therefore be up to 2.0 ns slower or 3.7 ns faster than the
clock path, before the skew between the two PLL outputs. The channel
document's timing budget works the margins out from the I/O cell delays.

Resets
------

The sequencer holds every domain in reset while the board reset button is
pressed. After the button is released, it holds the PLL in reset for 25 more
``clk_osc`` cycles (1 us), waits until the PLL has reported lock for 64
cycles (2.56 us) after that and then releases the mem resets,
and the core reset 16 cycles (640 ns) later. The usb reset follows the clock
monitor. Each domain reset is registered in the oscillator domain and passed
through ``smem_reset_sync``, which asserts it at once and releases it after
two edges of the domain clock. The sequencer announces a usb reset to the
core two ``clk_osc`` cycles before it asserts it, and every core reset, from
a soft reset or a lock loss, to the channels and the bridge PHY four cycles
before it, and releases each
reset and its announcement at the same edge (Ports in reset, below).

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
       four ``clk_osc`` cycles after ``core_notice`` and held for 16 cycles
       after its last cause
     - aborts the batch. Reads in flight and unacknowledged results are
       discarded, and the link announces the reset so that you resubmit
   * - mem A, mem B
     - the reset button and PLL lock loss, with a reset synchronizer for
       each channel
     - re-initializes the SDRAM. A channel re-initialization from the
       ``CHANNEL_CONTROL`` register is handled inside the channel through
       its ``reinit`` port
   * - usb
     - the clock monitor, while the bridge clock is lost or not yet
       qualified
     - resets the PHY and both bridge FIFOs. The core holds, and the link
       resumes by replay

The phase sequencer ``smem_phase_seq`` runs on ``clk_core`` but is not part
of the core domain's reset. Its step counts and its step pulse are reset
only by ``pll_reset`` and the osc reset, because the counts must equal the
PLL's phase and a step that has begun must finish. The reset sequencer
asserts ``pll_reset`` through every osc reset and for 25 cycles after it,
and pulses it on a lock loss. ``clk_core`` stops while the PLL is
in reset, so ``pll_reset`` resets the sequencer asynchronously, and the
counts return to 14 as the PLL's outputs return to their static phase.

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
``usb_reset`` input of ``smem_link``, which is the sequencer's announcement
of the usb reset passed through a two-flop synchronizer into ``clk_core``.

Each reset alone
----------------

The tables below give, for each reset that can come alone, how long it
lasts, what the other domains see, what the pins do and what the first
access after it does. The top-level case ``reset_domains`` applies each of
them alone in mid-traffic, with both channels busy. It checks that no bridge
transfer happens while the core or the usb domain is in reset, that no
ACTIVE reaches a channel while the core is in reset or the channel is being
re-initialized, that the first bridge transfer comes within 0.3 us of the
LED that shows the end of the reset, and that the first ACTIVE after a
re-initialization comes within 48 ``clk_mem`` cycles of its LOAD MODE
REGISTER. The reset button is pressed for 0.3 to 0.7 us while a line of
channel B returns and the bridge moves words both ways. The case then also
checks that the first upstream frame is STATUS with flag bit 3 set and a
count of 0, that the register stream restarts, that both channels are
initialized again, and that every record equals the model's once you have
reloaded the index and resubmitted the reads without a record. The case runs
in CI (``make test`` runs every top-level case but the full-size one).

Power-on and the reset button
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Behaviour
   * - Length
     - The oscillator domain leaves reset at the second ``clk_osc`` edge
       after the button is released, or after configuration.
       ``pll_reset`` is asserted with the osc reset and held for 25
       ``clk_osc`` cycles (1 us) after it ends, so the PLL's outputs return
       to their static phases whenever the phase step counts return to 14.
       The sequencer counts the lock only after that. The mem domains
       follow once the PLL has been locked for 64 ``clk_osc`` cycles, the
       core 16 cycles later, and the usb domain once the clock
       monitor has seen 32 regular changes. In the four-state run below,
       with the button released at 200 ns and the lock at 1 us, every
       domain was out of reset at 5,475 ns.
   * - Other domains
     - Every domain is reset. This is the only reset that clears the link
       layer's register stream and core-reset count.
   * - Bridge pins
     - ``usb_reset_n`` is low while the button is pressed, which holds the
       bridge in reset. The strobes are high and the data and byte enables
       released from the moment the usb reset is asserted.
   * - SDRAM pins
     - CKE low, COMMAND INHIBIT, DQM high and every DQ released from the
       second ``clk_mem`` edge of the reset (channel document, Pin
       registers). After the reset the controller keeps COMMAND INHIBIT for
       25,000 ``clk_mem`` cycles (200 us) and then initializes the SDRAM.
   * - LEDs
     - All out, and LED 7 cleared. They light in the order of the domains
       above.
   * - First access after
     - Once LEDs 2 and 3 are lit the link takes frames, and its first
       upstream frame is a STATUS frame with flag bit 3 set and a count of
       0. REG frames are executed. READS frames are refused until an index
       is loaded, and INDEX frames until both channels are ready, which was
       at 204,430 ns in the 250 us four-state run below. A channel takes a
       request held at its port in the first cycle of ``ready`` (channel
       unit testbench, power-up phase).

Core reset
~~~~~~~~~~

This is the reset that a write of ``SOFT_RESET`` causes. A PLL lock loss
causes it too, together with the mem resets (below).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Behaviour
   * - Length
     - The sequencer raises ``core_notice`` two to three ``clk_osc`` cycles
       after the write and asserts the core reset four cycles later. The
       reset clears the request, which takes two cycles to reach the
       sequencer again, and the reset is then held for 16 cycles and
       registered once more. It therefore lasts 19 ``clk_osc`` cycles
       (760 ns), and the reset synchronizer releases it two ``clk_core``
       edges later.
   * - Other domains
     - The mem domains are not reset. Each channel's core side is reset,
       and its mem side stops taking requests, clears its queues, lets the
       line on the pins finish and resets its FIFO halves. The channel then
       comes back without re-initializing the SDRAM. Refresh keeps running
       and the SDRAM keeps its contents. The usb domain is not reset either.
       Its halves of the bridge FIFOs are held by the FIFO reset handshake
       and their words are discarded, while words still in the bridge wait
       there. The link layer keeps its register stream and steps its
       core-reset count in the first cycle of the reset.
   * - Bridge pins
     - The strobes are high and the data and byte enables released from the
       second ``usb_clk`` edge after the synchronized core reset falls,
       until it ends.
   * - SDRAM pins
     - A line already on the pins goes on to its end. When a write burst
       loses its data to the reset, every word from then on is masked by
       DQM (channel document, Resets). No ACTIVE follows until the core is
       out of reset, and the SDRAM is not re-initialized.
   * - LEDs
     - LED 2 goes out, and LEDs 4 and 5 while the channels' core sides are
       down.
   * - First access after
     - The link sends a STATUS frame with flag bit 3 and the new count.
       Frames that waited in the bridge are then read, and those with the
       old count are dropped, REG frames excepted. A word offered to the
       link in the first cycle after the reset is taken in that cycle
       (``tb_link`` first_cycle_after_reset), and at the pins the first
       bridge transfer follows within 0.3 us of LED 2 lighting. The cache
       holds new lookups in their lanes during its 512-cycle invalidation
       walk (``cache_tb`` "core reset in mid-traffic"). A channel takes a
       request held at its port in the first cycle of ``ready`` (channel
       unit testbench, core reset phase). READS frames are refused until
       you load the index again.

PLL lock loss
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Behaviour
   * - Length
     - The sequencer sees the loss through the synchronizer of
       ``pll_locked`` and raises ``core_notice`` three to four ``clk_osc``
       cycles after the lock drops. Four cycles later it asserts the core
       and both mem resets and raises ``pll_reset``. It
       holds that high for 25 ``clk_osc`` cycles (1 us), which returns the
       PLL's outputs to their static phases. The minimum pulse of the ECP5
       and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide was not
       available, so 1 us is assumed. The lock is counted only after the
       pulse, and once the PLL has been locked for 64 ``clk_osc`` cycles
       (2.56 us) the mem resets end, and the core reset 16 cycles later.
       The channels are ready only after the SDRAM power-up wait of 200 us
       and the initialization that follows it.
   * - Other domains
     - As for a core reset, and both mem domains are reset as well. The
       usb domain and the clock monitor run on, because ``clk_usb`` and
       ``clk_osc`` do not come from the PLL.
   * - Bridge pins
     - As for a core reset.
   * - SDRAM pins
     - CKE low, COMMAND INHIBIT, DQM high and every DQ released from the
       second ``clk_mem`` edge of the reset. Until then the controller runs
       on through the notice, so commands can reach the SDRAM up to 0.34 us
       (eight ``clk_osc`` cycles and two ``clk_mem`` edges) after the lock
       drops. Refresh stops, so the SDRAM contents can no longer be relied
       on. After the reset the full power-up wait and initialization run.
   * - LEDs
     - LEDs 1, 2, 4 and 5 go out.
   * - First access after
     - As for a core reset. INDEX frames are also refused until both
       channels have finished their power-up and initialization.

Channel re-initialization
~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to a bit of ``CHANNEL_CONTROL`` re-initializes that channel. No
domain reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Behaviour
   * - Length
     - From the write until the channel's FIFO halves are released after
       PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE REGISTER. There is
       no power-up wait.
   * - Other domains
     - The channel's request and write ports close in the cycle of the
       command, and its ``ready`` falls in the next cycle. The cache sends
       the misses that were out on it to the other channel, and a load that
       is running fails. The other channel, the usb domain and the sequencer
       see nothing.
   * - Bridge pins
     - Unchanged.
   * - SDRAM pins
     - The line on the pins goes on to its end. PRECHARGE ALL, eight AUTO
       REFRESH and LOAD MODE REGISTER then follow, with NOP between them,
       and CKE stays high. The SDRAM keeps its contents.
   * - LEDs
     - LED 4 or 5 goes out until the channel is ready again.
   * - First access after
     - A request held at the channel's port is taken in the first cycle of
       ``ready``, which ``reset_ports`` checks at the port (Ports in reset,
       below). Its ACTIVE came 38 ``clk_mem`` cycles after the LOAD MODE
       REGISTER on the working tree of 20 December 2026 (Top-Level
       Testbench, Reset checks), and ``reset_domains`` fails it beyond 48.
       The channel unit testbench checks that this first access returns
       correct data (channel re-initialization phase).

Usb reset on a cable pull
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Behaviour
   * - Length
     - The clock monitor reports the loss 64 ``clk_osc`` cycles (2.56 us)
       after the last change of bit 4 of the usb counter. The sequencer
       announces the usb reset in the next cycle and asserts it two cycles
       later, and releases both after 32 regular changes once the clock is
       back (about 5.1 us). The reset synchronizer releases the domain two
       ``usb_clk`` edges later.
   * - Other domains
     - The link layer sees the announcement through a two-flop
       synchronizer, and the core side of both bridge FIFOs closes before
       the usb reset is asserted. The link layer drops a partly received
       downstream frame and removes its words from the read queue, stops its
       transmitter and later restarts it at a frame boundary. It keeps its
       sequence state, replay window and kept register response, and a REG frame that is executing finishes. The
       core halves of the bridge FIFOs are held by the FIFO reset
       handshake. The core runs on, and records gather in the replay window
       until it is full, after which packing and then the engines wait.
       Trace words that cannot leave are counted in gap markers. The clock
       monitor counts the loss in ``CLOCK_LOSSES``. The mem domains see
       nothing.
   * - Bridge pins
     - Between the stop of ``usb_clk`` and the usb reset no edge arrives,
       so every pin register keeps its value. From the moment the reset is
       asserted the strobes are high and the data and byte enables
       released, without a clock edge. ``usb_reset_n`` does not change.
   * - SDRAM pins
     - Unchanged.
   * - LEDs
     - LED 3 goes out and LED 7 lights.
   * - First access after
     - The strobes stay high for at least one ``usb_clk`` edge after the
       reset ends, and the first bridge transfer follows within 0.3 us of
       LED 3 lighting. The transmitter starts with a new frame (``tb_link``
       cable_pull_upstream). You send RESUME and resend your
       unacknowledged frames.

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
       asserted and a loss is counted. Only a clock that had qualified is
       counted as lost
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

Both pointers are therefore zero together before either side moves, and the
FIFO asserts no reset asynchronously into a running domain. A side whose clock
has stopped holds its own logic still. The other side learns of the reset
from the raw reset input, which its synchronizer samples, and waits until
the stopped clock returns. Words accepted by one side during the two or
three cycles in which the other side's reset crosses are discarded with the
rest of the FIFO's contents. Where such a port faces another unit, it is
closed earlier from outside the FIFO, as the next section shows.

Ports in reset
--------------

No port may accept a transfer while the logic behind it is in reset. A reset
that starts in the core domain, or that the core receives through
``smem_reset_sync``, can close a port in the very cycle in which it is
asserted. A far side that learns of a reset only through a two-flop
synchronizer cannot, so the sequencer announces every reset that it starts
before it asserts it, and each far side closes its ports on the
announcement:

- The usb reset is announced to the core two ``clk_osc`` cycles (80 ns)
  ahead. The announcement reaches ``clk_core`` within three edges (60 ns),
  and ``smem_chip`` closes the core side of both bridge FIFOs on it.
- A core reset, from a soft reset or a PLL lock loss, is announced by
  ``core_notice`` four ``clk_osc`` cycles (160 ns) ahead, to the mem side of
  both channels (``reset_notice``) and to the usb side of the bridge PHY.
  The notice stays raised until the core reset is released and falls at the
  same edge.
- A channel re-initialization starts in ``clk_core``. The core side asks the
  mem side to close its FIFO ports and resets its own FIFO halves only after
  the mem side has done so.

On a PLL lock loss the sequencer raises ``core_notice`` as soon as it sees
the loss, and asserts the core reset, the mem resets and ``pll_reset`` four
cycles later. The core and mem state that a core reset clears gains nothing
from an earlier reset, and the state that survives a core reset is exposed
to the unlocked clocks either way, so the delay costs nothing. The mem
resets need no notice of their own, because the sequencer asserts them only
together with the core reset or while it is asserted. The osc reset of
power-on and the button resets every domain at once, the bridge PHY
included, so it needs no notice either. Each far side therefore also closes
its ports on its own reset without a clock edge. The channel controller,
which registers its mem reset once more, closes its FIFO ports on the mem
reset itself.

The lead of ``core_notice`` must cover the routed delay of the crossing, a
two-flop synchronizer with one extra edge for a metastable first stage, and
the logic that closes the port. The routed delay is the bound that the
crossing check applies (Clock crossings, below).

.. list-table:: Time from ``core_notice`` to the closed port
   :header-rows: 1

   * - Far side
     - Routed delay
     - Synchronizer
     - Closing
     - Total
   * - bridge PHY, read strobe at the pins
     - 10 ns
     - 30 ns
     - 20 ns (plan flop and pin register)
     - 60 ns
   * - channel mem side, request FIFO read and response FIFO write
     - 8 ns
     - 24 ns
     - 8 ns (response write register)
     - 40 ns

Both fit in the 160 ns lead, the bridge with 100 ns to spare. The notice and
the core reset leave flops on ``clk_osc``, so the lead is exactly four
periods at their outputs. In the PHY the bridge can hand over a word at most at the
fifth ``usb_clk`` edge after the notice, and the downstream FIFO takes words
only until the third, because the PHY also drops the FIFO write on the
synchronized notice. The words read in that time are discarded by the core
reset together with the rest of the FIFO's contents.

The table lists every port between domains and between a unit and the
logic that a reset stops. A port is closed when its ready is low, or its
valid where the sender is the side that goes into reset.

.. list-table::
   :header-rows: 1
   :widths: 22 18 25 35

   * - Port
     - Between
     - Resets behind it
     - When it closes
   * - channel requests and write beats (``req_ready``, ``write_ready``)
     - cache or loader and channel, ``clk_core``
     - channel re-initialization, core reset, mem reset
     - in the cycle of the ``reinit`` pulse, and from the moment the core
       reset is asserted, without a ``clk_core`` edge. A mem reset comes
       with the core reset
   * - channel line returns (``rsp_valid``)
     - channel and cache, ``clk_core``
     - core reset, channel re-initialization
     - as the request port. ``rsp_valid`` is gated like ``req_ready``
   * - channel request FIFO, core side
     - skid buffer and core half, ``clk_core``
     - core reset, channel re-initialization
     - as the request port, because the push is gated like ``req_ready``
   * - channel request FIFO, mem side
     - core half and controller, ``clk_mem``
     - core reset, channel re-initialization, mem reset
     - on ``reset_notice``, before a core reset is asserted. For a
       re-initialization, on the request from the core side, before the
       core half is reset. At once for a mem reset
   * - channel response FIFO, mem side
     - controller and core half, ``clk_mem``
     - core reset, channel re-initialization, mem reset
     - as the request FIFO, mem side
   * - bridge FIFOs, core side (``rx_valid``, ``rx_ready``, ``tx_valid``,
       ``tx_ready``)
     - link layer and PHY, ``clk_core``
     - core reset, usb reset
     - from the moment the core reset is asserted (the FIFO halves and
       ``rx_ready`` of the link layer take it without a flop), and at least
       one ``clk_core`` cycle before the usb reset is asserted, because
       ``smem_chip`` closes all four signals on the announcement
   * - downstream bridge FIFO, usb side
     - PHY read path, ``clk_usb``
     - usb reset, core reset
     - at once for the usb reset. For a core reset, on ``core_notice``, at
       least 100 ns before the reset
   * - upstream bridge FIFO, usb side
     - FIFO and PHY write path, ``clk_usb``
     - usb reset, core reset
     - at once for the usb reset. For a core reset, on ``core_notice``, and
       the words already in the PHY's write ring go out to the bridge before
       the reset
   * - trace words
     - trace unit and link layer, ``clk_core``
     - core reset
     - from the moment the core reset is asserted, through ``trace_ready``
       of the link layer
   * - register accesses to the divided clock (``access_toggle``,
       ``done_toggle``)
     - register port and register block, ``clk_core`` and its divided
       clock
     - core reset
     - the register block is reset asynchronously, and the register port
       takes no access at an edge at which the reset is asserted
   * - register frames (``reg_valid``, ``reg_done``)
     - link layer and register port, ``clk_core``
     - core reset
     - as above, the port takes no access in reset
   * - soft reset request
     - register block and sequencer, ``clk_core`` to ``clk_osc``
     - osc reset
     - a level without a handshake. The osc reset also resets the core,
       which clears the request

Port checks
~~~~~~~~~~~

``smem_channel`` checks its core-side port in simulation. A transfer on the
request, write or response port at a ``clk_core`` edge at which the core
reset, the mem reset or ``reinit`` is asserted is an error, and so is a mem
reset without the core reset. It also checks both of its FIFOs. A word that
the mem side reads from the request FIFO or writes into the response FIFO
once the core reset is asserted or the core side has gone down, or that the
core side writes or reads while its reset or a ``reinit`` pulse is asserted
or ``ready`` is low, belongs to a cancelled request and is an error.

``smem_chip`` reports each channel port to the top-level testbench through
DPI in Verilator. It reports a request that waits at the port while a reset
is asserted, once for each cause, and the first request taken after each
rise of ``ready`` with the cycles since the rise. A request that waits in the
first cycle of ``ready`` and is not taken is an error. Each channel reports
every FIFO word of a cancelled request in the same way.

The top-level case ``reset_ports`` drives these situations on
``smem_chip`` with the cache disabled, so that every step requests lines.
Read requests settle into a fixed phase to ``clk_osc``, at whose edges the
sequencer asserts the core and mem resets, so in plain traffic a reset may
never find a request waiting at one of the channels. The case therefore
works from re-initializations, whose register writes arrive at the pace of
the bridge clock:

1. It re-initializes each channel in mid-traffic until a request waited at
   the port in the cycle of the ``reinit`` pulse and a request was taken in
   the first cycle of ``ready``.
2. It writes ``CHANNEL_CONTROL`` and ``SOFT_RESET`` in one register frame,
   so that the core reset comes while the channel is being re-initialized,
   until the core reset found a request waiting at each channel.
3. It re-initializes a channel and drops the PLL lock as soon as a request
   waits through the re-initialization, on each channel.

Behind the register frame of step 2, and before the lock is dropped in step
3, the host sends 24 register frames whose sequence number the link drops,
so that the bridge PHY is reading when the core reset begins. For each core
reset the case counts the words that the bridge hands over at the pins from
the ``clk_osc`` edge at which LED 2 goes out until it lights again, and
those in the 0.5 us before. It fails when:

- a word is handed over after a soft reset or a lock loss has begun,
- no soft reset, or no lock loss, found the PHY reading,
- a channel reports a FIFO word of a cancelled request.

Each step gives up after 200 attempts and fails. A batch of reads is queued
again whenever one ends before both channels have read 100 lines, because
the last reads of a batch can leave one channel idle. After a core reset or
a lock loss no request can wait for ``ready``, because the cache and the
loader are reset too and the index is loaded again, so the case prints the
cycles from ``ready`` to the first request (the loader's first line write).
The case is in the CI set.

The table gives the attempts that each step needed, for channels A and B,
and what the checks report on copies of the design with a fault.

.. list-table:: Runs with the core notice
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``reset_ports``, seed 1
     - pass. Re-initialization 7 and 13 attempts, soft reset 2 and 1, lock
       loss 2 and 15. A waiting request was taken in cycle 0 of ``ready``.
       The first request came about 2,670 cycles after ``ready`` after a
       soft reset and about 800 after a lock loss. Every soft reset and
       lock loss found the PHY reading, and its last word was handed over
       120 to 130 ns before the reset. No word was handed over after a
       reset began, and no channel took a FIFO word of a cancelled request
   * - ``reset_ports``, seed 2
     - pass. Re-initialization 6 and 2, soft reset 1 and 1, lock loss 18
       and 23. The same bridge and channel counts
   * - ``reset_ports``, seed 3
     - pass. Re-initialization 9 and 10, soft reset 5 and 1, lock loss 19
       and 16. The same bridge and channel counts
   * - ``reset_ports``, seed 1, with a lock loss asserting the core and mem
       resets at the edge of its notice
     - fail. ``4 words taken at the bridge pins after a lock loss began``,
       2 after each of the 2 lock losses, whose last words before the reset
       came 2 and 6 ns before it
   * - ``reset_ports``, seed 1, with the PHY ignoring ``core_notice`` (its
       synchronized notice tied low), on the tree of commit 28e46a1
     - fail. ``16 words taken at the bridge pins after a soft reset began``,
       2 after each of the 8 soft resets, and ``4 words taken at the bridge
       pins after a lock loss began``, 2 after each of the 2 lock losses
   * - ``reset_ports``, seed 1, with both channels ignoring
       ``reset_notice`` (the controller's notice input tied low), on the
       tree of commit 28e46a1
     - fail. Channel A took 9 FIFO words of cancelled requests (a request
       FIFO read and 8 response FIFO writes) and channel B 8 (a request
       FIFO read and 7 response FIFO writes) in the soft resets and lock
       losses, and the channels' own checks failed at the same edges
   * - PHY unit testbench (``core_reset_announced``)
     - pass. The last word was handed over at the fourth ``usb_clk`` edge
       after the notice and written into the FIFO at the second
   * - PHY unit testbench with the PHY ignoring ``core_notice``
     - fail. Words handed over from the sixth edge after the notice and
       written into the FIFO from the fourth
   * - PHY unit testbench with the FIFO write not dropped on the notice
     - fail. Words written into the FIFO at the fourth and fifth edges
   * - sequencer unit testbench with the soft reset not delayed
     - fail. The core reset came together with its notice
   * - sequencer unit testbench with the notice released when the request
       clears
     - fail. The notice fell while the core reset was held
   * - sequencer unit testbench with a PLL reset pulse of 24 cycles
     - fail. The pulse was 960 ns
   * - sequencer unit testbench counting the lock during the PLL reset
     - fail. The mem reset was released 50 cycles after the pulse at
       power-on and 38 cycles after it on a lock loss
   * - sequencer unit testbench with a lock loss asserting its resets at
       the edge of its notice, and no ``pll_reset`` for the osc reset
     - fail in 9 checks. The core reset came 0 ns after its notice on a
       lock loss, and ``pll_reset`` stayed low through the osc reset at
       power-on and for the button
   * - sequencer unit testbench with the mem reset asserted without the
       notice
     - fail. On a lock loss the mem reset fell with the notice, four cycles
       before the core reset
   * - sequencer unit testbench with the lock history kept while the PLL
       is in reset
     - fail. A lock that returned during the notice and was dropped by the
       PLL reset counted as a second loss, and the pulse lasted 1,160 ns
   * - sequencer unit testbench with ``pll_reset`` held 26 cycles after the
       osc reset
     - fail. It was released 1,040 ns after the osc reset

.. list-table:: Runs on the working tree of 2026-12-21
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``reset_ports`` with the ports not gated (``port_live`` tied to 1)
     - fail. ``transfer at the port while the channel is in reset`` in the
       cycle of a ``reinit`` pulse, first at 366.7 us
   * - ``reset_ports`` with ``req_ready`` held low in the first cycle of
       ``ready``
     - fail. ``request waiting in the first cycle of ready was not taken``
       at 925.3 us
   * - channel unit testbench with the channel as it was before the gate
     - fail in the three reset phases. The port was open in the cycle of
       the reset, and the first request taken after it was not the one that
       had waited
   * - channel unit testbench with a mem reset alone
     - fail. ``mem reset asserted without the core reset``
   * - sequencer unit testbench with the usb reset not delayed
     - fail. The usb reset came 0 ns after its announcement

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
     - domain resets, power-on reset of the link layer, core reset for the
       strobes
     - ``smem_reset_sync``
     - the destination period
   * - osc to core
     - usb reset announcement (link down), clock-loss toggle for
       ``CLOCK_LOSSES``
     - ``smem_sync_bit``
     - 20 ns
   * - usb to osc
     - counter bit 4
     - ``smem_sync_bit``
     - 10 ns
   * - core to osc
     - soft reset request, channel ready
     - ``smem_sync_bit``
     - 20 ns
   * - core to mem A and B, and back
     - ``READ_DELAY`` and the request for COMMAND INHIBIT around a phase
       step, with their acknowledgements
     - four-phase handshake, ``smem_sync_bit`` on request and
       acknowledgement
     - 8 ns to mem, 20 ns back to core
   * - osc to mem A and B
     - announcement of a core reset (``reset_notice``)
     - ``smem_sync_bit``
     - 8 ns
   * - osc to usb
     - announcement of a core reset, which stops the read strobe
     - ``smem_sync_bit``
     - 10 ns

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
commit 125e5d3 every clock pair was within its bound on all four seeds, and
the largest path on seed 1 was 5.00 ns from clk_core to usb_clk_in against
its bound of 10 ns (the fourth place and route run record).

Four-state run
--------------

``make fourstate`` runs ``smem_chip`` from power-on in Icarus Verilog 13,
where every flop starts unknown. The testbench holds the button reset for
200 ns and raises ``pll_locked`` at 1 us, and the bridge reports nothing to
send and room to receive. Once every domain reset has been released, the
testbench samples each checked signal every nanosecond for ``WINDOW_US``
microseconds (20 by default) and counts a signal as failed if it is ever X
or Z. It checks the 33 chip outputs, each data bus bit only while its output
enable drives it, and 36 valid, ready and done handshakes between the units
inside ``smem_chip`` and ``smem_core``. The run ends with a line of the form
``N passed, N failed``.

.. list-table:: Runs of the four-state check
   :header-rows: 1

   * - Run
     - Result
   * - ``make fourstate`` in the release 1.2 run (commit 05dc66e), 33 chip
       outputs
     - 69 passed, 0 failed. Every domain was out of reset at 5,475 ns
   * - the rows below ran on a working tree before the chip had its phase
       port, with 29 chip outputs
     -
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
