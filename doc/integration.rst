UDB array chip integration notes
================================

The UDB array chip is handed over as two levels: ``udb_block``, hardened once
and placed ``NUM_BLOCKS`` times, and ``udb_chip``, the full chip with its pad
ring. Everything seen at the pads, ports and registers is specified in the
UDB array chip interface, and the floorplan, budgets and clocking in the UDB
array chip specification.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout into ``build/``, which
is never committed, and ``make handoff`` gathers the final ones of both
levels into ``build/handoff/DESIGN`` under the names in the table.
``FINAL`` below stands for
``build/DESIGN/results/ihp-sg13g2/DESIGN/eco``, the repaired layout that
sign-off reads.

.. list-table::
   :header-rows: 1

   * - View
     - ``udb_block``
     - ``udb_chip``
     - Make target
   * - synthesized netlist
     - ``build/udb_block/synth/udb_block.v``
     - ``build/udb_chip/synth/udb_chip.v``
     - ``synth-block``, ``synth-chip``
   * - placed, routed and repaired layout (DEF)
     - ``FINAL/6_final.def``
     - ``FINAL/6_final.def``
     - ``eco-block``, ``eco-chip``
   * - GDS
     - ``udb_block.gds`` (``FINAL/6_final.gds``)
     - ``udb_chip.gds`` (``build/udb_chip/final/udb_chip.gds``), with seal
       ring and fill
     - ``eco-block``, ``gds-chip``
   * - LEF abstract
     - ``udb_block.lef``, also committed in ``views/udb_block``
     - ``udb_chip.lef``
     - ``views-block``, ``views-chip``
   * - Liberty at slow, typical and fast, each from its own corner's
       extraction
     - ``udb_block_{slow,typ,fast}.lib``, also committed in
       ``views/udb_block``
     - ``udb_chip_{slow,typ,fast}.lib``
     - ``views-block``, ``views-chip``
   * - final netlist
     - ``udb_block.v`` (``FINAL/6_final.v``)
     - ``udb_chip.v`` (``FINAL/6_final.v``)
     - ``eco-block``, ``eco-chip``
   * - SPEF at slow (maximum RC), typical (nominal) and fast (minimum RC)
     - ``udb_block_{slow,typ,fast}.spef`` (``FINAL/6_final_{slow,nominal,fast}.spef``)
     - ``udb_chip_{slow,typ,fast}.spef`` (``FINAL/6_final_{slow,nominal,fast}.spef``)
     - ``eco-block``, ``eco-chip``
   * - SDC, ``func`` mode
     - ``udb_block_func.sdc`` (``constraints/``)
     - ``udb_chip_func.sdc`` (``constraints/``)
     - in the repository
   * - SDC, ``shift`` mode
     - ``udb_block_shift.sdc`` (``constraints/``)
     - ``udb_chip_shift.sdc`` (``constraints/``)
     - in the repository
   * - BSDL
     -
     - ``doc/udb_chip.bsd``
     - ``bsdl``

The committed block views carry a line that names their generator. The
block's sign-off compares them with a fresh build (``[[rebuilt]]``), so
copy a new build into ``views/udb_block`` with ``make update-views`` when
the block changes.

Until the block's views exist, the chip flow uses an abstract of the block's
outline and ports made from its RTL, so the chip can be floorplanned and
placed early. Timing of the chip on that abstract is not meaningful.

Software notes
--------------

After reset every GPIO input synchronizer is stopped and reads 0. Set the
bits of ``GPIO_INPUT_ENABLE`` (``0x2212``) for the groups of four pads whose
inputs you use, at least three cycles before you need them, and leave the
others clear to save power.

Block pins
----------

``udb_block`` is placed at R0 in the top row and at R180 in the bottom row,
so that its channel edge always faces the channel. Every signal pin is on
Metal2 or Metal3, and the block routes on Metal2 to Metal4 only, so the chip
can route over it on Metal5.

.. list-table::
   :header-rows: 1

   * - Edge (at R0)
     - Pins, from west to east or from south to north
   * - south (channel edge), Metal2
     - ``cfg_*``, ``chn_in[47:0]``, ``chn_out[11:0]``, then ``clk``,
       ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``, then
       ``xfr_dn_*`` and ``xfr_up_*``, with a gap between the groups
   * - west, Metal3
     - every ``lsb_`` chain pin (``lsb_carry_in``, ``lsb_shift_in``,
       ``lsb_shift_out``, ``lsb_zero_in`` and the comparator inputs), near
       the channel corner
   * - east, Metal3
     - every ``msb_`` chain pin, each at the same height as its partner on
       the west edge

Because a chain pin and its partner stand at the same height, two blocks of
one row meet with straight wires, at most 20 um long. Across the channel
(B2 to B3) the chain wires run about 220 to 245 um in the signed-off chip,
whose channel is 200 um high.

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps.
The block's grid is Metal1 rails under the rows and TopMetal1 straps, joined
by via stacks. The chip connects the straps from its TopMetal2 straps and
puts no TopMetal1 of its own over the block.

Placing the block in another chip
---------------------------------

Everything below is read from the block's hand-off views of
``block_signoff_3`` (``make views-block``, gathered by ``make handoff``) and
from ``constraints/udb_block_func.sdc`` and ``udb_block_shift.sdc``.
Coordinates are in um from the block's lower left corner at R0.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``udb_block.lef``
     - ``CLASS BLOCK``, 336 x 706.86 um. Obstructions cover the whole
       outline on Metal1 to Metal4 and on TopMetal1, where the supply pins
       stand. On Metal5 only the via landings under the TopMetal1 straps
       are obstructed (837 shapes), so another chip can route across the
       block on Metal5 between them.
   * - ``udb_block_slow.lib``, ``udb_block_typ.lib``,
       ``udb_block_fast.lib``
     - timing models of the routed and repaired block with its own
       parasitics, at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C,
       one corner to a session (``flow/block/views.tcl``)
   * - ``udb_block_func.sdc``, ``udb_block_shift.sdc``
     - the block's constraints, with the port budgets below
   * - ``6_final.gds``, ``6_final.v``, ``6_final.spef``
     - layout, netlist and parasitics, for the merged GDS, LVS and flat
       timing

Signal pins
~~~~~~~~~~~

Every pin on the south edge is a Metal2 shape 0.2 um wide and 0.8 um deep,
and every chain pin a Metal3 shape 0.8 um deep and 0.2 um high. Buses run
from bit 0 at the west end, and neighbouring pins of the south edge stand
1.44 or 1.92 um apart. Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Position (um)
   * - ``cfg_run``, ``cfg_valid``, ``cfg_write``, ``cfg_last``
     - south, Metal2
     - x = 24.00, 25.44, 26.88, 28.80
   * - ``cfg_addr[5:0]``, ``cfg_wdata[7:0]``
     - south, Metal2
     - x = 30.24 to 37.92, 39.36 to 49.92
   * - ``cfg_rvalid``, ``cfg_rdata[7:0]``
     - south, Metal2
     - x = 51.36, 52.80 to 63.84
   * - ``chn_in[47:0]``, ``chn_out[11:0]``
     - south, Metal2
     - x = 71.04 to 143.04, 150.24 to 167.04
   * - ``clk``, ``rst_n``, ``scan_en``
     - south, Metal2
     - x = 174.72, 176.16, 178.08
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - south, Metal2
     - x = 179.52 and 180.96, 182.40 and 183.84
   * - ``xfr_dn_credit[1:0]``, ``xfr_dn_data[31:0]``, ``xfr_dn_fifo``,
       ``xfr_dn_valid``
     - south, Metal2
     - x = 191.52 to 192.96, 194.88 to 241.92, 243.36, 244.80
   * - ``xfr_up_capture[1:0]``, ``xfr_up_credit[1:0]``,
       ``xfr_up_data[31:0]``, ``xfr_up_fifo``, ``xfr_up_pending[1:0]``,
       ``xfr_up_valid``
     - south, Metal2
     - x = 252.48 to 253.92, 255.84 to 257.28, 258.72 to 305.76, 307.20,
       309.12 to 310.56, 312.00
   * - ``lsb_carry_in``, ``lsb_eq0_in``, ``lsb_eq1_in``, ``lsb_lt0_in``,
       ``lsb_lt1_in``, ``lsb_shift_in``, ``lsb_shift_out``, ``lsb_zero_in``
     - west, Metal3
     - y = 10.08 to 21.84, 1.68 um pitch, in this order
   * - ``msb_carry_out``, ``msb_eq0_out``, ``msb_eq1_out``, ``msb_lt0_out``,
       ``msb_lt1_out``, ``msb_shift_out``, ``msb_shift_in``,
       ``msb_zero_out``
     - east, Metal3
     - y = 10.08 to 21.84, 1.68 um pitch, in this order, each beside its
       partner

Supply pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps (x of the west edge, um)
     - Length
   * - ``VDD``
     - TopMetal1, 2.2 um wide
     - 55.1, 130.7, 206.3, 281.9
     - y = 3.56 to 703.71
   * - ``VSS``
     - TopMetal1, 2.2 um wide
     - 17.3, 92.9, 168.5, 244.1, 319.7
     - y = 3.15 to 703.30

The straps stand 75.6 um apart on each net and 37.8 um from their
neighbours of the other net. Join them from above (the chip here uses
TopMetal2 straps and via stacks) and keep your own TopMetal1 off the block.
The block's budget of static IR drop inside it is 0.4% (0.050% at its
full-load power of 3.35 mW in the release run ``release_1_0``); keep the drop up to its pins within 1.2% (see
`Supplies`_).

Clock
~~~~~

``clk`` is the block's only clock pin (south edge, x = 174.72 um, about
0.052 pF). The chip drives it from a root clock gate beside the pin. The
views start the clock at the pin with no source latency and carry the
block's own tree as its insertion delay:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay at 0.15 ns clock slew
     - At an ideal edge
     - Minimum period
   * - slow, 1.08 V, 125 C
     - 0.80 to 0.93 ns
     - 0.73 to 0.85 ns
     - 6.06 ns
   * - typical, 1.2 V, 25 C
     - 0.53 to 0.61 ns
     - 0.47 to 0.55 ns
     - 3.89 ns
   * - fast, 1.32 V, -40 C
     - 0.36 to 0.42 ns
     - 0.32 to 0.37 ns
     - 2.61 ns

The block's constraints set a clock transition of 0.15 ns at the pin, and
count every port budget from the mean clock arrival at the block's
registers, that is about 0.9 ns after the pin at the slow corner. A tree
that reaches the block's pin about that much ahead of your registers that
talk to the block keeps the budgets below as they stand.

Scan ports
~~~~~~~~~~

``scan_en`` shifts when high and is also the test enable of every clock gate
in the block. The block holds two chains of 586 flops each, ``scan_in[0]``
to ``scan_out[0]`` and ``scan_in[1]`` to ``scan_out[1]``, all on the rising
edge of ``clk``. The RTL declares the ports, leaves ``scan_in`` unread and
ties ``scan_out`` to 0; the layout flow swaps the flops for scan flops and
stitches the chains (``[[inserted]]`` of ``signoff/udb_block.toml``). With
``scan_en`` at 0 the layout does what the RTL does, which the sign-off's
equivalence check holds it to. The chip here takes both chains of every
block in as segments of its own eight chains, ten segments in all
(``CHIP_BLOCK_CHAIN_LENGTH`` = 586 in ``flow/chip/config.mk``). A new block
layout with other chain lengths needs that setting changed.

Port budgets
~~~~~~~~~~~~

From ``constraints/udb_block_func.sdc``: ``clk`` at 7.5 ns with 0.25 ns of
setup and 0.05 ns of hold uncertainty, 5% early and late derates, every
input driven by ``sg13g2_buf_4`` and every output loaded with 0.015 pF.
Delays count from the mean clock arrival at the block's registers. Every
minimum delay is 0 ns. The block's share is what the block takes of the
period after the 0.25 ns uncertainty: from the pin to its register, setup
included, for an input, and from its clock to the pin for an output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay in the SDC
     - Block's share
   * - ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``cfg_run``,
       ``cfg_valid``, ``cfg_write``, ``cfg_last``, ``cfg_addr``,
       ``cfg_wdata``, ``xfr_dn_valid``, ``xfr_dn_fifo``, ``xfr_dn_data``,
       ``xfr_up_credit``
     - input 3.0 ns
     - 4.25 ns
   * - ``chn_in[47:0]``
     - input 3.5 ns
     - 3.75 ns
   * - ``scan_out[1:0]``, ``cfg_rvalid``, ``cfg_rdata``, ``chn_out``,
       ``xfr_dn_credit``, ``xfr_up_valid``, ``xfr_up_fifo``,
       ``xfr_up_data``, ``xfr_up_pending``, ``xfr_up_capture``
     - output 5.75 ns
     - 1.50 ns
   * - ``lsb_carry_in``
     - input 1.75 ns
     - pin to pin, see below
   * - ``lsb_shift_in``, ``msb_shift_in``
     - input 1.95 ns
     - pin to pin, see below
   * - ``lsb_zero_in``, ``lsb_eq0_in``, ``lsb_lt0_in``, ``lsb_eq1_in``,
       ``lsb_lt1_in``
     - input 2.25 ns
     - pin to pin, see below
   * - ``msb_carry_out``
     - output 4.85 ns
     - 2.40 ns
   * - ``msb_shift_out``, ``lsb_shift_out``
     - output 4.65 ns
     - 2.60 ns
   * - ``msb_zero_out``, ``msb_eq0_out``, ``msb_lt0_out``, ``msb_eq1_out``,
       ``msb_lt1_out``
     - output 4.35 ns
     - 2.90 ns

Each chain input with its chain output leaves 0.65 ns from pin to pin
(7.25 - 1.75 - 4.85 for the carry, and the same for the shifts and the
flags). A chain input's path to the block's own registers is not bounded by
the SDC; the Liberty views carry its setup, so time the chain flat or
through the views. In ``shift`` (``constraints/udb_block_shift.sdc``,
``clk`` at 40 ns) ``scan_en`` and ``scan_in`` have 10 ns of input delay and
``scan_out`` 10 ns of output delay, and every other port keeps 3.5 ns in
and 5.75 ns out.

The budgets count from the mean clock arrival at the block's registers.
In a timing session of one corner the SDC reads that mean as a number
(``mean_clock_arrival``) and sets each budget against the clock's edge at
the port, shifted by it, so that no clock path of a register is timed at
a port and no derate falls on one; sign-off and the flow's final timing
reports read every port path alike this way. In a session that holds
several corners, where no single number serves, the SDC counts from the
register nearest the mean (``at_mean_arrival``) instead. Timers take that
form differently at an output: sign-off's takes the register's late clock
arrival as the capture time, the layout flow's takes its early arrival
and credits only the clock path that the launching register shares with
it, up to 5% of the block's latency more cautious on each side of a port
path (Flow against sign-off timing, in the run records). Either way, time
these paths between registers at the top, flat or through the views, as
the chip here does.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Pads
     - Feeds
   * - ``VDD``, ``VSS``
     - 1.2 V
     - six ``sg13g2_IOPadVdd``, six ``sg13g2_IOPadVss``
     - core cells, blocks, banks
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - three ``sg13g2_IOPadIOVdd``, three ``sg13g2_IOPadIOVss``
     - pad drivers

The twelve core supply pads stand in six ``VDD`` and ``VSS`` pairs
(``g_core_supply[5:0]``): one pair on the west side, two on the north, one
on the east and two on the south (see `Chip pinout`_). They feed the core
ring (TopMetal1 and TopMetal2, 10 um wide, 5 um apart, 5 um outside the
core), and from it the TopMetal1 straps (north to south, 6 um every 60 um)
and TopMetal2 straps (east to west, 10 um every 80 um). The straps feed the
Metal1 rails of the chip's own cells, the blocks' TopMetal1 supply pins,
and the banks' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
through Metal5 vias. The core supply also reaches the core side of every
pad cell through the pad ring's ``vdd`` and ``vss`` rails.

Each core supply pad joins its ring by a strap of its own, drawn by the
floorplan's supply strap script. A strap starts on the pad ring's rail of
its net inside the pad (``vdd`` on TopMetal2 at 23.5 to 38.5 um from the
pad's inner edge, ``vss`` on TopMetal1 at 2 to 20 um) and runs 10 um wide
straight to the ring. Where it must cross the other ring on its own layer
it steps to the other top layer in the gap between the pads and the ring,
and it drops onto a ring of the other layer through TopVia2 arrays. The
IR analysis feeds each net at these twelve points, one on each strap inside
its pad. The grid's own pad connections on the west and east sides stay.

The six I/O supply pads stand in three ``IOVDD`` and ``IOVSS`` pairs
(``g_io_supply[2:0]``), one pair each on the west, north and east sides.
They feed the ``iovdd`` and ``iovss`` rails that run through every pad
cell, filler and corner cell of the ring by abutment, and so the output
drivers and input stages of all 46 signal pads. No I/O supply pad stands on
the south side, which takes its I/O supply from the rails.

Timing is signed off at 1.08 V, 125 C (slow), 1.2 V, 25 C (typical) and
1.32 V, -40 C (fast) for the core, with the pads' libraries at 3.0 V, 3.3 V
and 3.6 V. Static IR drop at the workload's power may reach 0.4% inside the
block and 1.2% from the core supply pads to the block's pins and the chip's
own cells, 1.6% in all. If you place the block in another chip, keep your
own share of the drop to 1.2%.

Constraints
-----------

Each level has one SDC per mode, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Use
   * - ``func``
     - ``clk`` 7.5 ns, ``sck`` 40 ns, ``tck`` 100 ns, asynchronous to each
       other
     - ``test_mode`` and ``scan_en`` 0
     - normal operation
   * - ``shift``
     - ``clk`` 40 ns, feeding every register through the test clock muxes
     - ``test_mode`` 1, ``scan_en`` free
     - scan shift and capture

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty, and the
sign-off applies 5% early and late derates. I/O delays count from the clock
at its pin, and port budgets from the mean clock arrival at the registers,
which the SDC sets with the sign-off command's helpers: the mean as a
number (``mean_clock_arrival``) in a session of one corner, the register
nearest the mean (``at_mean_arrival``) in a session of several. Because
both read the built clock tree, the flow sources the SDC again after clock
tree synthesis and before timing repair.

The ``udb_block`` SDC holds the block to its share of every chip path (see
`Port budgets`_; the specification's table of block port budgets gives the
plan before the block was laid out, and the views were made with the SDC's
figures). If you place the block elsewhere, drive its inputs and load its
outputs within the same shares, and time the carry chain flat, since its
pin-to-pin paths add up across blocks.

Every timing exception in the SDC has its reason in a comment beside it.
Crossings between ``clk``, ``sck`` and ``tck`` carry a maximum delay with the
hold check removed, never a blanket false path.

Chip pinout
-----------

The die is 2,618.4 um square, with 16 pads on each side. Each row below
gives a pad's side, its index on the side, the centre of its pad cell
along the side and its cell. Indices count from 0, from south to north on
the west and east sides and from west to east on the north and south sides.
Centres are in um from the die's south-west corner: the y coordinate on the
west and east sides, the x coordinate on the north and south sides. Pads
stand 121 um apart, from 401 to 2,216 um on every side. Each pad cell is
80 um wide and 180 um deep, from 140 to 320 um from the die edge, and its
``bondpad_70x70`` bond pad stands on the same centre, 70 to 140 um from the
die edge, inside the seal ring's 70 um. ``make check-pinout`` compares this
table with the pads of the final layout.

=============== ===== ===== =========== ==========================
Pad             Side  Index Centre (um) Cell
=============== ===== ===== =========== ==========================
``gpio[0]``     west  0     401.00      ``sg13g2_IOPadInOut16mA``
``gpio[1]``     west  1     522.00      ``sg13g2_IOPadInOut16mA``
``gpio[2]``     west  2     643.00      ``sg13g2_IOPadInOut16mA``
VDD             west  3     764.00      ``sg13g2_IOPadVdd``
``gpio[3]``     west  4     885.00      ``sg13g2_IOPadInOut16mA``
``gpio[4]``     west  5     1,006.00    ``sg13g2_IOPadInOut16mA``
``gpio[5]``     west  6     1,127.00    ``sg13g2_IOPadInOut16mA``
VSS             west  7     1,248.00    ``sg13g2_IOPadVss``
``gpio[6]``     west  8     1,369.00    ``sg13g2_IOPadInOut16mA``
``gpio[7]``     west  9     1,490.00    ``sg13g2_IOPadInOut16mA``
``gpio[8]``     west  10    1,611.00    ``sg13g2_IOPadInOut16mA``
IOVDD           west  11    1,732.00    ``sg13g2_IOPadIOVdd``
``gpio[9]``     west  12    1,853.00    ``sg13g2_IOPadInOut16mA``
``gpio[10]``    west  13    1,974.00    ``sg13g2_IOPadInOut16mA``
``gpio[11]``    west  14    2,095.00    ``sg13g2_IOPadInOut16mA``
IOVSS           west  15    2,216.00    ``sg13g2_IOPadIOVss``
``gpio[24]``    north 0     401.00      ``sg13g2_IOPadInOut16mA``
``gpio[25]``    north 1     522.00      ``sg13g2_IOPadInOut16mA``
``gpio[26]``    north 2     643.00      ``sg13g2_IOPadInOut16mA``
``gpio[27]``    north 3     764.00      ``sg13g2_IOPadInOut16mA``
``gpio[28]``    north 4     885.00      ``sg13g2_IOPadInOut16mA``
``gpio[29]``    north 5     1,006.00    ``sg13g2_IOPadInOut16mA``
``gpio[30]``    north 6     1,127.00    ``sg13g2_IOPadInOut16mA``
``gpio[31]``    north 7     1,248.00    ``sg13g2_IOPadInOut16mA``
``test_mode``   north 8     1,369.00    ``sg13g2_IOPadIn``
``scan_en``     north 9     1,490.00    ``sg13g2_IOPadIn``
VDD             north 10    1,611.00    ``sg13g2_IOPadVdd``
VSS             north 11    1,732.00    ``sg13g2_IOPadVss``
IOVDD           north 12    1,853.00    ``sg13g2_IOPadIOVdd``
IOVSS           north 13    1,974.00    ``sg13g2_IOPadIOVss``
VDD             north 14    2,095.00    ``sg13g2_IOPadVdd``
VSS             north 15    2,216.00    ``sg13g2_IOPadVss``
``gpio[12]``    east  0     401.00      ``sg13g2_IOPadInOut16mA``
``gpio[13]``    east  1     522.00      ``sg13g2_IOPadInOut16mA``
``gpio[14]``    east  2     643.00      ``sg13g2_IOPadInOut16mA``
``gpio[15]``    east  3     764.00      ``sg13g2_IOPadInOut16mA``
``gpio[16]``    east  4     885.00      ``sg13g2_IOPadInOut16mA``
``gpio[17]``    east  5     1,006.00    ``sg13g2_IOPadInOut16mA``
``gpio[18]``    east  6     1,127.00    ``sg13g2_IOPadInOut16mA``
``gpio[19]``    east  7     1,248.00    ``sg13g2_IOPadInOut16mA``
``gpio[20]``    east  8     1,369.00    ``sg13g2_IOPadInOut16mA``
``gpio[21]``    east  9     1,490.00    ``sg13g2_IOPadInOut16mA``
``gpio[22]``    east  10    1,611.00    ``sg13g2_IOPadInOut16mA``
``gpio[23]``    east  11    1,732.00    ``sg13g2_IOPadInOut16mA``
VDD             east  12    1,853.00    ``sg13g2_IOPadVdd``
VSS             east  13    1,974.00    ``sg13g2_IOPadVss``
IOVDD           east  14    2,095.00    ``sg13g2_IOPadIOVdd``
IOVSS           east  15    2,216.00    ``sg13g2_IOPadIOVss``
VDD             south 0     401.00      ``sg13g2_IOPadVdd``
VSS             south 1     522.00      ``sg13g2_IOPadVss``
``spi_cs_n``    south 2     643.00      ``sg13g2_IOPadIn``
``spi_mosi``    south 3     764.00      ``sg13g2_IOPadIn``
``spi_sck``     south 4     885.00      ``sg13g2_IOPadIn``
``spi_miso``    south 5     1,006.00    ``sg13g2_IOPadTriOut30mA``
``jtag_trst_n`` south 6     1,127.00    ``sg13g2_IOPadIn``
``jtag_tck``    south 7     1,248.00    ``sg13g2_IOPadIn``
``jtag_tms``    south 8     1,369.00    ``sg13g2_IOPadIn``
``jtag_tdi``    south 9     1,490.00    ``sg13g2_IOPadIn``
``jtag_tdo``    south 10    1,611.00    ``sg13g2_IOPadTriOut30mA``
``irq``         south 11    1,732.00    ``sg13g2_IOPadOut16mA``
``rst_n``       south 12    1,853.00    ``sg13g2_IOPadIn``
``clk``         south 13    1,974.00    ``sg13g2_IOPadIn``
VDD             south 14    2,095.00    ``sg13g2_IOPadVdd``
VSS             south 15    2,216.00    ``sg13g2_IOPadVss``
=============== ===== ===== =========== ==========================

The ring holds 46 signal pads (32 GPIO and 14 others) and 18 supply pads:
six ``VDD``, six ``VSS``, three ``IOVDD`` and three ``IOVSS``. The keep-out
corner is north east, so the pads beside it carry supplies only: north 10
to 15 and east 12 to 15. ``gpio[23]`` (east 11, its pad cell from 1,692 to
1,772 um) overlaps the south end of the corner's span by 63 um, and its
wires pass just south of the corner.

In shift mode the eight scan chains enter on ``gpio[7:0]`` and leave on
``gpio[15:8]``. Tie ``test_mode`` and ``scan_en`` low on an application
board.

Board loads and drivers
-----------------------

The chip's timing assumes these at its pins (``set_driving_cell``,
``set_input_transition`` and ``set_load`` in the two chip SDCs, and the
specification's I/O paths).

.. list-table::
   :header-rows: 1

   * - Pins
     - ``func``
     - ``shift`` (tester)
   * - ``clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``,
       ``test_mode``, ``scan_en``
     - driven by a ``sg13g2_buf_4``, about 0.25 ns into the 0.23 pF of pin
       and bond pad
     - the same
   * - ``gpio[31:0]`` as inputs
     - 0.5 ns input transition
     - the same
   * - ``gpio[31:0]`` as outputs, ``jtag_tdo``, ``irq``
     - 10 pF
     - 10 pF
   * - ``spi_miso``
     - 5 pF
     - 10 pF

With its bond pad an output pad drives 10.35 pF into a 10 pF board load,
over the pad cell's 10 pF capacitance limit and beyond its delay tables,
which end at 10 pF for the GPIO pads (``sg13g2_IOPadInOut16mA``) and the
MISO and TDO pads (``sg13g2_IOPadTriOut30mA``), so the output timing at
that load is extrapolated. Sign-off keeps this open. A board load of at most 9.65 pF keeps
the pad within its limit. A heavier load than the timing assumes slows
every output pad, and ``spi_miso`` has only 0.062 ns of margin at the slow
corner (see `Timing at the pins`_).

Timing at the pins
------------------

Clocks: ``clk`` 7.5 ns (133 MHz), ``spi_sck`` at most 25 MHz (40 ns),
``jtag_tck`` at most 10 MHz (100 ns), asynchronous to each other. Each has
0.25 ns of setup and 0.05 ns of hold uncertainty. Budgets count from the
clock at its pin (``constraints/udb_chip_func.sdc``). The margins are the
worst slacks over every path through the pin on the layouts of the clean
run ``clean_run_11``, timed flat over both levels by ``make pin-margins``:
setup and recovery at the slow corner, hold and removal at the fast corner,
where each is smallest.

.. list-table::
   :header-rows: 1

   * - Pin
     - Budget in the SDC
     - At the pin
     - Margin
   * - ``spi_mosi``
     - input delay 16 ns max, 0 ns min, from ``spi_sck`` rising
     - setup 24 ns before ``spi_sck`` rises, hold 0 ns after it
     - setup 18.69 ns, hold 1.27 ns
   * - ``spi_cs_n``
     - as ``spi_mosi``
     - falls at least 24 ns before the first rising edge of ``spi_sck``,
       stays low to the last edge of the frame, and stays high at least
       50 ns between frames
     - recovery 1.61 ns (the clear of the MISO register), removal 0.41 ns
   * - ``spi_miso``
     - output delay 14 ns max, 0 ns min, against ``spi_sck`` rising;
       changes on ``spi_sck`` falling
     - clock-to-out at most 6 ns from ``spi_sck`` falling, so the host
       gets 14 ns of setup before the next rising edge and half a period
       of hold; high impedance within about 4.7 ns of ``spi_cs_n`` rising
     - setup 0.069 ns (3.33 ns at fast), hold 1.22 ns
   * - ``jtag_tms``, ``jtag_tdi``
     - input delay 50 ns max, 0 ns min, from ``jtag_tck`` rising
     - setup 50 ns before ``jtag_tck`` rises, hold 0 ns after it
     - setup 41.75 ns, hold 0.39 ns
   * - ``jtag_tdo``
     - output delay 35 ns max, 0 ns min, against ``jtag_tck`` rising;
       changes on ``jtag_tck`` falling
     - clock-to-out at most 15 ns from ``jtag_tck`` falling, so the host
       gets 35 ns of setup; high impedance outside Shift-IR and Shift-DR,
       within about 4.7 ns
     - setup 6.36 ns (valid within about 8.6 ns)
   * - ``jtag_trst_n``
     - asynchronous, 7.5 ns from the pin (recovery against ``jtag_tck``)
     - released at least 50 ns before a rising edge of ``jtag_tck``
     - recovery 5.58 ns
   * - ``rst_n``
     - asynchronous, 7.5 ns from the pin to the reset synchronizer
     - see `Resets`_
     - 0.45 ns (into its boundary-scan cell)
   * - ``gpio[31:0]`` outputs
     - output delay -4.5 ns max, 0 ns min, against ``clk``, and 6 ns from
       the output or enable register's clock pin (virtual clock
       ``gpio_share``)
     - changes between 0 and 12 ns after ``clk`` rises at its pin
     - setup 3.08 ns against ``clk``, 0.31 ns on the 6 ns share (in the
       chip's sign-off), hold 2.10 ns
   * - ``gpio[31:0]`` inputs
     - asynchronous, 1.5 ns from the pin to the first synchronizer stage
     - any time; a GPIO input reaches a GPIO output in five ``clk``
       cycles
     - 0.039 ns
   * - ``irq``
     - a level, 7.5 ns from its register to the pin
     - read at any time
     - 1.36 ns

``spi_miso`` meets its budget with 0.069 ns to spare at the slow corner in
the clean run ``clean_run_11``: the pin is valid 5.931 ns after ``spi_sck``
falls, which leaves the host 14.07 ns of setup at 25 MHz. At 25 MHz the
falling edge of ``spi_sck`` comes 20 ns before the rising edge on which
the chip samples, so a host that changes
``spi_mosi`` on the falling edge gives less than the 24 ns of setup that the
budget names. The worst path from ``spi_mosi`` has 18.69 ns of setup
slack in ``clean_run_11``, so the chip itself needs about 5.3 ns at the
slow corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - every register of the ``clk`` domain (blocks, channel, GPIO,
       register file, engine, MBIST), the SPI word crossing and the SPI
       frame logic
     - 20 ns
   * - ``spi_cs_n`` high
     - the SPI frame logic only (bit counter, shift register, command)
     - 50 ns
   * - ``jtag_trst_n`` low
     - the TAP controller and instruction register (IDCODE selected)
     - 20 ns

The input pad passes a falling edge in about 0.72 ns and a rising edge in
0.13 ns, so a pulse at the pin reaches the core about 0.6 ns shorter; the
lengths above are far above what the cells need (the specification's
Resets). Keep ``test_mode`` low: while it is high every asynchronous reset
is held inactive. A reset from power-up or in operation runs as follows.

#. Hold ``rst_n`` low for at least 20 ns. ``clk`` may be stopped: every
   register is cleared without a clock edge. Keep ``spi_cs_n`` high.
#. Release ``rst_n``. The ``clk`` domain leaves reset on the second rising
   edge of ``clk`` after ``rst_n`` rises.
#. Keep ``clk`` running and ``spi_cs_n`` high for at least four cycles after
   the ``clk`` domain leaves reset (six after ``rst_n`` rises). With a
   ``clk`` slower than 133 MHz, keep ``spi_cs_n`` high for at least eight
   ``clk`` cycles before the first frame after a reset. The SPI port ignores
   every frame until it has seen ``spi_cs_n`` high for four ``clk`` cycles,
   so the rest of a frame cut by the reset is never taken for a new one. The
   first falling edge of
   ``spi_cs_n`` after that starts the first frame.
#. Hold ``jtag_trst_n`` low for at least 20 ns, at any time, and release it
   at least 50 ns before a rising edge of ``jtag_tck``. It needs no
   ``jtag_tck`` edge. Five ``jtag_tck`` cycles with ``jtag_tms`` high also
   bring the TAP to Test-Logic-Reset.

``rst_n`` does not reset the TAP, and ``jtag_trst_n`` does not reset the
rest of the chip. After ``rst_n`` every GPIO is an input (enable mode 0),
its synchronizer stopped and reading 0 until its group's bit of
``GPIO_INPUT_ENABLE`` is set (`Software notes`_), ``spi_miso`` is high
impedance while ``spi_cs_n`` is high, and ``irq`` is low.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Pad
     - Use
   * - ``test_mode``
     - north 8
     - 1 for scan test; 0 for normal operation and IEEE 1149.1 compliance
   * - ``scan_en``
     - north 9
     - with ``test_mode`` high, 1 shifts and 0 captures; it is also the test
       enable of every clock gate
   * - ``gpio[7:0]``
     - west 0, 1, 2, 4, 5, 6, 8, 9
     - scan inputs of chains 0 to 7, held as inputs while ``test_mode`` is
       high
   * - ``gpio[15:8]``
     - west 10, 12, 13, 14, east 0 to 3
     - scan outputs of chains 0 to 7, driven from the chain ends through a
       mux on ``test_mode`` ahead of each output pad
   * - ``clk``
     - south 13
     - the shift and capture clock, 40 ns

With ``test_mode`` high every register is clocked from ``clk`` through the
test clock muxes (the ``spi_sck`` and ``jtag_tck`` domains included), and
every asynchronous reset (``rst_n``, the SPI frame clear, ``jtag_trst_n``)
is held inactive. The chains are inserted by the layout flow, on the pins
that the RTL already has (``[[inserted]]`` of ``signoff/udb_chip.toml``,
with no new port). With ``scan_en``, ``test_mode`` and the blocks'
``scan_in`` at 0 the chip does what its RTL does, which the sign-off's
equivalence check holds it to. The boundary-scan register is 106 bits long
(interface, JTAG TAP).

The chains of the final netlist, as the scan flush of the project's own
checks traced them:

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Bits
   * - 0
     - ``gpio[0]``
     - ``gpio[8]``
     - 1,114
   * - 1
     - ``gpio[1]``
     - ``gpio[9]``
     - 1,406
   * - 2
     - ``gpio[2]``
     - ``gpio[10]``
     - 1,406
   * - 3
     - ``gpio[3]``
     - ``gpio[11]``
     - 1,406
   * - 4
     - ``gpio[4]``
     - ``gpio[12]``
     - 1,298
   * - 5
     - ``gpio[5]``
     - ``gpio[13]``
     - 1,173
   * - 6
     - ``gpio[6]``
     - ``gpio[14]``
     - 1,406
   * - 7
     - ``gpio[7]``
     - ``gpio[15]``
     - 1,406

The chains hold 10,615 bits: 4,755 flops of the chip and the ten block
segments of 586 bits (two in each block, ``CHIP_BLOCK_CHAIN_LENGTH``). A
load of the longest chain takes 1,406 cycles, 56.2 us at 40 ns. The 34 flops
that shift on the falling edge of ``clk`` (the SPI port's MISO shift
register and MISO register, and the TAP's two TDO flops) stand first in
their chains. The TAP's registers that load on the falling edge of
``jtag_tck`` in function (the instruction register, the boundary-scan update
stage and the MBIST start toggle) take ``clk`` through a test clock mux of
their own and shift on its rising edge.
``runs/chip_scan.rst`` describes the stitching.

The tester's timing is ``constraints/udb_chip_shift.sdc``: ``clk`` at
40 ns, every input (``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, the
JTAG inputs, ``scan_en`` and ``gpio[31:0]``) valid within 10 ns after
``clk`` rises at its pin and held 0 ns, every output (``spi_miso``,
``jtag_tdo``, ``irq``, ``gpio[31:0]``) read 10 ns before the next rising
edge into 10 pF, and ``test_mode`` held at 1. In the clean run
``clean_run_9`` setup is met with 0.73 ns to spare at the slow corner, and
every input meets hold with the tester's 0 ns.

Keep-out corner
---------------

The north-east corner of the core, about a tenth of its area, is reserved for
the comparators and the reference of the mixed-signal variant. It holds no
standard cells, no signal wires and no core straps, and the core ring passes
outside it. The analog blocks of the variant and their supply scheme are
*planned* and not part of this design.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounds
     - (1,590.72, 1,708.56) to (2,248.32, 2,245.32) um, from the die's
       south-west corner; the north and east edges are the core's
   * - size
     - 657.60 x 536.76 um, 352,973 um2, 10.0% of the 3,521,475 um2 core
   * - made by
     - ``flow/chip/macro_place.tcl``: a placement blockage and a routing
       blockage on every routing layer from Metal1 to TopMetal2, with the
       edges snapped to the rows and the site grid
   * - holds
     - nothing: no cells, no fill, no Metal1 rails, no signal wires, no
       straps
   * - pads beside it
     - supplies only: north 10 to 15 and east 12 to 15; ``gpio[23]``
       (east 11) overlaps its south end by 63 um

Its size follows ``macro_place.tcl``: a width of at most 35% of the core
side (so that the pads beside it can be supplies) and of the room east of
the top row of blocks less 30 um, and a height that makes a tenth of the
core. In the final layout nothing crosses it. Its edges are met as follows:

* The core ring (TopMetal1 and TopMetal2) runs outside its north and east
  edges, 5 to 30 um beyond them.
* The TopMetal1 straps stop at its south edge and start again at its north
  edge, 1.36 um inside it, and the TopMetal2 straps stop at its west edge
  and start again at its east edge, 3 um inside it, from where they run on
  to the ring. The ring's connections to the east pads' rails enter its
  east edge by up to 5 um.
* The wires of ``gpio[23]`` pass along its south edge on Metal5, just
  outside it.
* The regions of the registers beside the north and east pads that would
  fall into it are moved along the core edge until they clear it
  (``flow/chip/placement.tcl``).

The repaired layout that sign-off reads keeps the placement blockage but
not the routing blockages (``FINAL/6_final.def`` has only the placement
blockage over the corner; the routed layout before the ECO has both). A
flow that routes the chip again from that layout must set the routing
blockages again.

Running the testbench and the sign-off
--------------------------------------

Run everything from the top of the checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - runs the design, testbench, coverage and mutation checks of the
       sign-off on both levels, then takes the block through its layout and
       the chip through placement, with the early sign-off of each
   * - ``make synth-block``, ``make place-block``, ``make route-block``
     - builds the block up to the named stage
   * - ``make views-block``
     - writes the block's LEF and Liberty views
   * - ``make synth-chip``, ``make place-chip``, ``make route-chip``
     - builds the chip up to the named stage
   * - ``make early-block``, ``make early-chip``
     - checks the constraints and taps of the placed layout before routing
   * - ``make signoff``
     - rebuilds every level from a clean checkout to GDS and runs the
       sign-off on each, ending in ``SIGNOFF PASS``, ``OPEN`` or ``FAIL``
   * - ``make check-pinout``
     - compares the table of `Chip pinout`_ with the pads of the final
       layout (``PINOUT_DEF``, by default ``FINAL/6_final.def``);
       ``make check-pinout-bad`` shows it failing on a copy with the rows
       of ``spi_sck`` and ``spi_miso`` swapped

The testbench runs are selected with ``+test=NAME`` (the twelve runs are
listed in the specification). A full sign-off run takes tens of minutes and
most of the machine's memory, so run one at a time. Its report is written to
``build/signoff/udb_block/`` and ``build/signoff/udb_chip/``, and the
results of each run that decided something are kept in ``runs/``.

Boundary-scan description
-------------------------

``doc/udb_chip.bsd`` is the chip's BSDL description (IEEE 1149.1-2001) for
board test tools. ``scripts/bsdl.py`` writes it from the RTL (``make bsdl``),
and ``make check-bsdl`` fails when the committed copy differs from what the
script writes. It gives the TAP's pins, TCK at 10 MHz, the 4-bit
instructions (EXTEST ``0000``, SAMPLE and PRELOAD ``0001``, IDCODE ``0010``,
MBIST_START ``1000`` with a 1-bit register, MBIST_STATUS ``1001`` with a
10-bit register, every other code BYPASS), the instruction capture ``0001``,
the IDCODE ``0x10DB6001``, and the 106 cells of the boundary register from
cell 0 next to TDO (the output cell of ``irq``) to cell 105 next to TDI (the
input cell of ``gpio[0]``), each with its pin, function, safe value and, for
an output, its enable cell, which floats the pad when it holds 0. Its pin
map, package ``PAD_RING_64``, numbers the 64 pads 1 to 64 in the order in
which ``flow/chip/pad_ring.tcl`` places them (west, east, north and south
side), with the supply pads as linkage pins, and it holds ``test_mode`` and
``scan_en`` low (``COMPLIANCE_PATTERNS``). ``make check-jtag-gates`` plays
IDCODE, BYPASS, SAMPLE, PRELOAD, EXTEST and MBIST through the pins of the
final netlist in the order that the file gives.

The TAP takes its updates on the edges that IEEE 1149.1 names. The
instruction register loads on the falling edge of ``jtag_tck`` in
Update-IR, and it loads IDCODE on the falling edge in Test-Logic-Reset and
at once while ``jtag_trst_n`` is low. The boundary register's update stage
loads on the falling edge in Update-DR, and an ``MBIST_START`` scan with a
1 starts MBIST on that edge. In EXTEST the pins therefore take their new
drivers half a ``jtag_tck`` cycle before the TAP leaves Update-IR or
Update-DR, and you may stop ``jtag_tck`` low in any state, the Update
states included. The SDC bounds the path from the update stage to a GPIO
pin to 12 ns and to ``irq`` to 7.5 ns, counted from the register's clock
pin, which is far inside the two and a half ``jtag_tck`` cycles to the
next Capture-DR. The path to ``spi_miso`` has no bound in EXTEST. TDO
changes on the falling edge and the TAP samples ``jtag_tms`` and
``jtag_tdi`` on the rising edge (see `Timing at the pins`_).
