Chip floorplan
==============

The chip is a square core inside a ring of 64 pads. The core holds six
blocks in two rows facing a horizontal channel, the eight banks in facing
pairs in the south-east, the keep-out corner in the north-east, and the
shared logic in the space left. You rebuild it with ``make place-chip``. The
scripts read the number of ``udb_block`` instances and the macros' outlines
from the database, so they follow ``NUM_BLOCKS`` and a new block outline
without edits. The core side is the one setting that you change by hand,
as derived below.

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
     - 747,200
     - 560,920 from synthesis, 88,800 for 6,117 scan flops (14.5 um2
       each), then 15% for tree and repair
   * - block cells, six copies
     - 842,700
     - 140,456 each, the block's routed cell area
   * - banks
     - 395,900
     - 8 x 49,488
   * - total
     - 1,985,800
     -

At 48% this needs a core of 4.137 mm2, a side of 2,034 um, which rounds up
to 2,034.24 um (a whole number of sites).

The outlines give a second bound, which must not exceed the first. A row
of three 336 um blocks is 3 x 336 + 2 x 20 = 1,048 um wide. The bank pairs
stand east of the bottom row: each pair is 2 x 118.78 + 50 = 287.6 um wide,
two pairs with 40 um between them take 615 um, and 40 um of room is kept
at the west and east core edges and between the rows and the banks. That
gives 40 + 1,048 + 40 + 615 + 40 = 1,783 um, so utilization decides.
Upright, the rows take 40 + 706.86 + 200 + 706.86 = 1,654 um, which leaves
380 um under the bottom row for the SPI port, the register file, the TAP,
MBIST and the clock and reset control.

Die size
--------

Between the die edge and the core lie 70 um for the seal ring, 70 um of
bond pads, the 180 um pad cells, and 50 um for the core ring and the wires
to the pad pins, 370.08 um in all. The die is 2,034.24 + 2 x 370.08 =
2,774.40 um square.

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
     - 1,655.64
   * - B3, B4, B5
     - R180
     - 1,121.76, 765.60, 409.92
     - 748.44
   * - banks 0, 2 (pair 0, west side)
     - R90
     - 1,749.12
     - 408.24, 835.38
   * - banks 1, 3 (pair 0, east side)
     - R270
     - 1,917.60
     - 408.24, 835.38
   * - banks 4, 6 (pair 1, west side)
     - R90
     - 2,076.48
     - 408.24, 835.38
   * - banks 5, 7 (pair 1, east side)
     - R270
     - 2,245.44
     - 408.24, 835.38

Neighbors in a row stand 20 um apart, and B2 stands above B3 across the
200 um channel. The keep-out corner runs from (1,692.34, 1,823.04) to the
core's north-east corner (2,404.32, 2,404.08), 10.0% of the core. Its width
is held to 35% of the core side so that the pads beside it are supplies. A
placement blockage and a routing blockage on every layer keep cells,
signal wires and straps out of it. The engine is left to the placer, which
puts it between the banks, the channel's east end and the keep-out.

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
