Block floorplan
===============

The block is placed five to seven times in two rows that face the channel,
the top row at R0 and the bottom row at R180. Its south edge is therefore
the channel edge, and every pin but the chain pins lies there.

Size
----

The width follows from the chip. Three blocks and the keep-out corner span
the top row of a core of about 1,600 um, and neighbours stand at most 20 um
apart. A width of 480 um gives 3 x 480 + 2 x 20 = 1,480 um for the blocks
and leaves about 120 um for the keep-out corner. That corner is then
narrower than a tenth of the core, so the chip must either grow the core or
take the corner's height from the channel side.

The height follows from the area after scan and repair, held between 55%
and 60% utilization.

.. list-table::
   :header-rows: 1

   * - Step
     - Cell area (um2)
     - Utilization
   * - synthesis
     - 102,358
     - 43%
   * - scan swap (1,172 flops at 14.5 um2 each)
     - about 119,400
     - 50%
   * - placed, after port buffers and setup repair
     - 132,070
     - 55%
   * - clock tree and hold repair
     - 135,385
     - 56%
   * - routed
     - 138,820
     - 58%

A core of 470.4 um (980 sites of 0.48 um) by 510.3 um (135 rows of
3.78 um) holds 240,047 um2. The die adds 4.8 um on each side and one row at
the top and bottom, which gives 480.0 um by 518.22 um. The core origin lies
on the routing grid of 0.48 um by 0.42 um, so the cells' pins sit on tracks.

Pins
----

The 168 pins of the south edge are spread over the edge 2.31 um apart, in
six groups from west to east: configuration bus, ``chn_in``, ``chn_out``,
clock with reset and scan, ``xfr_dn_`` and ``xfr_up_``. A gap of four
slots separates the groups, and 24 um stay free at each corner. The pins are
on Metal2.

The eight ``lsb_`` pins lie on the west edge and the eight ``msb_`` pins on
the east edge, on Metal3, from 10.08 um above the south edge upwards at a
pitch of 1.68 um. Each ``lsb_`` pin stands at the same height as the
``msb_`` pin that drives or reads it on the neighbour (``lsb_carry_in``
beside ``msb_carry_out``, ``lsb_shift_out`` beside ``msb_shift_in``), so
blocks abutted in either row meet on straight wires, and at R180 the chain
pins lie next to the channel again.

Power grid
----------

Metal1 rails 0.44 um wide follow the rows, and TopMetal1 straps 2.2 um wide
run north to south at a pitch of 75.6 um, six for each supply. The straps
are the block's supply pins, which the chip joins from TopMetal2. Metal5
holds only the via landings under the straps, and the abstract view shows
exactly these, so the chip can route across the block on Metal5 between
them. Signals route on Metal2 to Metal4.

The static drop against the 0.4% budget has not been analysed yet, since
sign-off takes the block's power from its bench, which the design file does
not give yet. Intermediate straps on Metal4 can be added if the drop needs
them, but they would take routing tracks from the block.
