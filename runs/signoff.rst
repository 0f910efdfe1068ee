Whole sign-off of both levels
=============================

The sign-off command was run whole on each level, the block first
(``signoff run signoff/udb_block.toml --record``, run ``block_signoff_4``)
and then the chip (``signoff run signoff/udb_chip.toml --record``, run
``chip_signoff_8``). The block's layout is the ECO variant of its routed
database repaired on its corner extractions at commit a3ce9f3, with the
views committed at 0de9076. The chip's layout was rebuilt from the RTL of
commit 9e3129c and repaired at commit 80ef3cf, with seal ring and fill in
``build/udb_chip/final/udb_chip.gds``. The figures are in
``runs/signoff.csv``, and the runs before these in ``runs/runs.csv``.

Block
-----

The block is signed off (SIGNOFF PASS, 28 checks). Setup slack is +0.035 ns
and hold slack +0.090 ns over both modes and all three corners, DRC and LVS
are clean, the committed views equal a fresh build, the static IR drop is
0.050% at 3.35 mW of full load, and the mutants catch 28 of 30.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 5 s
   PASS  structure    6 of 6 items passed, 6 s
   PASS  antenna      1 of 1 items passed, 13 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  crossings    4 of 4 items passed, 19 s
   PASS  parasitics   3 of 3 items passed, 22 s
   PASS  corners      12 of 12 items passed, 23 s
   PASS  electrical   19 of 19 items passed, 23 s
   PASS  equiv        5 of 5 items passed, 27 s
   PASS  slack        42 of 42 items passed, 27 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  rtl          5 of 5 items passed, 57 s
   PASS  exceptions   3 of 3 items passed, 59 s
   PASS  clocks       10 of 10 items passed, 59 s
   PASS  constrained  19 of 19 items passed, 59 s
   PASS  sdc          20 of 20 items passed, 60 s
   PASS  lvs          8 of 8 items passed, 96 s
   PASS  routing      6 of 6 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  bench        15 of 15 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  power        3 of 3 items passed, 284 s
   PASS  drc          3 of 3 items passed, 289 s
   PASS  ir           2 of 2 items passed, 300 s
   PASS  mutants      2 of 2 items passed, 376 s
   N/A   levels       no macro is a hardened block with a gds and no netl
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not co
   SIGNOFF PASS udb_block: 28 passed; not applicable: frozen, macros, levels, goals, faults, record

Chip
----

The chip passes 28 checks of ``chip_signoff_8`` and fails none. Two stay
open, each with its row in ``signoff/pending``:

* slack: ``spi_miso`` misses by 0.041 ns at the slow corner. Every other
  setup and hold check of both modes is met: hold +0.137 ns at fast, shift
  setup +1.27 ns at slow, shift hold at every pad input, and the 1.5 ns
  bound from each GPIO pin by +0.050 ns.
* electrical: the output pads drive 10.35 pF, the board's 10 pF and their
  bond pad, beyond the 10 pF range of their delay tables.

The checks that pass include the testbench, coverage, mutants (28 of 30 and
15 of 20), the gate simulation of every run on the final netlist,
equivalence with the RTL, crossings, clocks, routing, DRC with the density
rules, LVS, power (44.18 mW over the full-load window), the IR drop
(0.359% from the twelve core supply pads' straps), size (19,557 logic
cells), levels and the goals.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  crossings    18 of 18 items passed, 86 s
   PASS  grid         11 of 11 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 101 s
   OPEN  electrical   13 of 19 items passed, 103 s
   PASS  corners      12 of 12 items passed, 107 s
   OPEN  slack        41 of 42 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  bench        17 of 17 items passed, 134 s
   PASS  macros       11 of 11 items passed, 161 s
   PASS  clocks       16 of 16 items passed, 166 s
   PASS  constrained  19 of 19 items passed, 167 s
   PASS  exceptions   3 of 3 items passed, 167 s
   PASS  sdc          24 of 24 items passed, 167 s
   PASS  rtl          6 of 6 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 331 s
   PASS  power        4 of 4 items passed, 460 s
   PASS  routing      6 of 6 items passed, 512 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  lvs          24 of 24 items passed, 1813 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compare
   SIGNOFF OPEN udb_chip (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record
