Clean run 11: the engine's ranks, the credit repairs, the TAP's update edge and the GPIO output share
=====================================================================================================

``git clone`` of main at a0455a6, ``build`` linked to an empty folder, then
``make signoff`` with ``NUM_CORES=8`` (started 00:53 UTC). It is the first
clean run of the RTL that ranks the engine's streams for the banks (review
finding R46), keeps every capture word and pattern credit (R47, R48) and
updates the TAP on the falling edge of ``jtag_tck`` (R37), and of the flow
that holds the GPIO output share (R49), gives the falling-edge flops a
scan enable of their own and runs the extracted repair twice
(``runs/clean_run_10.rst``).

Layout
------

The block closed with +0.063 ns of setup at slow and +0.108 ns of hold at
fast. The chip's flow timing after its ECO, slow corner: ``func`` +0.039
ns, ``shift`` +1.154 ns; fast corner: hold +0.133 ns in both modes. The
second extracted repair started from +0.039 ns on a fresh extraction and
routed 22 nets again.

.. code-block:: text

   eco_extracted: before   worst slack max 0.032   (first pass)
   eco_extracted: before   worst slack max 0.039   (second pass)
   6_final_slow_eco        worst slack max 0.039   u_gpio.g_sync[23].u_sync.first_stage$_DFF_PP0_/D
   6_final_slow_shift_eco  worst slack max 1.154

Sign-off
--------

Both sign-offs ran to their end. Every check of the layout passed at both
levels, and the chip's electrical check stayed open on the pad load of its
pending row. Each verdict failed on records that predate the change: the
block's committed views had no ``xfr_up_capture`` pins, and the main
figures of ``runs/signoff.csv`` were those of ``clean_run_9``.

.. code-block:: text

   FAIL  rebuilt      0 of 4 items passed
           fail views/udb_block/udb_block.lef: differs from build/udb_block/views/udb_block.lef
   FAIL  record       17 of 20 items passed
   SIGNOFF FAIL udb_block (not signed off): 27 passed; failed: rebuilt, record
   OPEN  electrical   13 of 19 items passed
   FAIL  levels       0 of 1 items passed
   FAIL  record       15 of 23 items passed
   SIGNOFF FAIL udb_chip (not signed off): 28 passed; failed: levels, record; open: electrical

The views were committed from this build (``make update-views``) and the
main figures recorded, and both levels were signed off again on the same
layouts (``signoff_rerun_11`` below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean_run_9``
     - ``clean_run_11``
   * - chip setup slack, ``func`` slow
     - +0.040 ns
     - +0.039 ns
   * - chip setup slack, ``shift`` slow
     - +0.73 ns
     - +1.154 ns
   * - chip hold slack, fast
     - +0.138 ns
     - +0.133 ns
   * - ``spi_miso`` after ``spi_sck`` falls
     - 5.938 ns
     - 5.931 ns
   * - GPIO output share (register clock pin to pin)
     - 6.965 ns in the layout of 0eb1190, not timed
     - 5.692 ns
   * - block setup and hold slack
     - +0.035 and +0.120 ns
     - +0.063 and +0.108 ns
   * - chip logic cells (sign-off's count)
     - 19,567
     - 20,732
   * - chip cell area
     - 622,825 um2
     - 642,050 um2
   * - chip power, full load (sign-off)
     - 44.65 mW
     - 45.98 mW
   * - chip IR drop at full load
     - 0.345%
     - 0.368%

Own checks
----------

``make -k own-checks`` in the same run passed the scan shift and flush of
both levels (2 chains of 1,172 bits; 8 chains of 10,655 bits), the
TopMetal2 spacing check, the antenna check of both merged GDS, the clock
slew check and flat timing in every mode at every corner. The clock tree
check failed, as in every earlier clean run (``signoff/pending``):

.. code-block:: text

   FAIL: func/slow: skew of chip 0.424 ns over its 0.150 ns
   FAIL: func/slow: unshared path of chip 2.519 ns over its 1.000 ns
   FAIL: func/slow: skew of gpio east 0.220 ns over its 0.150 ns
   FAIL: func/fast: skew of chip 0.334 ns over its 0.150 ns
   FAIL: func/fast: unshared path of chip 1.217 ns over its 1.000 ns

The run itself was stopped during its own power check, after about 2.4
hours, because the same checks had already run beside it, so its own
``doc-power`` and ``make handoff`` did not run. The remaining checks ran on
the same layouts in the folder of the second sign-off, where ``make
doc-power`` wrote ``doc/power.rst``: utilization 48.9% (within 3 points of 48%), the pinout
table, the correlation of flow and sign-off (block within 1 ps, chip within
12 ps at 80 endpoints each), the BSDL, the gate-level JTAG check on the
final netlists, and the power targets:

.. code-block:: text

   idle over full load             8.0% (target <= 15%)
   two blocks over full load      44.6% (target <= 45%)
   fixed power over full load      6.5% (target <= 7%)
   flops behind clock gates       99.2% (target >= 90%)

Second sign-off
---------------

At commit 7e7feaa, with the block's views and ``runs/signoff.csv``
committed from this run and two more testbench checks (for mutation
survivors), both levels were signed off again on the same layouts, block
first (``signoff_rerun_11``):

.. code-block:: text

   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
