Clean run 7: the MISO path
==========================

The MISO path change of review findings R28 and R44 (``runs/miso.rst``)
moved the chip's layout, so the figures of the README were taken again
from a clean run: ``git clone`` of main at 22f4812, ``build`` linked to an
empty folder, then ``time make signoff`` with ``NUM_CORES=6`` (started
20:20 UTC, 135.6 minutes, log kept outside the repository). Nothing that
builds the block changed since ``clean_run_6``, and its layout and figures
are the same. ``make signoff`` ended with an error because two of the
project's own checks fail (below); both levels' sign-off, the power report
and the hand-off ran to their end.

Block: SIGNOFF PASS, 29 checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 5 s
   PASS  structure    6 of 6 items passed, 7 s
   PASS  antenna      1 of 1 items passed, 10 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  crossings    4 of 4 items passed, 18 s
   PASS  parasitics   3 of 3 items passed, 21 s
   PASS  corners      12 of 12 items passed, 23 s
   PASS  electrical   19 of 19 items passed, 24 s
   PASS  slack        42 of 42 items passed, 25 s
   PASS  equiv        5 of 5 items passed, 27 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  exceptions   3 of 3 items passed, 48 s
   PASS  clocks       10 of 10 items passed, 48 s
   PASS  constrained  19 of 19 items passed, 48 s
   PASS  rtl          5 of 5 items passed, 50 s
   PASS  sdc          20 of 20 items passed, 50 s
   PASS  lvs          8 of 8 items passed, 170 s
   PASS  routing      6 of 6 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  bench        15 of 15 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 323 s
   PASS  drc          3 of 3 items passed, 339 s
   PASS  power        3 of 3 items passed, 362 s
   PASS  ir           2 of 2 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 444 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_steady_from_ns=1.874e+05 bench_steady_to_ns=2.6996e+05 bench_stream_bytes_per_cycle=10 bench_stream_blocks=5 bench_stream_underruns=0 bench_cycles=63793 synth_cells=5794 die_area_um2=2.375e+05 core_area_um2=2.2825e+05 cell_area_um2=1.3993e+05 wire_length_um=4.1514e+05 power_mw=3.3534 period_ns=7.5 setup_slack_ns=0.035377 hold_slack_ns=0.10236 timed_endpoints=9710 exceptions=0 excepted_endpoints=0
   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults

Chip: SIGNOFF OPEN, 30 checks pass, none fails, one open on the pending
list, the pad load (report lines shortened at the bracket that quotes the
pending reason):

.. code-block:: text

   signoff 1.6d: udb_chip (block, ihp-sg13g2); logs in /var/cache/udb_clean4/signoff/udb_chip
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  crossings    18 of 18 items passed, 93 s
   PASS  grid         11 of 11 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 119 s
   OPEN  electrical   13 of 19 items passed, 120 s
           fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/func/typ_1p20V_25C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/func/fast_1p32V_m40C: 33 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/shift/slow_1p08V_125C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad 1.035e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/shift/typ_1p20V_25C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad 1.033e+04 fF (at most 1e+04) [open:  ...]
           fail capacitance/shift/fast_1p32V_m40C: 34 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04) [open:  ...]
   PASS  corners      12 of 12 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 180 s
   PASS  constrained  19 of 19 items passed, 182 s
   PASS  sdc          24 of 24 items passed, 184 s
   PASS  exceptions   3 of 3 items passed, 184 s
   PASS  macros       11 of 11 items passed, 227 s
   PASS  rtl          6 of 6 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 352 s
   PASS  power        4 of 4 items passed, 516 s
   PASS  routing      6 of 6 items passed, 559 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  lvs          24 of 24 items passed, 1866 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

Figures of the chip's sign-off: setup at slow in ``func`` +0.040 ns
(``g_block[1]``'s ``chn_out[5]`` to ``g_block[3]``'s ``chn_in[17]``),
+0.048 ns on the GPIO bound (``gpio[23]`` to its first stage) and
+0.062 ns on ``spi_miso``; hold +0.138 ns at fast; scan shift setup
+0.73 ns at slow; IR drop 0.345% at 44.65 mW on ``VDD`` (block 0.050% at
3.35 mW, both levels 0.494% at 1.25 times full load); 19,567 logic cells;
cell area 622,825 um2; wire length 3.33e6 um.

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
     - ``func`` slow: chip skew 0.359 ns, unshared 2.285 ns (0.15, 1.0);
       GPIO sides 0.148, 0.168, 0.125 ns of skew and 1.88 to 2.11 ns
       unshared; blocks 0.118 and 0.769 ns. ``func`` fast: the chip's
       skew 0.212 ns and unshared path 1.029 ns. ``shift`` passes (pad
       registers at most 3.51 ns, against 3.56 ns)
   * - flat timing
     - PASS
     - every scene met; each within 11 ps of the chip's sign-off
   * - power of the workloads
     - PASS
     - full load 41.544 mW, two blocks 18.600 mW (44.8%), idle 3.286 mW
       (7.9%), fixed power 6.3%, flops behind gates 99.2%
   * - utilization
     - PASS
     - 48.0% of the chip's core
   * - pinout
     - PASS
     - all 64 pads agree with the integration notes' table
   * - correlation
     - FAIL (pending)
     - chip: every endpoint within 3 ps; block: registers within 20 ps,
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
   func     slow          0.040        0.364        0.040        0.364
   func     typ           0.442        0.227        0.442        0.238
   func     fast          0.706        0.132        0.706        0.138
   shift    slow          0.735        0.364        0.735        0.364
   shift    typ           4.171        0.227        4.171        0.238
   shift    fast          5.906        0.132        5.906        0.138

Clock tree, ``func`` at the slow corner (ns, without derates):

.. code-block:: text

   group          clock   pins    min    max   mean   skew  levels  gates branch unshared
   chip           clk     3845  2.851  3.210  2.991  0.359   16-21  1.917  0.925    2.285
   block 0        clk     1172  2.783  2.901  2.829  0.118   17-18  1.466  2.133    0.769
   gpio west      clk      192  2.833  2.982  2.932  0.148   17-19  2.328  1.107    1.875
   gpio east      clk      192  2.865  3.032  2.966  0.168   17-19  2.370  0.925    2.108
   gpio north     clk      128  2.864  2.989  2.944  0.125   18-19  2.387  0.925    2.064
   banks          clk        8  2.120  2.355  2.281  0.236   12-13  2.097  1.158    1.198

Changes from clean run 6
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean_run_6 (bda1dfa)
     - clean_run_7 (22f4812)
   * - chip verdict
     - SIGNOFF OPEN, 29 pass, open slack and electrical
     - SIGNOFF OPEN, 30 pass, open electrical
   * - ``spi_miso`` at slow
     - -0.037 ns
     - +0.062 ns
   * - worst setup at slow, ``func``
     - -0.037 ns (``spi_miso``); +0.047 ns GPIO bound
     - +0.040 ns (block to block over the channel); +0.048 ns GPIO bound
   * - chip hold at fast
     - +0.136 ns
     - +0.138 ns
   * - scan shift setup at slow
     - +0.77 ns
     - +0.73 ns
   * - IR drop at full load
     - chip 0.345% at 44.55 mW, 0.494% both levels at 1.25x
     - chip 0.345% at 44.65 mW, 0.494% both levels at 1.25x
   * - idle, two blocks, fixed, gated flops
     - 7.9%, 44.8%, 6.3%, 99.2%
     - 7.9%, 44.8%, 6.3%, 99.2%
   * - cell area, wire length
     - 620,580 um2, 3.29e6 um
     - 622,825 um2, 3.33e6 um
   * - flat timing
     - FAIL on ``spi_miso`` alone
     - PASS
   * - clock tree at slow, chip skew and unshared path
     - 0.396 and 2.299 ns
     - 0.359 and 2.285 ns
   * - clock tree at fast, chip skew and unshared path
     - 0.170 and 0.975 ns
     - 0.212 and 1.029 ns
   * - latest register that samples a pad, ``shift`` slow
     - 3.43 ns
     - 3.51 ns

The logs of the tree step of both runs agree up to the legalization
after the MISO path is rebuilt (the tree builder's part is the same); from
there the repair sessions and routing work on a changed netlist and move
the tree's figures by a few tens of picoseconds: at the fast corner the chip's unshared path is now 0.029 ns
over its budget where it was 0.025 ns under it.
