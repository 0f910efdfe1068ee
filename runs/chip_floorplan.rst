Chip floorplan
==============

The chip is a square core inside a ring of 64 pads. The core holds five
blocks in two rows facing a horizontal channel, the eight banks in facing
pairs in the south-east, the keep-out corner in the north-east, and the
shared logic in the space left, most of it under B0, where the bottom row
has no block, and between the banks and the keep-out corner. You rebuild
it with ``make place-chip``. The scripts read the number of ``udb_block``
instances and the macros' outlines from the database, so they follow
``NUM_BLOCKS`` and a new block outline without edits. The core side is the
one setting that you change by hand (``CHIP_CORE_SIDE`` in
``flow/chip/config.mk``), as derived below.

Core size
---------

The core side follows from 48% utilization, counting the standard cells of
both levels after scan, clock tree and repair, and the banks:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - chip standard cells
     - 579,457
     - 435,073 from synthesis, 68,803 for 4,745 scan flops (14.5 um2
       each), then 15% for tree and repair
   * - block cells, five copies
     - 717,830
     - 143,566 each, the block's routed cell area
   * - banks
     - 395,904
     - 8 x 49,488
   * - total
     - 1,693,191
     -

At 48% this needs a core of 3.527 mm2, a side of 1,878.2 um, which rounds
up to 1,878.24 um (a whole number of sites).

The outlines give a second bound, which must not exceed the first. A row
of three 336 um blocks is 3 x 336 + 2 x 20 = 1,048 um wide. The bank pairs
stand east of the bottom row: each pair is 2 x 118.78 + 50 = 287.6 um wide,
two pairs with 40 um between them take 615 um, and 40 um of room is kept
at the west and east core edges and between the rows and the banks. That
gives 40 + 1,048 + 40 + 615 + 40 = 1,783 um, so utilization decides.
Upright, the rows take 40 + 706.86 + 200 + 706.86 = 1,654 um, which leaves
about 220 um under the bottom row.

Die size
--------

Between the die edge and the core lie 70 um for the seal ring, 70 um of
bond pads, the 180 um pad cells, and 50 um for the core ring and the wires
to the pad pins, 370.08 um in all. The die is 1,878.24 + 2 x 370.08 =
2,618.40 um square.

Pads
----

Each side holds 16 pads, evenly spaced, with I/O fillers between them and
``sg13g2_Corner`` cells at the corners. The pads beside the keep-out
corner, at the east end of the north side and the north end of the east
side, are supplies.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order (west to east, south to north)
   * - west
     - ``gpio[2:0]``, VDD, ``gpio[5:3]``, VSS, ``gpio[8:6]``, IOVDD,
       ``gpio[11:9]``, IOVSS
   * - east
     - ``gpio[23:12]``, VDD, VSS, IOVDD, IOVSS
   * - north
     - ``gpio[31:24]``, ``test_mode``, ``scan_en``, VDD, VSS, IOVDD, IOVSS,
       VDD, VSS
   * - south
     - VDD, VSS, ``spi_cs_n``, ``spi_mosi``, ``spi_sck``, ``spi_miso``,
       ``jtag_trst_n``, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``,
       ``jtag_tdo``, ``irq``, ``rst_n``, ``clk``, VDD, VSS

Macros
------

Coordinates are the lower left corners of the placed outlines, in um, with
the die's lower left corner at the origin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x
     - y
   * - B0, B1, B2
     - R0
     - 409.92, 765.60, 1,121.76
     - 1,496.88
   * - B3, B4
     - R180
     - 1,121.76, 765.60
     - 589.68
   * - banks 0, 2 (pair 0, west side)
     - R90
     - 1,593.12
     - 408.24, 865.62
   * - banks 1, 3 (pair 0, east side)
     - R270
     - 1,761.60
     - 408.24, 865.62
   * - banks 4, 6 (pair 1, west side)
     - R90
     - 1,920.48
     - 408.24, 865.62
   * - banks 5, 7 (pair 1, east side)
     - R270
     - 2,089.44
     - 408.24, 865.62

Neighbors in a row stand 20 um apart, and B2 stands above B3 and B1 above
B4 across the 200 um channel. The two banks on each side of a pair stand
40 um apart, so that wires can cross between them; 10 um overflowed in
global routing (chip routing run record). The keep-out corner runs from
(1,590.72, 1,708.56) to the core's north-east corner (2,248.32, 2,245.32),
10.0% of the core. Its width is held to 35% of the core side so that the
pads beside it are supplies, and its edges are snapped to the rows. A placement blockage and a routing blockage on
every layer keep cells, signal wires and straps out of it. The engine is
left to the placer, which puts it between the banks, the channel's east end
and the keep-out.

Near the pads
-------------

Each GPIO's first synchronizer stage and its output and enable registers
are placed in a 100 x 60 um region in front of its pad, and so are the
MISO shift register and the TDO registers (``flow/chip/placement.tcl``). A
region that would fall into the keep-out corner moves along the core edge
until it clears it.

Power grid
----------

The core ring (TopMetal1 and TopMetal2, 10 um wide, 5 um apart) takes the
six VDD and six VSS pads. TopMetal1 straps run north to south (6 um every
60 um) and TopMetal2 straps east to west (10 um every 80 um, 30 um between
VDD and VSS), so no two wide TopMetal2 lines run closer than 5 um. The
blocks' TopMetal1 supply pins are joined from the TopMetal2 straps by a
macro grid with connections only. At R90 and R270 the banks' Metal4 supply
pins run east to west, parallel to Metal5, so they are taken up to the
TopMetal1 straps through Metal5 vias rather than by Metal5 straps of their
own. The grid is not yet checked for IR drop.
