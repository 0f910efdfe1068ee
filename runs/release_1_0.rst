Release 1.0
===========

Release 1.0 is the design as ``make signoff`` builds it from a clean
checkout of commit ff957cb into an empty build folder: both levels rebuilt
from the RTL to GDS, each signed off by the sign-off command, the
project's own checks, the power report and the hand-off views. The run
used ``NUM_CORES=6`` (the default of ``tools/flow.mk``), with ``build/``
a link to an empty folder on the local disk.

Runs before the release run
---------------------------

Two earlier clean runs failed, and each failure was fixed at its cause
before the next run. Neither is part of the release.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What failed
     - Cause and fix
   * - ``release_try_1``
     - 8d7d3e3
     - The block's sign-off failed ``rebuilt``: the committed views differed
       from the fresh build at ``scan_in[0]``'s setup and hold constraints
       (typical and fast views) and at one pin's antenna ratio in the LEF.
       A sign-off of this run's chip, made alongside, failed ``grid`` and
       ``macros`` (every block's supply pins cut off from the grid),
       ``crossings`` (a scan chain started at GPIO 7's synchronizer) and
       could not read its own typical-corner SPEF (``power``, ``ir``).
     - The views committed at 0de9076 came from an ECO run made before the
       ECO read the extraction ahead of the constraints; the views of the
       clean build are committed (133da31). ``make signoff`` had chosen the
       block's views when make first read the chip's rules, before the
       block existed, and handed the floorplan abstract to every sub-make;
       the chip's steps now name the built views (4c66533). ``make
       signoff`` also writes the power report and the hand-off when an own
       check fails (d2fee89).
   * - ``release_try_2``
     - 4c66533
     - The block passed (29 checks). The chip failed ``clocks``: the MISO
       register's clock pin at 159.4 ps of slew at the typical corner,
       against 150 ps. ``spi_miso`` read -0.066 ns.
     - The MISO clock select (one ``sg13g2_a22oi_1``) took its select
       inputs from ``test_mode``'s fan-out net, whose 0.68 ns edge the
       timer carries through the select's arcs to the register's clock pin,
       and which also slowed the register's clock-to-output. A buffer beside
       the select now drives both select inputs (ff957cb).
