Clean run 6: the clock tree change
==================================

The clock tree change of review finding R42 (bank clock taps, tree builder
bounded by the specification's 0.15 ns skew) moved the chip's layout, so
the figures of the README were taken again from a clean run: ``git
clone`` of main, ``build`` linked to an empty folder, then ``time make
signoff`` with ``NUM_CORES=6``. The block's layout is the same as in
``release_1_0``, since nothing that builds it changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``clean_try_5``
     - 0ceb2b0
     - 124 minutes. Block SIGNOFF PASS, 29 checks. Chip SIGNOFF FAIL on
       ``antenna``: ``u_engine.g_block[1].u_link.link_data[18]`` on Metal3
       at ``g_block[1].u_block/xfr_dn_data[18]``, ratio 392.48 against
       200, which the router's own check had passed (review finding R43).
       Open besides: ``spi_miso`` -0.037 ns and the pad load, as before;
       28 checks passed. Own checks as in ``clean_run_6`` below.
   * - ``clean_run_6``
     - bda1dfa
     - the run recorded below

The block's layout and views are the same as in ``release_1_0``
(``rebuilt`` passes on the committed views), and the chip's layout is
that of ``clean_try_5`` with the antenna repair of R43: its setup, hold,
cell area, wire length and power figures equal those of ``clean_try_5``.

The clean run
-------------

``git clone`` of main at bda1dfa, ``build`` linked to an empty folder,
then ``time make signoff`` (started 16:44 UTC, log kept outside the
repository). Both levels' flows to GDS took about 45 minutes, the block's
sign-off about 6 and the chip's about 22 (LVS ended at 1,330 s).

Block: SIGNOFF PASS, 29 checks:

.. code-block:: text

   signoff 1.6d: udb_block (block, ihp-sg13g2); logs in /var/cache/udb_clean3/signoff/udb_block
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 4 s
   PASS  structure    6 of 6 items passed, 5 s
   PASS  antenna      1 of 1 items passed, 9 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  crossings    4 of 4 items passed, 15 s
   PASS  parasitics   3 of 3 items passed, 19 s
   PASS  corners      12 of 12 items passed, 22 s
   PASS  electrical   19 of 19 items passed, 22 s
   PASS  slack        42 of 42 items passed, 24 s
   PASS  equiv        5 of 5 items passed, 24 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  exceptions   3 of 3 items passed, 44 s
   PASS  constrained  19 of 19 items passed, 44 s
   PASS  clocks       10 of 10 items passed, 44 s
   PASS  sdc          20 of 20 items passed, 44 s
   PASS  rtl          5 of 5 items passed, 110 s
   PASS  lvs          8 of 8 items passed, 133 s
   PASS  routing      6 of 6 items passed, 146 s
   PASS  bench        15 of 15 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  power        3 of 3 items passed, 209 s
   PASS  ir           2 of 2 items passed, 224 s
   PASS  drc          3 of 3 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 342 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults

Chip: SIGNOFF OPEN, 29 checks pass, none fails, two open on the pending
list (report lines shortened at the bracket that quotes the pending
reason):

.. code-block:: text

   signoff 1.6d: udb_chip (block, ihp-sg13g2); logs in /var/cache/udb_clean3/signoff/udb_chip
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  crossings    18 of 18 items passed, 57 s
   PASS  grid         11 of 11 items passed, 71 s
   PASS  bench        17 of 17 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 95 s
   OPEN  electrical   13 of 19 items passed, 98 s
           fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/func/typ_1p20V_25C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/func/fast_1p32V_m40C: 33 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/shift/slow_1p08V_125C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad 1.035e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/shift/typ_1p20V_25C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad 1.033e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/shift/fast_1p32V_m40C: 34 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04) [open:  ...]
   PASS  corners      12 of 12 items passed, 100 s
   OPEN  slack        41 of 42 items passed, 101 s
           fail output_setup/func/slow_1p08V_125C: -0.036803 ns (at least 0), u_spi.miso$_DFF_NP0_/Q to spi_miso; 1 of 35 endpoints miss, by 0.0368 ns in all [open:  ...]
   PASS  macros       11 of 11 items passed, 111 s
   PASS  clocks       16 of 16 items passed, 148 s
   PASS  constrained  19 of 19 items passed, 148 s
   PASS  sdc          24 of 24 items passed, 149 s
   PASS  exceptions   3 of 3 items passed, 149 s
   PASS  rtl          6 of 6 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  gatesim      24 of 24 items passed, 274 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  ir           2 of 2 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  lvs          24 of 24 items passed, 1330 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN udb_chip (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults

Figures of the chip's sign-off: setup at slow in ``func`` +0.047 ns on
the GPIO bound (``gpio[23]`` to its first stage) and -0.037 ns on
``spi_miso``; hold +0.136 ns at fast; scan shift setup +0.77 ns at slow
(``jtag_tdo``); IR drop 0.345% at 44.55 mW on ``VDD`` (block 0.050% at
3.35 mW, both levels 0.494% at 1.25 times full load); 19,567 logic cells;
cell area 620,580 um2; wire length 3.29e6 um.

Own checks
----------

``make -k own-checks`` in the same run, on the signed-off layouts of both
levels (the block's netlist and SPEF read for each of its five copies):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift and flush, block
     - PASS
     - 2 chains, 1,172 scan bits
   * - scan shift and flush, chip
     - PASS
     - 8 chains, 10,615 scan bits
   * - TopMetal2 spacing
     - PASS
     - clean
   * - clock slew
     - PASS
     - no clock-path limit set beyond sign-off's
   * - clock tree
     - FAIL (pending)
     - ``func`` slow: chip skew 0.396 ns, unshared 2.299 ns (0.15, 1.0);
       GPIO sides 0.144, 0.164, 0.129 ns of skew and 1.85 to 2.06 ns
       unshared; blocks 0.118 and 0.769 ns. ``func`` fast: only the chip's
       skew, 0.170 ns. ``shift`` passes (pad registers at most 3.43 ns,
       against 3.56 ns)
   * - flat timing
     - FAIL (pending)
     - only ``spi_miso``, -0.037 ns at ``func`` slow; every scene within
       9 ps of the chip's sign-off
   * - power of the workloads
     - PASS
     - full load 41.432 mW, two blocks 18.549 mW (44.8%), idle 3.265 mW
       (7.9%), fixed power 6.3%, flops behind gates 99.2%
   * - utilization
     - PASS
     - 47.9% of the chip's core
   * - pinout
     - PASS
     - all 64 pads agree with the integration notes' table
   * - correlation
     - FAIL (pending)
     - chip: every endpoint within 11 ps; block: registers within 20 ps,
       chain ports 95 ps at slow and 39 ps at fast
   * - BSDL
     - PASS
     - ``doc/udb_chip.bsd`` is what ``scripts/bsdl.py`` writes
   * - JTAG gate simulation
     - PASS
     - IDCODE, BYPASS, SAMPLE, PRELOAD, EXTEST and MBIST of 8 banks on the
       chip's final netlist, in the BSDL's order

Flat timing against the chip's sign-off, worst slack of each scene (ns):

.. code-block:: text

   mode     corner     setup_ns      hold_ns own_setup_ns  own_hold_ns
   func     slow         -0.037        0.374       -0.037        0.374
   func     typ           0.441        0.227        0.441        0.236
   func     fast          0.705        0.132        0.705        0.136
   shift    slow          0.772        0.374        0.772        0.374
   shift    typ           4.100        0.227        4.100        0.236
   shift    fast          5.865        0.132        5.865        0.136

Clock tree, ``func`` at the slow corner (ns, without derates):

.. code-block:: text

   group          clock   pins    min    max   mean   skew  levels  gates branch unshared
   chip           clk     3845  2.864  3.260  2.995  0.396   16-21  1.920  0.961    2.299
   block 0        clk     1172  2.802  2.920  2.848  0.118   17-18  1.485  2.151    0.769
   gpio west      clk      192  2.842  2.986  2.937  0.144   17-19  2.341  1.133    1.853
   gpio east      clk      192  2.861  3.024  2.972  0.164   17-19  2.381  0.961    2.063
   gpio north     clk      128  2.861  2.991  2.957  0.129   18-19  2.402  0.961    2.030
   banks          clk        8  2.110  2.319  2.272  0.208   12-13  2.092  1.169    1.150

Changes from release 1.0
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - clean_run_6
   * - chip verdict
     - SIGNOFF OPEN, 29 pass, open slack and electrical
     - same
   * - ``spi_miso`` at slow
     - -0.033 ns
     - -0.037 ns
   * - GPIO bound at slow
     - +0.046 ns (the README gave +0.067 ns, which was not the report's
       figure)
     - +0.047 ns
   * - chip hold at fast
     - +0.138 ns
     - +0.136 ns
   * - scan shift setup at slow
     - +1.24 ns
     - +0.77 ns, the TDO output, whose ``tck`` tree now starts later
   * - IR drop at full load
     - chip 0.344% at 43.84 mW, 0.493% both levels at 1.25x
     - chip 0.345% at 44.55 mW, 0.494% both levels at 1.25x
   * - idle, two blocks, fixed, gated flops
     - 7.2%, 44.4%, 6.0%, 99.2%
     - 7.9%, 44.8%, 6.3%, 99.2%
   * - cell area, wire length
     - 616,413 um2, 3.28e6 um
     - 620,580 um2, 3.29e6 um
   * - clock tree at slow, chip skew and unshared path
     - 0.949 and 2.599 ns
     - 0.396 and 2.299 ns
   * - clock tree at slow, GPIO sides' skew
     - 0.247, 0.560, 0.605 ns
     - 0.144, 0.164, 0.129 ns
   * - bank leads over their wrappers at slow
     - 0.76 to 1.18 ns
     - 0.65 to 0.86 ns
   * - correlation
     - chip within 9 ps, block chain ports 95 ps
     - chip within 11 ps, block chain ports 95 ps
