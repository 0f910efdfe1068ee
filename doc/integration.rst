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
levels into ``build/handoff``. ``FINAL`` below stands for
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
     - ``eco-block``, ``eco-signoff-chip``
   * - GDS
     - ``FINAL/6_final.gds``
     - ``build/udb_chip/final/udb_chip.gds``, with seal ring and fill
     - ``eco-block``, ``gds-chip``
   * - LEF abstract
     - ``build/udb_block/views/udb_block.lef``
     - not needed
     - ``views-block``
   * - Liberty at slow, typical and fast
     - ``build/udb_block/views/udb_block_{slow,typ,fast}.lib``
     - not needed
     - ``views-block``
   * - final netlist
     - ``FINAL/6_final.v``
     - ``FINAL/6_final.v``
     - ``eco-block``, ``eco-signoff-chip``
   * - SPEF
     - ``FINAL/6_final.spef``
     - ``FINAL/6_final.spef``
     - ``eco-block``, ``eco-signoff-chip``
   * - SDC, ``func`` mode
     - ``constraints/udb_block_func.sdc``
     - ``constraints/udb_chip_func.sdc``
     - in the repository
   * - SDC, ``shift`` mode
     - ``constraints/udb_block_shift.sdc``
     - ``constraints/udb_chip_shift.sdc``
     - in the repository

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
(B2 to B3) the chain wires run about 290 um.

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps.
The block's grid is Metal1 rails under the rows and TopMetal1 straps, joined
by via stacks. The chip connects the straps from its TopMetal2 straps and
puts no TopMetal1 of its own over the block.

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

Timing is signed off at 1.08 V, 125 C (slow) and 1.32 V, -40 C (fast) for the
core, with the pads' libraries at 3.0 V and 3.6 V. Static IR drop at the
workload's power may reach 0.4% inside the block and 1.2% from the core
supply pads to the block's pins and the chip's own cells, 1.6% in all. If you
place the block in another chip, keep your own share of the drop to 1.2%.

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
which the SDC sets with the sign-off command's ``at_mean_arrival`` helper.
Because that helper reads the built clock tree, the flow sources the SDC
again after clock tree synthesis and before timing repair.

The ``udb_block`` SDC holds the block to its share of every chip path (the
table of block port budgets in the specification). If you place the block
elsewhere, drive its inputs and load its outputs within the same shares, and
time the carry chain flat, since its pin-to-pin paths add up across blocks.

Every timing exception in the SDC has its reason in a comment beside it.
Crossings between ``clk``, ``sck`` and ``tck`` carry a maximum delay with the
hold check removed, never a blanket false path.

Chip pinout
-----------

Positions count from south to north on the west and east sides and from west
to east on the north and south sides, from 0. The keep-out corner is north
east, so the last four positions of the north and east sides hold supply pads
only and no signal wire has to cross the corner.

=============== ===== ======== ==========================
Pad             Side  Position Cell
=============== ===== ======== ==========================
``gpio[0]``     west  0        ``sg13g2_IOPadInOut16mA``
``gpio[1]``     west  1        ``sg13g2_IOPadInOut16mA``
``gpio[2]``     west  2        ``sg13g2_IOPadInOut16mA``
VDD             west  3        ``sg13g2_IOPadVdd``
``gpio[3]``     west  4        ``sg13g2_IOPadInOut16mA``
``gpio[4]``     west  5        ``sg13g2_IOPadInOut16mA``
``gpio[5]``     west  6        ``sg13g2_IOPadInOut16mA``
VSS             west  7        ``sg13g2_IOPadVss``
``gpio[6]``     west  8        ``sg13g2_IOPadInOut16mA``
``gpio[7]``     west  9        ``sg13g2_IOPadInOut16mA``
``gpio[8]``     west  10       ``sg13g2_IOPadInOut16mA``
IOVDD           west  11       ``sg13g2_IOPadIOVdd``
``gpio[9]``     west  12       ``sg13g2_IOPadInOut16mA``
``gpio[10]``    west  13       ``sg13g2_IOPadInOut16mA``
``gpio[11]``    west  14       ``sg13g2_IOPadInOut16mA``
IOVSS           west  15       ``sg13g2_IOPadIOVss``
``gpio[24]``    north 0        ``sg13g2_IOPadInOut16mA``
``gpio[25]``    north 1        ``sg13g2_IOPadInOut16mA``
``gpio[26]``    north 2        ``sg13g2_IOPadInOut16mA``
``gpio[27]``    north 3        ``sg13g2_IOPadInOut16mA``
VDD             north 4        ``sg13g2_IOPadVdd``
VSS             north 5        ``sg13g2_IOPadVss``
``gpio[28]``    north 6        ``sg13g2_IOPadInOut16mA``
``gpio[29]``    north 7        ``sg13g2_IOPadInOut16mA``
``gpio[30]``    north 8        ``sg13g2_IOPadInOut16mA``
``gpio[31]``    north 9        ``sg13g2_IOPadInOut16mA``
``test_mode``   north 10       ``sg13g2_IOPadIn``
``scan_en``     north 11       ``sg13g2_IOPadIn``
IOVDD           north 12       ``sg13g2_IOPadIOVdd``
IOVSS           north 13       ``sg13g2_IOPadIOVss``
VDD             north 14       ``sg13g2_IOPadVdd``
VSS             north 15       ``sg13g2_IOPadVss``
``gpio[12]``    east  0        ``sg13g2_IOPadInOut16mA``
``gpio[13]``    east  1        ``sg13g2_IOPadInOut16mA``
``gpio[14]``    east  2        ``sg13g2_IOPadInOut16mA``
``gpio[15]``    east  3        ``sg13g2_IOPadInOut16mA``
``gpio[16]``    east  4        ``sg13g2_IOPadInOut16mA``
``gpio[17]``    east  5        ``sg13g2_IOPadInOut16mA``
``gpio[18]``    east  6        ``sg13g2_IOPadInOut16mA``
``gpio[19]``    east  7        ``sg13g2_IOPadInOut16mA``
``gpio[20]``    east  8        ``sg13g2_IOPadInOut16mA``
``gpio[21]``    east  9        ``sg13g2_IOPadInOut16mA``
``gpio[22]``    east  10       ``sg13g2_IOPadInOut16mA``
``gpio[23]``    east  11       ``sg13g2_IOPadInOut16mA``
VDD             east  12       ``sg13g2_IOPadVdd``
VSS             east  13       ``sg13g2_IOPadVss``
IOVDD           east  14       ``sg13g2_IOPadIOVdd``
IOVSS           east  15       ``sg13g2_IOPadIOVss``
VDD             south 0        ``sg13g2_IOPadVdd``
VSS             south 1        ``sg13g2_IOPadVss``
``spi_cs_n``    south 2        ``sg13g2_IOPadIn``
``spi_mosi``    south 3        ``sg13g2_IOPadIn``
``spi_sck``     south 4        ``sg13g2_IOPadIn``
``spi_miso``    south 5        ``sg13g2_IOPadTriOut30mA``
``jtag_trst_n`` south 6        ``sg13g2_IOPadIn``
``jtag_tck``    south 7        ``sg13g2_IOPadIn``
``jtag_tms``    south 8        ``sg13g2_IOPadIn``
``jtag_tdi``    south 9        ``sg13g2_IOPadIn``
``jtag_tdo``    south 10       ``sg13g2_IOPadTriOut30mA``
``irq``         south 11       ``sg13g2_IOPadOut16mA``
``rst_n``       south 12       ``sg13g2_IOPadIn``
``clk``         south 13       ``sg13g2_IOPadIn``
VDD             south 14       ``sg13g2_IOPadVdd``
VSS             south 15       ``sg13g2_IOPadVss``
=============== ===== ======== ==========================

In ``shift`` mode the eight scan chains enter on ``gpio[7:0]`` and leave on
``gpio[15:8]``. Tie ``test_mode`` and ``scan_en`` low on an application
board.

Keep-out corner
---------------

The north-east corner of the core, about a tenth of its area, is reserved for
the comparators and the reference of the mixed-signal variant. It holds no
standard cells, no signal wires and no core straps, and the core ring passes
outside it. Its exact bounds follow the core side, which is fixed at the first
synthesis (see the specification). The analog blocks of the variant and their
supply scheme are *planned* and not part of this design.

Running the testbench and the sign-off
--------------------------------------

Run everything from the top of the checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - runs the design and testbench checks of the sign-off on both levels,
       then the early sign-off of the placed block
   * - ``make synth-block``, ``make place-block``, ``make route-block``
     - builds the block up to the named stage
   * - ``make views-block``
     - writes the block's LEF and Liberty views (*planned*)
   * - ``make synth-chip``, ``make place-chip``, ``make route-chip``
     - builds the chip up to the named stage
   * - ``make early-block``, ``make early-chip``
     - checks the constraints and taps of the placed layout before routing
   * - ``make signoff``
     - rebuilds every level from a clean checkout to GDS and runs the
       sign-off on each, ending in ``SIGNOFF PASS``, ``OPEN`` or ``FAIL``
       (*planned*)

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
