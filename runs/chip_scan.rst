Chip scan
=========

The chip's flops are made scan flops by the layout flow, and stitched into
eight chains that enter on ``gpio[7:0]`` and leave on ``gpio[15:8]``. Each
block brings two chains of its own (``scan_in[1:0]`` to ``scan_out[1:0]``,
586 flops each), which become segments of the chip's chains. You get both
steps with ``make place-chip``.

Swap
----

Right after the floorplan, ``flow/chip/scan_swap.tcl`` replaces each
``sg13g2_dfrbpq`` by the ``sg13g2_sdfrbpq`` of the same drive, under the
old name, and ties its ``SCE`` to the core side of the ``scan_en`` pad. It
must run before the power grid, which the swap cannot follow on this kit.
All 4,745 flops of the chip were swapped. The placement repair then builds
the buffer tree of ``scan_en`` as for any net over the fanout limit of 8.

Stitch
------

After global placement, ``flow/chip/scan_stitch.tcl`` orders the chip's
flops and the ten block segments (each at its block's scan pins) along a
Hilbert curve over the core, so that every piece of the order covers a
compact part of the die. The order is cut into eight pieces whose longest
is as short as the block segments allow, found by bisection on the length.
Each piece then goes to the chain whose input and output pads lie nearest
its ends, trying all assignments and both directions. Three rules come on
top:

* The flops that shift on the falling edge (the 32 MISO flops of the SPI
  port and the two TDO flops of the TAP) go first in their chain, because a
  rising-edge flop ahead of one would pass its bit on in the same cycle.
* The first rising-edge flop of every chain is the output register in
  front of its input pad. The router's timer checks the shift input against
  the 1.5 ns bound on the GPIO inputs in function too, and a chain that
  started in the middle of the die missed it by 0.34 ns.
* No chain ends on a synchronizer's first stage. The last two flops are
  swapped where one would.

Synthesis reduced the tied-low chain ends of the test-mode override to a
constant, so that the output pads of ``gpio[15:8]`` were driven by an AND
of the functional value and the inverted ``test_mode``. The stitch puts a
``sg13g2_mux2_1`` in front of each of these pads: ``A0`` takes the old
net, ``A1`` the chain's end and ``S`` the core side of the ``test_mode``
pad. With ``test_mode`` low the pad sees exactly its functional value. The
pad's enable is already forced high by the override in test mode, and
``gpio[7:0]`` are held as inputs by it, so a chain's input is the core
side of its pad.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Bits
     - Block segments
     - Falling-edge flops
   * - 0
     - ``gpio[0]``
     - ``gpio[8]``
     - 1,208
     - 1
     - 32
   * - 1
     - ``gpio[1]``
     - ``gpio[9]``
     - 1,296
     - 1
     - 0
   * - 2
     - ``gpio[2]``
     - ``gpio[10]``
     - 1,441
     - 2
     - 0
   * - 3
     - ``gpio[3]``
     - ``gpio[11]``
     - 1,441
     - 2
     - 0
   * - 4
     - ``gpio[4]``
     - ``gpio[12]``
     - 1,164
     - 0
     - 2
   * - 5
     - ``gpio[5]``
     - ``gpio[13]``
     - 1,173
     - 2
     - 0
   * - 6
     - ``gpio[6]``
     - ``gpio[14]``
     - 1,441
     - 2
     - 0
   * - 7
     - ``gpio[7]``
     - ``gpio[15]``
     - 1,441
     - 0
     - 0

The chains hold 10,597 bits in all (4,745 in the chip and 5,860 in the
blocks). Chains 4 and 7 lie in the east of the die, far from their input
pads on the west side, and take about 30 mm of wire between cells each; the
others take 3 to 16 mm.

Shift mode
----------

In shift the SPI and TAP registers are clocked from ``clk`` through the
test clock muxes, so that the whole chip is one clock domain.
``constraints/udb_chip_shift.sdc`` sets only ``test_mode`` by case
analysis and leaves ``scan_en`` free, so that both shift and capture paths
are timed; it was checked for exactly one ``set_case_analysis``. Hold in
shift is repaired on the routed chip (chip routing run record).

Open
----

No chain was flushed in simulation and no test patterns were made. The
block's chain lengths are taken from its stitch log
(``CHIP_BLOCK_CHAIN_LENGTH``) and only balance the chains, so a new block
layout with other lengths needs that setting changed.
