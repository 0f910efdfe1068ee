Whole sign-off of both levels
=============================

The sign-off command was run whole on each level, the block first
(``signoff run signoff/udb_block.toml``, run ``block_signoff_3``) and then
the chip (``signoff run signoff/udb_chip.toml --record``, runs
``chip_signoff_3`` and ``chip_signoff_4``). The block's layout is the ECO variant of its routed
database from commit 0ae37be, unchanged since, and the testbench is that of
commit 4c50fec. The chip's layout was rebuilt at commit b7a53f0 from the RTL
of commit 393029a for ``chip_signoff_3``, and repaired again for
``chip_signoff_4`` by the ECO session on sign-off's extraction (commit
70ceae3), with seal ring and fill in ``build/udb_chip/final/udb_chip.gds``. The figures are in
``runs/signoff.csv``.

Block
-----

The block is signed off (SIGNOFF PASS, 28 checks). Setup slack is +0.035 ns
and hold slack +0.083 ns over both modes and all three corners, DRC and LVS
are clean, the static IR drop inside the block is 0.010%, and the mutants
catch 28 of 30 against 26.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 1 s
   N/A   macros       the layout holds no macro
   PASS  structure    6 of 6 items passed, 5 s
   PASS  placement    3 of 3 items passed, 5 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  antenna      1 of 1 items passed, 12 s
   PASS  crossings    4 of 4 items passed, 15 s
   PASS  parasitics   3 of 3 items passed, 19 s
   PASS  corners      12 of 12 items passed, 20 s
   PASS  electrical   19 of 19 items passed, 20 s
   PASS  slack        42 of 42 items passed, 21 s
   PASS  equiv        5 of 5 items passed, 23 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  rtl          5 of 5 items passed, 42 s
   PASS  constrained  19 of 19 items passed, 44 s
   PASS  exceptions   3 of 3 items passed, 44 s
   PASS  clocks       10 of 10 items passed, 44 s
   PASS  sdc          20 of 20 items passed, 44 s
   PASS  lvs          8 of 8 items passed, 157 s
   PASS  routing      6 of 6 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  power        3 of 3 items passed, 215 s
   PASS  bench        15 of 15 items passed, 215 s
   PASS  drc          3 of 3 items passed, 260 s
   PASS  ir           2 of 2 items passed, 260 s
   PASS  gatesim      24 of 24 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 345 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS udb_block: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Chip
----

The chip passes 27 checks of ``chip_signoff_4`` and fails none. Three stay
open, each with its row in ``signoff/pending``:

* slack: ``spi_miso`` misses by 0.034 ns at the slow corner, and the 32
  GPIO synchronizer first stages miss hold in shift by up to 2.90 ns.
  Every other setup and hold check of both modes is met (function setup
  +0.52 ns at typical and +0.76 ns at fast, function hold +0.044 ns at
  fast, shift setup +0.56 ns at slow).
* electrical: the output pads drive 10.35 pF, the board's 10 pF and their
  bond pad, beyond the range of their delay tables (10 pF).
* size: 19,363 logic cells against 18,000.

The checks that pass include the testbench, coverage (99.0% of lines and
94.4% of branches), mutants (28 of 30 and 15 of 20), the gate simulation
of every run on the final netlist (the MBIST of every bank and the IDCODE
read among them), equivalence with the RTL, crossings, clocks, DRC with the
density rules, LVS, power (11.23 mW), the IR drop (0.151%), levels and the
two goals of the specification (2.0 bytes per cycle per block, no
underrun).

``chip_signoff_3``, on the layout before the last ECO session, had failed
slack on one more path: a channel select register reached GPIO group 3's
gate 0.488 ns late at the slow corner, through a long channel line that
the function ECO had routed again and timed on the router's estimate, and
which the flow's own extraction also read on time. The session on
sign-off's SPEF of that layout repaired it in 29 nets, and removed eight
clock tree leaf buffers that the bank clock moves had left without loads.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 4 s
           fail cells: 19363 cells (at most 18000), buffers and ties aside; 12000 planned [open: 19,363 logic cells at synthesis against 18,000, 1.6 time
   PASS  design       14 of 14 items passed, 6 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  crossings    18 of 18 items passed, 74 s
   PASS  grid         11 of 11 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 90 s
   OPEN  electrical   13 of 19 items passed, 92 s
           fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/
           fail capacitance/func/typ_1p20V_25C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/pa
           fail capacitance/func/fast_1p32V_m40C: 33 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.u
           fail capacitance/shift/slow_1p08V_125C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad
           fail capacitance/shift/typ_1p20V_25C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad 1.
           fail capacitance/shift/fast_1p32V_m40C: 34 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.
   OPEN  slack        38 of 42 items passed, 97 s
           fail output_setup/func/slow_1p08V_125C: -0.034316 ns (at least 0), u_spi.miso$_DFF_NP0_/Q to spi_miso; 1 of 35 endpoints miss, by 0.03432 ns i
           fail hold/shift/slow_1p08V_125C: -2.8992 ns (at least 0), gpio[14] to u_gpio.g_sync[14].u_sync.first_stage$_DFF_PP0_/D; 32 of 15955 endpoints
           fail hold/shift/typ_1p20V_25C: -1.8528 ns (at least 0), gpio[16] to u_gpio.g_sync[16].u_sync.first_stage$_DFF_PP0_/D; 32 of 15955 endpoints mi
           fail hold/shift/fast_1p32V_m40C: -1.285 ns (at least 0), gpio[16] to u_gpio.g_sync[16].u_sync.first_stage$_DFF_PP0_/D; 32 of 15955 endpoints m
   PASS  corners      12 of 12 items passed, 99 s
   PASS  bench        17 of 17 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  macros       11 of 11 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 150 s
   PASS  exceptions   3 of 3 items passed, 151 s
   PASS  constrained  19 of 19 items passed, 152 s
   PASS  sdc          24 of 24 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 280 s
   PASS  power        4 of 4 items passed, 337 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  ir           2 of 2 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 568 s
   PASS  drc          3 of 3 items passed, 1078 s
   PASS  lvs          24 of 24 items passed, 1331 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN udb_chip (not signed off): 27 passed; open: size, slack, electrical; not applicable: frozen, rebuilt, faults, record
