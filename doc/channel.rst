SDRAM Channel
=============

Each of the two memory channels is one ``smem_channel``. It contains the
speed bridge between the 50 MHz core clock and the 125 MHz memory clock, and
a controller for one 32-bit SDR SDRAM of 4 banks, 8192 rows and 512 columns
(64 MB). The cache sends it line reads and, during an index load, line
writes. The channel returns each read line as eight 64-bit beats tagged with
the request's id, in the order that suits the SDRAM rather than the order of
the requests.

The speed bridge is two ``smem_fifo_async`` instances. The request FIFO
(32 entries of 64 bits, in LUT RAM) carries requests and write data from
clk_core to clk_mem. The response FIFO (512 entries of 72 bits, two EBRs)
carries read data and ids back, and the core side reads one beat per core
cycle. Every other signal that crosses between the two clocks is a level
through ``smem_sync_bit`` or a three-bit Gray count of finished writes.

The controller keeps the reads it has taken in four bank queues and starts
the next line in a bank that is free while the current line's data is still
on the bus. A line is opened and closed in one go with two bursts, the second
with auto precharge. Refresh is issued on a fixed period whatever the
traffic, and a read is started only when the response FIFO has room for its
whole line.

Clocks, resets and parameters
-----------------------------

The core-side and SDRAM-side ports are listed in the unit interfaces
document (Unit Interfaces, Channel). The ports below complete them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_core``
     - in
     - 50 MHz core clock, for every core-side port
   * - ``core_reset_n``
     - in
     - core reset, released synchronously to clk_core
   * - ``clk_mem``
     - in
     - 125 MHz memory clock, for every SDRAM output register
   * - ``clk_mem_capture``
     - in
     - clk_mem delayed by the capture phase. It clocks the read data input
       register, and the FPGA top forwards it as the SDRAM clock
   * - ``mem_reset_n``
     - in
     - hard reset of the mem domain (power-on, PLL lock loss), released
       synchronously to clk_mem

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``POWERUP_CYCLES``
     - 25,000
     - clk_mem cycles of power-up wait after ``mem_reset_n`` (200 us). Only
       the unit testbench sets it lower, to 400 cycles
   * - ``REFRESH_CYCLES``
     - 937
     - refresh period in clk_mem cycles (7.496 us)
   * - ``READ_LATENCY``
     - 5
     - clk_mem edges from the edge that puts a READ on the pins to the edge
       that loads its first word into the clk_mem data register (see Read
       capture)

Using the channel
-----------------

You send a request when ``ready`` is high. A read is taken in the cycle in
which ``req_valid`` and ``req_ready`` are both high. A write request is
followed by exactly eight beats on ``write_valid``/``write_data``, word 0
first, and ``req_ready`` stays low until the last of them has been taken. The
id of a write is ignored. Ids of reads that are outstanding together must
differ.

Each read line comes back as eight consecutive beats with the same
``rsp_id``, word 0 first, and ``rsp_last`` on the eighth. Lines of different
reads can come back in any order. The channel keeps this order between
requests that meet on one line:

.. list-table::
   :header-rows: 1

   * - Requests, in the order taken
     - Outcome
   * - write, then read of the same line
     - the read returns the written data
   * - read, then write of the same line
     - the read returns the data from before the write
   * - write, then write of the same line
     - the second write is the one that stays
   * - read, then read
     - both return the same data, in either order

A write is carried out only after every request taken before it has been
started, and no request taken after it starts before it. Writes therefore
cost bank interleaving, which matters only during an index load.

``idle`` is high when every request taken has finished. A read finishes when
its last beat is taken, and a write when its last word has been driven to
the SDRAM. ``queue_level`` is the number of unfinished requests, held at 31
above that. ``line_event`` pulses once for each finished read or write, and
``busy_event`` is high in every core cycle in which ``idle`` is low.

When ``ready`` falls, every request taken before is lost. No beat of a lost
read is delivered, ``rsp_valid`` is low from the cycle in which ``ready`` is
low, even in the middle of a line, and you drop the beats of a partly
received line. A write whose beats had not all been taken is abandoned, and
you stop driving its beats. A line whose write had not finished when
``ready`` fell holds undefined data. You may hold ``req_valid`` across the reset.
The request is then taken in the first cycle of ``ready``.

Line schedule
-------------

Line ``x`` is placed at bank ``x[1:0]``, row ``x[19:7]`` and columns
``{x[6:2], 4'b0000}`` to ``{x[6:2], 4'b1111}``, as the specification
requires (Seeding Subsystem Specification, Line placement in SDRAM). The
mode register holds 0x033 (bursts of eight, sequential, CAS latency 3). Every
line uses the same command pattern, counted in clk_mem cycles from its
ACTIVE command at the SDRAM.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read line
     - Write line
   * - 0
     - ACTIVE, bank and row
     - ACTIVE, bank and row
   * - 3
     - READ, column ``{x[6:2], 4'b0000}``
     - WRITE, words 0 to 7 in cycles 3 to 10
   * - 11
     - READ with auto precharge, column ``{x[6:2], 4'b1000}``
     - WRITE with auto precharge, words 8 to 15 in cycles 11 to 18
   * - 6 to 21
     - words 0 to 15 on the bus
     -
   * - 19, 20
     - internal precharge starts at 19 (11 + 8)
     - internal precharge starts at 20 (18 + tWR)
   * - 22, 23
     - bank may be activated again at 22 (19 + tRP)
     - bank may be activated again at 23 (20 + tRP)

Auto precharge was chosen over explicit PRECHARGE commands. Random lines
almost never hit an open row (one chance in 8192), so a closed-page policy
loses nothing, and auto precharge frees the command bus. With a fixed
pattern, the ACTIVE of the next line always comes after the last column
command of the current one, so no two commands ever compete for a cycle. The
bank timing rules are met by construction: ACTIVE to precharge is 19 or 20
cycles (tRAS 6), ACTIVE to ACTIVE in one bank at least 22 (tRC 8), and
ACTIVE to ACTIVE in different banks at least 16 (tRRD 2).

The next ACTIVE waits for the longest of these distances from the last one.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - ACTIVE to ACTIVE
     - Reason
   * - read line
     - read line, other bank
     - 16
     - gapless bursts
   * - read line
     - write line
     - 20
     - the last read word is on the bus in cycle 21, so the first write word
       (cycle 23) leaves one idle cycle
   * - write line
     - any line
     - 19
     - the last write word is driven in cycle 18
   * - any line
     - line in the same bank
     - 22 after a read, 23 after a write
     - auto precharge and tRP

Scheduling
----------

Reads taken from the request FIFO go into four bank queues of four entries
each, which share one 16-entry LUT RAM. A round-robin choice picks the next
bank among those whose queue holds a read and whose bank timer is within five
cycles of expiry. The bank of the line on the bus is therefore skipped
whenever another bank has work. The oldest read of the chosen bank is loaded
into the next-line register, and a launch decision made one cycle ahead
starts the line as soon as the spacing, the bank timer and the response room
allow. Reads of one bank keep their order, and reads of different banks are
interleaved. No bank can starve, because the choice rotates.

A write stops the intake at the request FIFO. It is started once the bank
queues are empty and eight beats wait in the FIFO, and its words are driven
straight from the FIFO head. Intake resumes after its last beat.

Refresh
-------

A free-running counter raises a refresh request every 937 cycles. From then
on no line is started, and AUTO REFRESH is issued as soon as every bank timer
has expired. At best a refresh goes out one cycle after its request. At worst
a write line starts in the cycle in which the request is raised, and its
bank is free 23 cycles later. Two refreshes are therefore at most
937 + 23 − 1 = 959 cycles (7.67 us) apart, inside the 7.8125 us (976 cycles)
that 8192 refreshes in 64 ms allow. A refresh is never postponed for
traffic, and it keeps running during a core reset and a channel flush. The
longest gap measured in the testbench is 958 cycles.

Response room
-------------

The controller reserves eight response entries for every read it starts and
releases one for every entry it writes. A read is started only when the
FIFO's write-side level plus the reserved entries leaves room for eight
more. The level lags the core's reads, which only makes the check
conservative. The core drains at most one entry per core cycle (400 MB/s),
while the SDRAM can deliver 500 MB/s, so under full load it is this check
that sets the pace of the SDRAM.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Effect
   * - ``reinit`` pulse
     - channel re-initialization register
     - ``ready`` falls in the next cycle, and the core halves of both FIFOs
       are reset one cycle later. The mem side stops its intake, clears its
       queues, lets the line on the pins finish, resets its FIFO halves, and
       re-initializes the SDRAM (PRECHARGE ALL, eight AUTO REFRESH, LOAD MODE
       REGISTER) without the power-up wait. SDRAM contents are kept
   * - ``core_reset_n``
     - core reset
     - as above, except that the SDRAM is not re-initialized. Refresh keeps
       running
   * - ``mem_reset_n``
     - power-on, PLL lock loss
     - the mem domain starts over with the full power-up wait, PRECHARGE
       ALL, eight AUTO REFRESH and LOAD MODE REGISTER. The core side drops
       ``ready`` as soon as it sees the mem side down

``ready`` is low while either side is in reset or the SDRAM is being
initialized, and no request is taken then. Both FIFOs have their two halves
reset at overlapping times. The core holds its halves in reset until it has
seen the mem side's halves in reset, and the mem side releases its own only
after the core has released. ``ready`` rises when the mem side reports its
halves released, any re-initialization is acknowledged, and the request FIFO
can take a request, so a request held across the reset is taken in the first
cycle of ``ready``. A write burst already on the pins during a core reset
goes on with its missing words masked by DQM.

Read capture
------------

Commands and write data leave on clk_mem registers. Read data is captured on
clk_mem_capture, which lags clk_mem by the capture phase φ, and is moved to
clk_mem through one register stage. Because clk_mem_capture is also the
SDRAM clock, φ sets the command timing at the SDRAM, the capture edge is
fixed by the round trip, and φ again limits the transfer into clk_mem. With
the forwarded clock and the commands leaving through similar output
registers, the rules are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Condition
   * - command setup at the SDRAM
     - φ ≥ tIS + t_skew
   * - command hold at the SDRAM
     - 8 ns − φ ≥ tIH + t_skew
   * - read capture, k extra cycles
     - 8k ≥ tAC − 8 ns + t_round + t_su and 8k ≤ tOH + t_round − t_h
   * - capture to clk_mem, setup
     - φ + t_transfer,max + t_skew ≤ 8 ns
   * - capture to clk_mem, hold
     - φ + t_transfer,min ≥ t_hold + t_skew

Here t_round is the delay from the capture clock leaving the FPGA to the data
reaching the input register (clock output, board both ways, input buffer),
t_transfer is clock-to-output, route and setup of the transfer path as
routed, and t_skew is the skew between the two clocks. ``READ_LATENCY`` is
CAS latency + 1 + k. The hold rule holds for any positive φ larger than the
skew, because the clk_mem edge that could see the new word comes φ before
the capture edge. With the assumed figures below, k = 1 (``READ_LATENCY`` 5)
suits a round trip between 5.5 ns + t_h and 10.6 ns − t_su, and k = 0 a
round trip below 2.6 ns − t_su. The clock plan sets φ to 4 ns (Clock and
Reset Plan, Clocks), which leaves 3.5 ns for the transfer with 0.5 ns of
skew. ``ooc.sh`` requires t_transfer ≤ 3.0 ns. The figure measured out of
context is 1.0 to 1.1 ns, but there the capture register sits in the
fabric, so the routed value of the FPGA top must be checked against these
rules. The unit testbench runs with φ = 4 ns.

Timing budget
-------------

All part figures are assumed for a 512 Mbit x32 SDR SDRAM at 125 MHz
(8 ns). Cycle figures are those the controller and the unit testbench's
SDRAM model use.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - CAS latency
     - 3 cycles
   * - tRCD, tRP
     - 3 cycles each
   * - tRAS, tRC
     - 6, 8 cycles
   * - tRRD, tWR, tMRD
     - 2 cycles each
   * - tRFC
     - 9 cycles
   * - refresh
     - 8192 in 64 ms (7.8125 us apart)
   * - power-up wait
     - 200 us, then PRECHARGE ALL, eight AUTO REFRESH, LOAD MODE REGISTER
   * - READ with auto precharge
     - precharge starts 8 cycles after the command
   * - WRITE with auto precharge
     - precharge starts tWR after the last word
   * - tAC, tOH (CAS latency 3)
     - 5.4 ns, 2.5 ns
   * - tIS, tIH
     - 1.5 ns, 0.8 ns

Bus efficiency
--------------

For random lines the schedule gives the following rates.

#. A line occupies the bus for 16 cycles. While a read for another bank is
   queued, lines start 16 cycles apart and the bus is never idle.
#. Each refresh idles the bus for 15 cycles (the last word of a line is in
   cycle 21, AUTO REFRESH in 22, the next ACTIVE in 31 and its first word in
   37 instead of 22). At one refresh every 937 cycles this costs 1.6%.
#. A line followed only by a line in its own bank costs 6 more cycles. With up
   to 16 queued reads this is rare at full load and is neglected.
#. The SDRAM side can therefore sustain 98.4% of 500 MB/s, or 492 MB/s.
#. The core reads one 64-bit beat per core cycle, 8 beats a line at 50 MHz,
   which is a line every 20 memory cycles or 400 MB/s.

The channel achieves the smaller figure, 400 MB/s, which is 80% bus
efficiency and a line every 20 memory cycles, against the target of 70%
(350 MB/s, a line every 22.9 cycles). The testbench measures it as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - 8000 random reads over 64 MB, response port always ready
     - 400.0 MB/s, bus busy 80.0%
   * - 4000 random reads with 24 in flight
     - 400.0 MB/s, mean latency 3.82 us
   * - single reads on an idle channel
     - 0.44 us from request taken to last beat

With 24 lines in flight the latency is set by the core's drain rate (24 lines
at 6.25 million lines a second is 3.84 us), not by the SDRAM.

Verification
------------

The unit testbench in ``tb/channel`` runs in Verilator. Its own behavioural
SDRAM (``sdram_model.sv``) holds data and checks every figure in the timing
budget, the bank state of each command, burst interruption, bus turnaround
(the FPGA must not drive within one cycle of a read word), the power-up wait,
the initialization sequence and mode register, and the gap between
refreshes. It models a 7 ns round trip. Each read word becomes valid tAC + 7 ns after
the edge before its CAS edge and turns to junk tOH + 7 ns after its CAS edge,
so a wrong capture edge corrupts the data. The top-level testbench has its own SDRAM model, written
separately from the specification.

.. code-block:: sh

   tb/channel/run.sh            # builds into build/channel, seed 1
   SEED=7 tb/channel/run.sh     # another seed
   BUILD=/tmp/channel tb/channel/run.sh

The script lints ``rtl/mem`` with ``-Wall``, builds, and runs in about 20
seconds. It prints each phase and ends with "N passed, N failed", and it
exits non-zero on any failure or error. Every phase also checks that no port
is active while ``ready`` is low, that ``queue_level`` is 0 exactly when
``idle`` is high, that no response entry is written into a full FIFO, and
that every beat carries the right data and an outstanding id.

.. list-table::
   :header-rows: 1

   * - Phase
     - What it checks
     - Result (seed 1)
   * - power-up
     - no request taken during the 400-cycle wait and initialization, a
       request held from the start is taken in the first cycle of ``ready``
     - pass, latency 0.44 us
   * - write and read back
     - 513 writes, then 1151 reads with data and ids checked, out-of-order
       returns, one ``line_event`` per line
     - pass, 738 out of order
   * - random traffic
     - 15% writes, half of them followed at once by a read of the same
       line, 30% response stalls, 20% request gaps
     - pass, 2348 out of order
   * - response back-pressure
     - response port held for 4000 cycles while reads keep coming
     - pass, 108 outstanding, ``queue_level`` 31
   * - channel re-initialization
     - ``reinit`` in mid-traffic, ``ready`` low in the next cycle, one SDRAM
       re-initialization, first-cycle access returns correct data
     - pass
   * - core reset
     - core reset in a write burst, masked words, no re-initialization,
       first-cycle access
     - pass, 6 words masked
   * - mem reset
     - ``mem_reset_n`` in mid-traffic, full power-up and initialization,
       first-cycle access
     - pass
   * - bandwidth
     - at least 350 MB/s on random lines, also with 24 in flight
     - pass, 400.0 MB/s
   * - refresh
     - over the whole run, every gap at most 976 cycles
     - pass, 543 refreshes, longest gap 958

Seeds 1 to 12 all gave 9 passed, 0 failed. Each of the faults below was
planted in a copy of the sources, and the testbench failed.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - tRCD of 2 cycles
     - model: tRCD, 8 phases fail
   * - ``REFRESH_CYCLES`` of 975
     - model: no refresh for 977 cycles
   * - ``READ_LATENCY`` of 4
     - data mismatch in every read phase
   * - reservation undercounted in the room check
     - response written into a full FIFO
   * - ``reinit`` not dropping ``ready``
     - ready still high after the reset
   * - write barrier removed
     - random traffic and later phases stall and fail

Synthesis and timing
--------------------

The channel is timed alone with ``tb/channel/ooc.sh``, which runs yosys
``synth_ecp5 -nowidelut`` and nextpnr-ecp5 for the LFE5U-85F-8 in CABGA554
out of context, with the static placer, clk_mem and clk_mem_capture
constrained at 167 MHz and clk_core at 67 MHz. The script fails when a clock
misses its target or is constrained below it, when the capture transfer
exceeds 3.0 ns, or when a core-to-mem crossing exceeds 8 ns.

.. code-block:: sh

   tb/channel/ooc.sh            # seed 1, into build/channel/ooc
   SEED=2 BUILD=build/channel/seed2 tb/channel/ooc.sh

A copy of the script with the clk_mem target raised to 260 MHz, and another
with clk_mem constrained at 100 MHz, both failed as they should.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_mem Fmax
     - clk_core Fmax
     - capture to clk_mem
     - worst core and mem crossing
   * - 1
     - 197.2 MHz
     - 193.7 MHz
     - 1.12 ns
     - 1.37 ns
   * - 2
     - 196.2 MHz
     - 197.1 MHz
     - 1.02 ns
     - 1.25 ns
   * - 3
     - 192.2 MHz
     - 196.0 MHz
     - 1.13 ns
     - 1.42 ns
   * - 4
     - 191.4 MHz
     - 186.6 MHz
     - 1.12 ns
     - 1.56 ns

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
   * - LUT4 sites (707 LUT4, 113 carry cells, LUT RAM)
     - 1297
   * - flip-flops
     - 873
   * - LUT RAM blocks (request FIFO 32, bank queues 7)
     - 39
   * - EBRs (response FIFO)
     - 2

The critical clk_mem path of seed 1 runs from the FIFO-live flag through the
intake enable into the request FIFO's read pointer, five logic levels. The
first placement reached only 140 MHz. The launch decision, the bank choice,
the room check and the write-word tracking were then each computed a cycle
ahead, which is safe because lines start at least 16 cycles apart.

Limitations
-----------

The unit testbench is two-state. The RTL compiles under Icarus, but no
four-state run of the channel alone has been made. Hold timing and the
placement of the capture and output registers in the I/O cells are not
checked out of context, and must be checked in the FPGA top. The read
capture rules use assumed part and board figures, and ``READ_LATENCY`` must
be set from the real round trip.
