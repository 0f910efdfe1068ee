Clean run 9: port budgets as the mean arrival
=============================================

``git clone`` of main at 6894da7, ``build`` linked to an empty folder, then
``make signoff`` with ``NUM_CORES=6`` (started 07:03 UTC, 67.8 minutes, log
kept outside the repository), on the machine of ``clean_run_8``. The one
change that builds anything since ``clean_run_8`` is the block's two SDC
files, which read the port budgets as the mean clock arrival, a number, in
a timing session of one corner (Flow against sign-off timing, section on
port budgets as the mean arrival).

The layouts are those of ``clean_run_8``: the block's synthesized netlist,
its placement (the flow's checksum of the placed database), its views and
the chip's final DEF are byte for byte the same, and the chip's GDS differs
only in the dates of its header. The chip's sign-off figures are all equal
to ``clean_run_8``'s. The block's sign-off figures differ only in hold and
shift setup slack, as the new reading of its port budgets moves them.
``make signoff`` ended with an error because the clock tree check fails, as
before; both sign-offs, the power report and the hand-off ran to their end.

Sign-off
--------

Block: SIGNOFF PASS, 29 checks. Chip: SIGNOFF OPEN, 30 checks pass, none
fails, and electrical stays open on the pad load of its pending row:

.. code-block:: text

   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults
   OPEN  electrical   13 of 19 items passed, 65 s
           fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), ...
   PASS  lvs          24 of 24 items passed, 621 s
   PASS  drc          3 of 3 items passed, 750 s
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The block's figures that moved, ``clean_run_8`` against this run, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean_run_8``
     - ``clean_run_9``
   * - setup slack, ``func`` slow and fast
     - 0.035377, 0.383861
     - 0.035379, 0.383862
   * - hold slack, ``func`` slow, typical and fast
     - 0.335374, 0.191248, 0.102363
     - 0.352789, 0.201438, 0.119931
   * - setup slack, ``shift`` slow, typical and fast
     - 26.430719, 27.680278, 28.428083
     - 26.478016, 27.709845, 28.447584

Outputs now capture at the mean arrival and inputs launch from it, not
from the reference register's derated arrival; the worst hold paths are
inputs, which gain the derate on that register's clock path (5% of 0.946
ns at slow, 5% of 0.390 ns at fast).

Own checks
----------

``make -k own-checks`` in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift and flush, block and chip
     - PASS
     - 2 chains and 1,172 bits; 8 chains and 10,615 bits
   * - TopMetal2 spacing
     - PASS
     - clean
   * - antenna ratios in both GDS
     - PASS
     - no violation at either level
   * - clock slew
     - PASS
     - no clock-path limit set beyond sign-off's
   * - clock tree
     - FAIL (pending)
     - ``func`` slow: chip skew 0.359 ns, unshared 2.285 ns; GPIO sides
       0.148 to 0.168 ns and 1.875 to 2.108 ns; blocks within.
       ``func`` fast: chip 0.212 and 1.029 ns. ``shift`` passes
   * - flat timing
     - PASS
     - every mode and corner met
   * - power of the workloads
     - PASS
     - full load 41.544 mW, two blocks 18.600 mW, idle 3.286 mW
   * - utilization
     - PASS
     - 48.0% of the chip's core
   * - pinout, BSDL, JTAG gate simulation
     - PASS
     - 64 pads; ``doc/udb_chip.bsd`` as generated; every instruction on the
       final netlist
   * - correlation
     - PASS
     - block: 80 endpoints, largest difference 0.001 ns (0.095 ns on the
       chain ports in ``clean_run_8``); chip: 80 endpoints, largest
       difference 0.003 ns

The block's correlation table begins:

.. code-block:: text

   mode   corner check   flow_ns signoff_ns  diff_ns  endpoint
   func   slow   setup     0.035      0.035   -0.000  msb_zero_out
   func   slow   setup     0.041      0.041   -0.000  msb_carry_out
   func   slow   setup     0.113      0.113   -0.000  msb_shift_out
   func   slow   setup     0.276      0.276    0.000  pal_arrays[0].u_pal.macrocells[3]$_DFF_PN0_/D
   func   slow   hold      0.353      0.353    0.000  msb_eq1_out

CI
--

``.ci/run`` on a fresh clone of 6894da7 with an empty ``HOME`` passed in
8.6 minutes, beside this run.

Repeat at 77a6f9b
-----------------

Commit 77a6f9b shortened the comment above the port budgets in both of the
block's SDC files and changed nothing else. ``make signoff`` from a clean
checkout of it into an empty build folder (started 08:24 UTC, 64.5
minutes) gave the same final chip DEF and every sign-off figure of this run
except the benches' run times. The own checks gave the same results,
correlation passing at both levels and the clock tree check failing as
above. The power report in ``doc/power.rst`` comes from this repeat.

Second repeat at 1c71e09
------------------------

Commit 1c71e09 added the settings of the fourth clock tree attempt, all
off by default (Fourth attempt, in the clock tree record). ``make signoff``
from a clean checkout of it into an empty build folder (started 10:44 UTC,
69 minutes with a CI run beside it) gave the same synthesized netlists,
placement, tree database and final DEF of both levels as the first repeat,
and the same verdicts: block SIGNOFF PASS (29), chip SIGNOFF OPEN (30 pass,
electrical open). The own checks gave the same tables for the clock tree,
flat timing and power, and fail only on the clock tree check, as above.
