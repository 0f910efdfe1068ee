Clean run 12: the layouts of clean run 11 rebuilt on a new machine, and a sign-off with the test of chip survivor 96
=================================================================================================================

``git clone`` of main at 5c15e9a into ``/var/cache``, ``build`` linked to an
empty folder, then ``make signoff`` with ``NUM_CORES=8`` (started 04:47
UTC, on a machine that had replaced the one of ``clean_run_11``). The RTL,
constraints and flow are those of ``clean_run_11`` (a0455a6); only records
and the testbench changed between the two commits.

Layout
------

Every figure of the flow came out as in ``clean_run_11``: the block closed
with +0.063 ns of setup at slow and +0.108 ns of hold at fast, and the chip
after its ECO with ``func`` +0.039 ns and ``shift`` +1.154 ns at slow and
+0.133 ns of hold at fast.

.. code-block:: text

   eco_extracted: before   worst slack max 0.032   (first pass)
   eco_extracted: before   worst slack max 0.039   (second pass)
   6_final_slow_eco        worst slack max 0.039
   6_final_slow_shift_eco  worst slack max 1.154

Sign-off in the run
-------------------

The clone lies outside the project's folder, so sign-off found no locked
limits to compare (``lock`` not applicable). Otherwise both verdicts were
those of ``signoff_rerun_11``:

.. code-block:: text

   SIGNOFF PASS udb_block: 28 passed; not applicable: lock, frozen, macros, levels, goals, faults
   SIGNOFF OPEN udb_chip (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

``make pin-margins`` on this build: ``spi_miso`` +0.069 ns (valid 5.931 ns
after ``spi_sck`` falls), and the GPIO output share +0.308 ns at
``gpio[10]`` (5.692 ns from the register's clock pin to the pin).

Second sign-off
---------------

At commit a8db9cd, whose testbench adds ``check_claimed_lap_end`` to
``+test=circular`` (for chip survivor 96) and a round with +one_bank_all
that ``make test-blocks`` runs, both levels were signed off on this run's
layouts in the project's folder, each with its own ``--out``, block first
(``signoff_rerun_12``):

.. code-block:: text

   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The chip's electrical check stays open on the pad load of
``signoff/pending`` alone (33 pins over the pads' 10 pF in ``func``, 34 in
``shift``, the worst at 10.35 pF). The mutation draws: block 27 of 30
(control logic 20 of 20; survivors 3, 16 and 28, as recorded in
``runs/mutants.rst``), chip 29 of 30 (control logic 20 of 20; survivor 9,
as recorded). Mutant 96 of the chip, which survived in ``signoff_rerun_11``,
is caught by ``+test=circular``. The main figures equal those of
``runs/signoff.csv`` (record 20 of 20 and 23 of 23); the workload still runs
145,662 cycles.

Third sign-off
--------------

At commit 63720cd, whose testbench adds ``check_direction_race`` and
``check_capture_direction_race`` to ``+test=two_blocks``, both levels were
signed off again on this run's layouts in the same way
(``signoff_rerun_13``):

.. code-block:: text

   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

Electrical stays open on the pad load alone. The mutation draws are those
of ``signoff_rerun_12`` (block 27 of 30, chip 29 of 30, control logic 20
of 20 at both). The chip's testbench runs took 66 s in all, against 46 s
in ``signoff_rerun_12``; sign-off notes that over 40 s makes its gate-level
and mutation checks slow.

Own checks
----------

``make -k own-checks`` in the run gave the results of ``clean_run_11``: the
scan shift and flush of both levels (2 chains of 1,172 bits; 8 chains of
10,655 bits), the TopMetal2 spacing check, the antenna check of both merged
GDS, the clock slew check, flat timing in every mode at every corner, the
power targets, utilization 48.9%, the pinout table, the correlation of flow
and sign-off (block within 1 ps, chip within 12 ps at 80 endpoints each),
the BSDL and the gate-level JTAG check on the final netlist all passed. The
clock tree check failed as before (``signoff/pending``):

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
mW, as in ``clean_run_11``, so ``doc/power.rst`` of that run stands.
