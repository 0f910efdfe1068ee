Project's own checks on the signed-off layouts
==============================================

The project's own checks were run on the layouts of the whole sign-off
(runs ``block_signoff_3`` and ``chip_signoff_4``), reading the netlists and
parasitics that the sign-off command wrote under ``build/signoff/``. The
chip's scan run read the same layout's netlist from the flow.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - TopMetal2 spacing of wide lines
     - ``make check-tm2``
     - PASS, 203 lines wider than 5 um, no pair closer than 5 um over 50 um
   * - utilization of both levels over the chip core
     - ``make check-utilization``
     - PASS, 47.8% of the 3,521,475 um2 core (blocks, the chip's cells and
       the banks)
   * - clock-pin slew
     - ``make check-clock-slew``
     - PASS, no constraint of either mode sets a clock-path slew limit, and
       the limits set none
   * - flat timing across the levels
     - ``make check-flat-timing``
     - FAIL: where the chip's own run fails (``spi_miso`` and shift hold at
       the GPIO synchronizers), and also on a block output into a GPIO gate
       (-0.232 ns at slow) and on engine hold paths (-0.014 ns at fast),
       which the chip's own run times through the block's views
   * - scan shift and flush
     - ``make scan-flush-block scan-flush-chip``
     - PASS, 2 chains of 586 bits in the block, 8 chains of 10,615 bits in
       the chip, no contention or X on the scan pads
   * - floorplan and scan targets
     - ``make check-floorplan-block check-floorplan-chip``
     - PASS at both levels
   * - chip pinout against the layout
     - ``make check-pinout``
     - PASS on the layout of ``chip_signoff_4`` (sign-off's ``final.def``):
       all 64 pads agree with the notes' table in side, index, centre and cell
   * - power of the three workloads
     - ``make check-power``
     - PASS, idle 6.3%, two blocks 43.9%, fixed power 4.9% and flops
       behind gates 99.2%
   * - power by group, idle bank cycles and IR drop of both levels
     - ``make doc-power``
     - written as the power report (run ``power_1``), every target met,
       no bank enabled in the 3,999 idle cycles
   * - BSDL description written from the RTL
     - ``make check-bsdl``
     - PASS, ``doc/udb_chip.bsd`` is what ``scripts/bsdl.py`` writes
   * - JTAG through the pins of the final netlist, in the BSDL's order
     - ``make check-jtag-gates``
     - PASS in Verilator and Icarus Verilog (see below); FAIL, as it
       should, on a description with two cells swapped
       (``make check-jtag-gates-bad``)

Flat timing
-----------

The flat run reads the chip's netlist and the block's netlist for each of
the five instances, with each level's parasitics. In shift and at the
typical and fast corners in function its setup agrees with the chip's own
run (``own_`` columns) within 0.1 ns. It differs in two places. At the slow
corner a path from a macrocell register inside block 0 through the channel
to GPIO group 3's gate misses by 0.232 ns, where the chip's own run, which
times the block through its Liberty view, meets it. At the fast corner two
engine paths of the chip miss hold by 0.014 ns and 0.002 ns, where the
chip's own run reads +0.044 ns. The flat run loads the block's clock pin
with its real tree, which moves the chip's clock arrivals by a few tens of
picoseconds. Both stay open in ``signoff/pending`` under ``flat_timing``.

.. code-block:: text

   mode     corner     setup_ns      hold_ns own_setup_ns  own_hold_ns
   func     slow         -0.232        0.302       -0.034        0.451
   func     typ           0.523        0.098        0.524        0.193
   func     fast          0.760       -0.014        0.761        0.044
   shift    slow          0.469       -2.962        0.562       -2.899
   shift    typ           4.156       -1.885        4.221       -1.853
   shift    fast          6.028       -1.313        6.065       -1.285

Power of the three workloads
----------------------------

Standard-cell power at the typical corner, without the SRAM macros and the
pads, from the activity of the gate-level runs of ``+test=workload``,
``two_blocks`` and ``idle`` over their steady windows, with every pin
annotated. Figures are in mW.

.. code-block:: text

   group          workload   two_blocks         idle
   blocks           17.540        7.020        0.017
   engine           22.924        9.915        1.496
   channel           0.516        0.306        0.027
   gpio              0.738        0.678        0.546
   rest              0.964        0.808        0.589
   total            42.683       18.727        2.675
   idle over full load             6.3% (target <= 15%)
   two blocks over full load      43.9% (target <= 45%)
   fixed power over full load      4.9% (target <= 7%)
   flops behind clock gates       99.2% (target >= 90%)

The check also writes the timer's power of every instance of each workload
beside its summary, and prints a line for each. ``make doc-power`` runs the
same check and then writes the power report (Power of the final layouts) from
those tables, with a group for each block, the banks, the clock tree above
the root gates and each shared module. Run ``power_1`` made it on this layout
from the activity of the check above, with the same totals. Of the 2.68 mW
of idle, 2.01 mW is the clock tree above the root gates. The sign-off's IR
drop of both levels was taken at the mean power of the whole workload run
(11.23 mW at the chip), not over its steady window, so the report also gives
an estimate at full load (0.63% at the chip, 0.78% at 1.25 times).

Every power target is met. On the layout of ``chip_signoff_1``, before the
RTL change that ``runs/chip_closure.rst`` describes, idle was 12.4%, two
blocks 48.8% (20.97 of 42.99 mW) and the fixed share 7.6%. The engine's
idle power fell from 2.39 to 1.50 mW and the GPIO's from 2.06 to 0.55 mW.

BSDL and JTAG on the final netlist
----------------------------------

``make check-bsdl`` passes: ``doc/udb_chip.bsd`` is what ``scripts/bsdl.py``
writes from the RTL (106 cells, seven instructions, IDCODE ``0x10DB6001``).
An independent BSDL parser (``bsdl2json`` of the ``bsdl-parser`` package,
run once outside the project) reads the file without error.

``make check-jtag-gates`` ran on two layouts, with ``CHIP_FINAL`` and
``BLOCK_FINAL`` set to copies of their ``6_final.v``, because the main build
was being rebuilt at the time:

- the signed-off layouts, ``FINAL/6_final.v`` of ``chip_signoff_4`` and
  ``block_signoff_3`` as ``make handoff`` copied them to ``build/handoff``
  (md5 ``1e2f137a`` and ``f28d5a28``);
- the ECO netlists of a later flow run in the main build (chip and block
  written 2026-12-26 01:12 and 01:09, md5 ``d991b6d8`` and ``d6c10359``).

Both pass in Verilator and in Icarus Verilog: 2,051 plan steps and 216 scans
over 674 us, no error. The plan comes from the BSDL alone: IDCODE after the
TAP reset, as an instruction and after a TMS reset; BYPASS under each of its
11 codes; the length of every register; 14 SAMPLE patterns on the 39 input
cells, which give every cell a code of its own; PRELOAD, then 17 EXTEST
steps (all outputs enabled, the inverse, 14 patterns on the output and
enable cells and the safe values) with the pins and the captured input cells
compared; MBIST of the eight banks through the TAP, which passes, once more
for each bank with word 200 of its memory model inverted during the run,
which fails that bank alone, and again on the repaired memory, which passes;
and IDCODE after EXTEST and after MBIST. TDO is checked to float outside
Shift-IR and Shift-DR on every TCK cycle. The Verilator build takes about
4.5 minutes at ``-j 2`` and each run 11 s; Icarus builds in 10 s and runs in
30 s.

``make check-jtag-gates-bad`` swaps the input cells of ``gpio[5]`` and
``gpio[4]`` (cells 90 and 93) in a copy of the description: both simulators
fail it on 22 comparisons, first ``DR bit 90 read 0, expected 1 <- cell 90
(gpio(4) input)`` in SAMPLE pattern 0. By hand, in Verilator, descriptions
with the output cells of ``gpio[0]`` and ``gpio[1]`` swapped, with those of
``irq`` and ``spi_miso`` swapped, with the control cells of ``gpio[0]`` and
``gpio[1]`` exchanged, with one IDCODE bit changed, with the MBIST_STATUS
opcode moved, or with TDI and TMS exchanged fail too. One exchange passes:
the cells of ``test_mode`` and ``scan_en``, since both pins stay low as the
description's compliance pattern requires and the bench never drives them
high.

Checks on the final layouts
---------------------------

The own checks were run again on the layouts of the last whole sign-offs.
The block's layout is that of ``block_signoff_4``. The chip's scan
flush, TopMetal2, pinout, utilization and JTAG checks ran on the layout of
``chip_signoff_6``, and the timing checks on that of ``chip_signoff_8``,
which differs from it by the ECO's buffers at the blocks' channel sources
and its repair of the paths into the blocks.

.. list-table::
   :header-rows: 1

   * - Check
     - Layout
     - Result
   * - scan flush, block and chip
     - ``block_signoff_4``, ``chip_signoff_6``
     - PASS, 2 chains of 1,172 bits and 8 chains of 10,615 bits
   * - TopMetal2 spacing
     - ``chip_signoff_6``
     - PASS
   * - pinout
     - ``chip_signoff_6``
     - PASS, all 64 pads
   * - BSDL and JTAG through the pins of the final netlist
     - ``chip_signoff_6``
     - PASS
   * - utilization
     - ``chip_signoff_6``
     - PASS, 47.7%
   * - power of the three workloads
     - ``chip_signoff_8`` (report ``power_3``)
     - PASS: idle 6.7%, two blocks 44.3%, fixed power 5.6%, flops behind
       gates 99.2%
   * - clock slew
     - ``chip_signoff_6``
     - PASS, no clock-path slew limit in the constraints
   * - flat timing
     - ``chip_signoff_8``
     - FAIL at ``func`` slow, -0.143 ns from block 2's macrocells into GPIO
       group 3's gate; every other mode and corner passes
   * - clock tree
     - ``chip_signoff_8``
     - FAIL in ``func``: the chip level's skew and unshared path are over
       the budget, the blocks meet it
   * - flow against sign-off
     - ``block_signoff_4``, ``chip_signoff_8``
     - FAIL: 79 of 80 chip endpoints within 6 ps, ``spi_miso`` 37 ps; the
       block's register endpoints within 1 ps, its chain ports 95 ps
