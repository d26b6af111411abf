Floorplan
=========

The design is placed without region constraints. The pin plan fixes the I/O
side of each interface (SDRAM channel A on the left, channel B on the right,
the FIFO bridge on the top), every pin register sits in the I/O cell of its
pin, and nextpnr's static placer (``--placer static``) places the rest. Every
clock met its target with hold on all four seeds without a floorplan, so none
was added. The LPF holds no ``LOCATE`` or ``REGION`` constraint for a unit.

Placement
---------

The picture ``runs/release/placement.png`` shows the placement of the
committed seed, coloured by unit, with the die's top edge (the bridge pins)
at the top. ``make placement-picture SEED=n`` draws it from the routed
design of seed n (``tools/placement_png.py``), and the script also prints
where each unit lies. Each tile takes the colour of the unit with most cells
in it. The carry cells that nextpnr adds itself belong to no unit and show as
the few magenta tiles.

The table gives the tiles that hold the middle 80% of each unit's cells, in
columns from the left edge (0 to 126) and rows from the top edge (0 to 95),
for seed 1 of the release run of commit 9f63dce (the same placement as
seed 1 of commit 0842b59). Cells are nextpnr's
cells, so LUTs, flip-flops, carry cells and RAMs count separately.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Centre
   * - cache
     - 11,080
     - 52 to 91
     - 57 to 86
     - 72, 72
   * - engine 3
     - 8,886
     - 22 to 58
     - 23 to 61
     - 39, 43
   * - engine 2
     - 8,389
     - 32 to 65
     - 12 to 59
     - 47, 30
   * - engine 1
     - 7,633
     - 50 to 88
     - 6 to 52
     - 70, 26
   * - engine 0
     - 7,630
     - 4 to 25
     - 20 to 59
     - 14, 38
   * - host link
     - 7,173
     - 90 to 120
     - 6 to 35
     - 102, 20
   * - trace
     - 3,967
     - 79 to 99
     - 40 to 57
     - 88, 49
   * - registers and resets
     - 3,506
     - 59 to 113
     - 32 to 51
     - 93, 41
   * - reorder
     - 2,779
     - 33 to 62
     - 4 to 32
     - 47, 15
   * - channel A
     - 2,473
     - 15 to 66
     - 64 to 80
     - 33, 71
   * - channel B
     - 2,463
     - 72 to 117
     - 63 to 74
     - 101, 67
   * - bridge PHY
     - 1,226
     - 79 to 118
     - 2 to 9
     - 92, 5

The units fall into these regions:

- The four engines fill the upper left and the middle of the die, and the
  cache lies below them in the middle. Engine 0 is the farthest from it,
  with its centre 58 columns and 34 rows from the cache's.
- Each channel's controller lies across the lower half on its own side,
  between its bank and the cache, and its pin registers are in the I/O
  cells of its side.
- The bridge PHY sits in the top rows under the bridge pins, with the link
  layer, the read queue, the dispatch and the loader below it on the right.
- The reorder unit lies along the top edge left of the middle, and the trace
  unit and the register block lie between the link layer and the cache.

What limits each clock
----------------------

The release run record gives each clock's achieved frequency on every
seed, and the fourth place and route run record, whose results it repeats,
gives the limiting paths. On seeds 2 to 4 clk_core is limited by the
cache's selection stage, from a channel's ready flop to the cache's
candidate register, and on seed 1 by the read queue's RAM output, whose
path crosses the die from column 84 to column 37. Every seed leaves more
than 40% margin at 50 MHz, so no region was tried.

Changing the floorplan
----------------------

If a later change misses a clock because two communicating units are placed
far apart, constrain the units to regions rather than moving pins. nextpnr
takes regions from a Python script given with ``--pre-place``, which calls
``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion`` for the
cells of each unit. This project has not used such a script. Keep the
engines near the cache, each channel's controller near its bank and the PHY
under the bridge pins, and run ``make pnr-seeds`` afterwards, because a
region changes the placement of every seed.
