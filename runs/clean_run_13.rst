Clean run 13: the layouts rebuilt on a new machine, and a sign-off with the due class at seven blocks
====================================================================================================

``git clone`` of main at 5386b97 into ``/var/cache``, ``build`` linked to an
empty folder, then ``make signoff`` with ``NUM_CORES=8`` (started 14:49 UTC,
on a machine that had replaced the one of ``clean_run_12``). The RTL,
constraints and flow are those of ``clean_run_12`` (5c15e9a). The flow of
both levels took 59 minutes; the run was stopped in the block's sign-off,
and both levels were signed off and checked at commit 4872007 instead, as
below.

Layout
------

Every figure of the flow came out as in ``clean_run_12``: the block closed
with +0.063 ns of setup at slow and +0.108 ns of hold at fast, and the chip
after its ECO with ``func`` +0.039 ns and ``shift`` +1.154 ns at slow and
+0.133 ns of hold at fast.

.. code-block:: text

   eco_extracted: before   worst slack max 0.032   (first pass)
   eco_extracted: before   worst slack max 0.039   (second pass)
   6_final_slow_eco        worst slack max 0.039
   6_final_slow_shift_eco  worst slack max 1.154
   6_final_fast_eco        worst slack min 0.133

The five-block netlist at 4872007
---------------------------------

Commit 4872007 adds the due class to the transfer engine, built only at
seven blocks (``DUE_CLASS = NUM_BLOCKS >= 7``); at five and six blocks its
generate branches keep the logic of 5386b97. No block source changed. The
chip was synthesized from 4872007 with the make rule of the flow
(``NUM_CORES=8``, ``CHIP_BLOCK_VIEWS`` the block views of this run) into a
folder of its own and compared with this run's synthesized chip:

.. code-block:: text

   9ffe26093241c0641cc4f6547db34d717f6162d4aaf0b397276f0e210b0b53eb  udb_chip.v (4872007)
   9ffe26093241c0641cc4f6547db34d717f6162d4aaf0b397276f0e210b0b53eb  udb_chip.v (this run, 5386b97)

``cmp`` found the two netlists equal byte for byte, and the register records
equal too. The layouts of this run are therefore those of 4872007. (The
same comparison on the committed block views, at three threads, also gave
two equal netlists; the netlist depends on the block views, which is why
the comparison above uses this run's.)

Sign-off at 4872007
-------------------

Both levels were signed off at commit 4872007 on this run's layouts, in the
project's folder (so ``lock`` applies), each with its own ``--out``, block
first (``signoff_rerun_14``):

.. code-block:: text

   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The chip's electrical check stays open on the pad load of
``signoff/pending`` alone (33 pins over the pads' 10 pF in ``func``, 34 in
``shift``, the worst at 10.35 pF). The mutation draws: block 27 of 30
(control logic 20 of 20; survivors 3, 16 and 28, as recorded in
``runs/mutants.rst``), chip 29 of 30 (control logic 20 of 20; survivor 9,
as recorded). The testbench runs took 78 s at the block and 61 s at the
chip, on a machine that ran the own checks and benches beside them; the
sign-off workload is unchanged (the new rounds run only with
``+one_bank_all``).

``make pin-margins`` on these layouts: ``spi_miso`` +0.069 ns (valid 5.931
ns after ``spi_sck`` falls), and the GPIO output share +0.308 ns at
``gpio[10]`` (5.692 ns from the register's clock pin to the pin).

Own checks at 4872007
---------------------

``make -k own-checks`` at 4872007 on these layouts, with the sign-off
folders of ``signoff_rerun_14`` under ``build/signoff``:

they gave the results of ``clean_run_12``. The scan shift and flush of both
levels (2 chains of 1,172 bits; 8 chains of 10,655 bits), the TopMetal2
spacing check, the antenna check of both merged GDS, the clock slew check,
flat timing in every mode at every corner, the power targets, utilization
48.9%, the pinout table, the correlation of flow and sign-off (block within
1 ps, chip within 12 ps at 80 endpoints each), the BSDL and the gate-level
JTAG check on the final netlist all passed. The clock tree check failed as
before (``signoff/pending``), so the make ended with exit code 2:

.. code-block:: text

   FAIL: func/slow: skew of chip 0.424 ns over its 0.150 ns
   FAIL: func/slow: unshared path of chip 2.519 ns over its 1.000 ns
   FAIL: func/slow: unshared path of gpio west 1.472 ns over its 1.000 ns
   FAIL: func/slow: skew of gpio east 0.220 ns over its 0.150 ns
   FAIL: func/slow: unshared path of gpio east 2.014 ns over its 1.000 ns
   FAIL: func/slow: unshared path of gpio north 1.879 ns over its 1.000 ns
   FAIL: func/fast: skew of chip 0.334 ns over its 0.150 ns
   FAIL: func/fast: unshared path of chip 1.217 ns over its 1.000 ns
   FAIL: func/fast: skew of gpio east 0.150 ns over its 0.150 ns

.. code-block:: text

   idle over full load             8.0% (target <= 15%)
   two blocks over full load      44.6% (target <= 45%)
   fixed power over full load      6.5% (target <= 7%)
   flops behind clock gates       99.2% (target >= 90%)

The standard-cell power of the three workloads is 42.943, 19.156 and 3.416
mW, as in ``clean_run_12``; ``make doc-power`` wrote ``doc/power.rst`` for
this run.

Seven blocks
------------

The runs of the bench built at seven blocks that show the case and its
mend are in ``runs/engine_model.rst`` (section "The seven-block case at the
pins"). ``make test-blocks`` at 4872007 passed at six and seven blocks, and
``make test-blocks-5`` at five. A synthesis of the chip at seven blocks
(``-parameter NUM_BLOCKS=7``, the five-block chip's constraints, the block
views of this run, three threads) gave 29,840 cells and a setup estimate
1.922 ns short of the 7.5 ns clock, at a bank arbiter's priority mask from a
stream's buffer count through its block's offer; from 5386b97 the same
synthesis gave 29,005 cells and 2.073 ns short on the same kind of path. No
layout of six or seven blocks was made.
