Whole sign-off of both levels
=============================

The sign-off command was run whole on each level, the block first
(``signoff run signoff/udb_block.toml --record``) and then the chip
(``signoff run signoff/udb_chip.toml --record``). The block's layout is the
ECO variant of its routed database (commit 0ae37be), and the chip's is the
ECO variant rebuilt from the present RTL with those block views (commit
e9f9b99), with seal ring and fill in ``build/udb_chip/final/udb_chip.gds``.
The figures are in ``runs/signoff.csv``.

Block
-----

Every check passes but the mutants, which caught 25 of 30 against 26. The
survivors and their causes are listed in ``signoff/pending``. Setup slack is
+0.035 ns and hold slack +0.083 ns over both modes and all three corners,
DRC and LVS are clean, and the static IR drop inside the block is 0.010%
against its 0.4% share.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 2 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 6 s
   PASS  structure    6 of 6 items passed, 6 s
   PASS  antenna      1 of 1 items passed, 11 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  crossings    4 of 4 items passed, 15 s
   PASS  parasitics   3 of 3 items passed, 22 s
   PASS  equiv        5 of 5 items passed, 23 s
   PASS  corners      12 of 12 items passed, 23 s
   PASS  electrical   19 of 19 items passed, 24 s
   PASS  slack        42 of 42 items passed, 24 s
   PASS  rtl          5 of 5 items passed, 47 s
   PASS  exceptions   3 of 3 items passed, 50 s
   PASS  clocks       10 of 10 items passed, 50 s
   PASS  constrained  19 of 19 items passed, 50 s
   PASS  sdc          20 of 20 items passed, 50 s
   PASS  lvs          8 of 8 items passed, 91 s
   PASS  routing      6 of 6 items passed, 122 s
   PASS  bench        15 of 15 items passed, 197 s
   PASS  drc          3 of 3 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  power        3 of 3 items passed, 294 s
   PASS  ir           2 of 2 items passed, 309 s
   FAIL  mutants      1 of 2 items passed, 394 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL udb_block (not signed off): 26 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Chip
----

The chip passes 22 checks, among them the testbench, coverage, mutants (26
of 30 and 15 of 20), the gate simulation of every run on the final netlist
(the MBIST of every bank and the IDCODE read among them), crossings, LVS,
power, the IR drop (0.143% against 1.2%) and the two goals of the
specification (2.0 bytes per cycle per block, no underrun). It fails these,
each listed with its cause in ``signoff/pending``:

* size: 19,005 logic cells against 18,000, 1.5 times the planned 12,000.
* slack: ``spi_miso`` misses by 1.43 ns at the slow corner, a GPIO input
  misses by 0.013 ns into the scan input of an output register, and 72
  pad inputs miss hold in shift by up to 2.49 ns.
* clocks: three enable registers of block 0's root gate see 223 ps of
  clock slew at the typical corner against 150 ps.
* electrical: the output pads drive 10.35 pF, the board's 10 pF and their
  bond pad, against the pad cells' 10 pF limit.
* drc: metal density under 25% in the 800 um windows over the blocks, whose
  layout has no fill, GatPoly density of 11.4% against 15%, and 222
  NWell spacing markers along the bank edges.
* rtl and equiv: the run stopped on a scan entry that named the blocks'
  scan inputs as ports. Those inputs are now held at 0 instead, and the
  two checks were run again on their own (see the run table).
* levels: the block's own run is open on its mutants.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  size         1 of 2 items passed, 7 s
           fail cells: 19005 cells (at most 18000), buffers and ties aside; 12000 planned
   PASS  design       14 of 14 items passed, 9 s
   ERROR rtl          0 of 1 items passed, 32 s
           error run: [[inserted]] ports: g_block*.u_block/scan_in* matches no port of the final netlist
   ERROR equiv        0 of 1 items passed, 32 s
           error run: [[inserted]] ports: g_block*.u_block/scan_in* matches no port of the final netlist
   PASS  placement    3 of 3 items passed, 35 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  grid         11 of 11 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  crossings    18 of 18 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 170 s
   FAIL  electrical   13 of 19 items passed, 179 s
           fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
           fail capacitance/func/typ_1p20V_25C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04)
           fail capacitance/func/fast_1p32V_m40C: 33 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04)
           fail capacitance/shift/slow_1p08V_125C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad 1.035e+04 fF (at most 1e+04)
           fail capacitance/shift/typ_1p20V_25C: 34 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.033e+04 fF (at most 1e+04), u_pad_spi_miso.u_cell/pad 1.033e+04 fF (at most 1e+04)
           fail capacitance/shift/fast_1p32V_m40C: 34 pins over; worst g_gpio_pad[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04), g_gpio_pad[10].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04)
   PASS  bench        17 of 17 items passed, 183 s
   PASS  corners      12 of 12 items passed, 184 s
   FAIL  slack        37 of 42 items passed, 186 s
           fail setup/func/slow_1p08V_125C: -0.012752 ns (at least 0), gpio[5] to u_gpio.g_group[1].g_pad[1].out_register$_DFF_PP0_/SCD; 2 of 11161 endpoints miss, by 0.01957 ns in all
           fail output_setup/func/slow_1p08V_125C: -1.427 ns (at least 0), u_spi.miso$_DFF_NP0_/Q to spi_miso; 1 of 35 endpoints miss, by 1.427 ns in all
           fail hold/shift/slow_1p08V_125C: -2.4901 ns (at least 0), gpio[12] to u_gpio.g_sync[12].u_sync.first_stage$_DFF_PP0_/D; 72 of 15912 endpoints miss, by 156.2 ns in all
           fail hold/shift/typ_1p20V_25C: -1.635 ns (at least 0), gpio[12] to u_gpio.g_sync[12].u_sync.first_stage$_DFF_PP0_/D; 72 of 15912 endpoints miss, by 102.2 ns in all
           fail hold/shift/fast_1p32V_m40C: -1.1371 ns (at least 0), gpio[12] to u_gpio.g_sync[12].u_sync.first_stage$_DFF_PP0_/D; 72 of 15912 endpoints miss, by 70.66 ns in all
   PASS  exceptions   3 of 3 items passed, 245 s
   FAIL  clocks       14 of 16 items passed, 245 s
           fail slew/func/typ_1p20V_25C: 223.08 ps (at most 150), u_clock_reset.g_block[0].request_history[0]$_DFF_PP0_/CLK; 3 of 4750 pins over
           fail slew/shift/typ_1p20V_25C: 223.08 ps (at most 150), u_clock_reset.g_block[0].request_history[0]$_DFF_PP0_/CLK; 3 of 4750 pins over
   PASS  constrained  19 of 19 items passed, 245 s
   PASS  sdc          24 of 24 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 275 s
   PASS  macros       11 of 11 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 362 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  power        4 of 4 items passed, 412 s
   PASS  ir           2 of 2 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 659 s
   FAIL  drc          3 of 9 items passed, 1073 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1309.20, 1309.20) in udb_chip
           fail rule/M2Fil.h: 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in udb_chip, (800.00, 1600.00) in udb_chip, (800.00, 200
           fail rule/M3Fil.h: 8 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in udb_chip, (800.00, 1600.00) in udb_chip, (1200.00, 120
           fail rule/M4Fil.h: 8 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in udb_chip, (800.00, 1600.00) in udb_chip, (1200.00, 120
           fail rule/M5Fil.h: 7 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 800.00) in udb_chip, (1200.00, 1200.00) in udb_chip, (1600.00, 80
           fail rule/NW.b1: 222 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2040.34, 1062.18) in udb_chip, (2040.34, 1145.34) in udb_chip, (2040.34, 1190.70) in udb_chip and 219 mor
   PASS  lvs          24 of 24 items passed, 1232 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail udb_block: build/signoff/udb_block/report.json says FAIL
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL udb_chip (not signed off): 22 passed; failed: size, equiv, rtl, drc, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record
