Antennas in the merged GDS
==========================

The chip's layout places a diode (``sg13g2_antennanp``) beside each of the
blocks' inputs and beside each gate that a block drives
(``flow/chip/antenna_cells.tcl``), because the block's abstract states no
antenna areas and the layout tool's antenna repair cannot judge a net across
a block's edge. Sign-off's antenna check passed at both levels in every
whole run, but sign-off's notes on closing (ihp-sg13g2) say that it does
not see such nets, and that the kit's deck passes most of them, since the
deck counts a driver that only a higher metal joins. The deck takes any
diffusion on the finished net, a driver's output as well as a diode, as
protection at every metal step. The project's antenna check (``make
check-antenna``, ``scripts/check_antenna.py``, described in the own checks)
runs the kit's deck with that credit removed on the GDS of both levels.

Run
---

The check ran on the GDS of the clean run ``clean_run_7`` (commit 22f4812):
the block's ``eco/6_final.gds`` and the chip's ``final/udb_chip.gds``, which
holds the five blocks, the banks, the pads, the seal ring and fill. It used
four threads.

.. list-table::
   :header-rows: 1

   * - Layout
     - Violations
     - Time
   * - block
     - 0
     - 2 min
   * - chip
     - 0
     - 29 min

Lines from the check's output:

.. code-block:: text

   antenna: checking .../udb_block/results/ihp-sg13g2/udb_block/eco/6_final.gds (udb_block) with 4 threads
   PASS: no antenna violation in udb_block
   antenna: checking .../udb_chip/final/udb_chip.gds (udb_chip) with 4 threads
   antenna: 31 rules run
   PASS: no antenna violation in udb_chip

The chip's GDS holds about 2.4 million gate polygons and 5.2 million
Metal1 polygons. Most of the run goes to the cumulative ratio of each metal,
one at a time.

Bad input
---------

``make check-antenna-bad`` writes three small layouts
(``tests/cases/make_antenna_bad.py``): an ``sg13g2_inv_1`` whose input
carries a 10 um2 Metal2 plate, the same with a 200 um2 plate, and the large
plate with an ``sg13g2_antennanp`` joined to the input only through Metal3.
The check passes the first and fails the other two, each with 12
violations at a cumulative ratio of 832 against 200. The kit's deck as
shipped also finds the plate without a diode, and passes the layout with
the late diode. The target is part of ``make test``.

Not checked
-----------

The check judges the GDS of the final layouts only. It was not run on the
layout of the release run.
