Second closure pass of the chip
===============================

After run ``chip_signoff_4`` (layout of commit 70ceae3) the chip was open on
``spi_miso``, shift hold at the 32 GPIO synchronizer first stages, the
output pads' load and its cell count, and the flat timing check missed where
the chip's own run met. This pass removed the causes class by class. The
final figures are those of runs ``block_signoff_4`` and ``chip_signoff_8``
in ``runs/signoff.rst``.

Extraction and views
--------------------

The flow's extraction did not match sign-off's corners. The cause, the fix
and the table of flow against sign-off slack are in ``runs/correlation.rst``.
The block's views are now written each in a session of its own from its own
corner's extraction, so the slow view's arcs carry maximum RC. The block was
repaired again on its corner extractions (``block_signoff_4``) and its
committed views equal a fresh build.

The flat timing check then read the paths from block 0's channel sources
into block 1 at -0.230 ns on the layout of ``chip_signoff_6``, where the
chip's own run through the views met them by +0.126 ns. The difference
lies inside the blocks: flat timing derates the launching block's clock
and output path and the receiving block's input path by 5%, and the views
carry no such derate. The block also drives each channel source pin from
an ``sg13g2_buf_1`` sized for its 15 fF port load, and a channel line loads
it with up to 0.14 pF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Chip's own run, worst path into a block
     - Flat, func at slow
   * - ``chip_signoff_6``
     - +0.126 ns
     - -0.230 ns (block 0 into block 1)
   * - ``chip_signoff_8``: 0.4 ns more setup into the blocks, buffers of at
       most eight loads at each channel source pin
     - +0.35 ns
     - -0.143 ns (block 2 into GPIO group 3's gate), paths between blocks
       met

The paths between blocks now pass flat. A path launched inside a block and
captured at a chip register still reads about 0.19 ns later flat than
through the view, and the margin at the blocks' clock pins does not reach
it. The flat check stays open with these paths and ``spi_miso``. Carrying
the block-internal derate into the views, or a margin at the chip
registers that the channel feeds, is the next step.

Shift hold at the GPIO synchronizers
------------------------------------

The first stage of each GPIO synchronizer sampled its pad in ``shift`` with
the whole clock latency against the tester's 0 ns, and the 1.5 ns bound from
the pin in ``func`` left no room for delay on that path. Each first stage
now takes its pin through a test select (``udb_test_select``) whose select
is ``test_mode``. Its function input is direct and keeps the bound, and its
test input carries a second copy of the pin, which the shift ECO pads.

.. list-table::
   :header-rows: 1

   * - Layout
     - Shift hold at the first stages, slow / fast
     - ``func`` bound, worst slack at slow
   * - ``chip_signoff_4``, no select
     - -2.90 / -1.29 ns
     - +0.175 ns
   * - trial timing with an ``sg13g2_mux2_1`` select
     - met with six delay cells
     - -0.01 to -0.04 ns
   * - first layout with two NAND stages (flow's report)
     - met
     - -1.53 ns: the shift ECO's hold repair had put three buffers between
       the select and one first stage, and -0.05 ns: a long wire between
       the select's two stages
   * - ``chip_signoff_6`` and ``chip_signoff_8``, select beside its pad, its
       nets held in the shift ECO's repair
     - met (+0.35 / +0.14 ns over every register)
     - +0.050 ns

The select's cells now join the first stage in the placement region beside
each pad, and the shift ECO holds the select's function nets out of its
general hold repair. Between 4 and 6 ``sg13g2_dlygate4sd3_1`` cells stand
in front of each test input (82 sampling pins, 403 delay cells in all).

Power at full load and the supply feeds
---------------------------------------

Sign-off's power was the mean over the whole workload run, reset and
configuration included (11.23 mW in ``chip_signoff_4``), so the IR drop was
judged at about a quarter of full load. Both levels now take power over the
workload run's steady window, which the bench prints (187,399 to
269,960 ns). The core supply pads fed the ring through the pad ring on the
north and south sides, and the IR analysis saw five feed points a rail.
Each of the twelve core supply pads now joins its ring by a strap of its
own (``flow/chip/supply_straps.tcl``), and each strap is a feed point.

The first straps ran from the pad's edge, where a VDD strap on TopMetal1
touched the pad ring's VSS rail (``routing``: one VDD-VSS short at the west
VDD pad, and the same short in LVS), and their vias met the grid's own
(TV2.a, TV2.b) in run ``chip_signoff_5``. The straps now start on the rail
of their own net inside the pad and keep their vias clear of the grid's.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Power
     - IR drop
     - At 1.25 times
     - Limit
   * - block, ``block_signoff_3`` (whole run)
     - 0.70 mW
     - 0.010%
     - 0.013%
     - 0.4%
   * - block, ``block_signoff_4`` (full load)
     - 3.35 mW
     - 0.050%
     - 0.063%
     - 0.4%
   * - chip, ``chip_signoff_4`` (whole run, five feeds a rail)
     - 11.23 mW
     - 0.151%
     - 0.188%
     - 1.2%
   * - chip, ``chip_signoff_8`` (full load, twelve pad straps)
     - 44.18 mW
     - 0.359%
     - 0.448%
     - 1.2%

Output pad load
---------------

The output pads drive the specification's 10 pF and their bond pad
(10.35 pF at the pad's pin). The delay tables of the GPIO pads
(``sg13g2_IOPadInOut16mA``) and of the MISO and TDO pads
(``sg13g2_IOPadTriOut30mA``) end at 10 pF, so the timing of these outputs at
10.35 pF is extrapolated beyond the kit's characterization. No tri-state or
bidirectional pad of the kit has tables beyond 10 pF. The item stays open.

MISO
----

``spi_miso`` misses by 0.041 ns in ``chip_signoff_8`` (0.034 ns in
``chip_signoff_4``). The path's structure is unchanged from the first
closure pass, and its best layout stays at -0.030 ns. The item stays open
with its cause in ``signoff/pending``.

Clock tree
----------

The tree's depth was measured over both levels against a budget that the
specification now derives (``runs/clock_tree.rst``), and a trunk from the
``clk`` pad into the channel was tried (``runs/clock_trunk.rst``). The
trunk came out worse, so the stock tree stays, and the clock tree check
stays open on the chip level.
