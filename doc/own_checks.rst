UDB array chip own checks
=========================

Scripts in ``scripts/`` measure the targets of the chip that sign-off does
not judge: TopMetal2 spacing of wide lines, antenna ratios in the GDS with
diodes credited only where they are joined, clock slew against the
constraints' clock-path limit, the clock tree's skew and insertion delay,
flat timing of the chip with its blocks, power of the three workloads,
utilization of both levels, the pinout against the integration notes, the
BSDL and the TAP through the pins of the final netlist, and the flow's
timing against sign-off's. ``make -k own-checks`` runs them all. Each script
prints its progress, ends with one ``PASS:`` or ``FAIL:`` line and exits
with 1 on a failure. A missing input, a report that cannot be read or a
measurement that finds nothing to measure is a failure.

You run every script from the root of the checkout. The three timer
scripts read both levels through ``scripts/levels.tcl``: the Liberty of the
cells, pads and SRAM at one corner, the block's netlist, the chip's netlist,
the chip's SPEF and the block's SPEF once for each block instance. Once both
levels have a SPEF, a net driver without parasitics fails the check (tie
cells aside). The inputs come from the environment (see `Settings`_), and
their defaults are the sign-off outputs of both levels under
``build/signoff/``.

TopMetal2 spacing
-----------------

The kit's recommended rule TM2.bR keeps TopMetal2 lines 5 um apart where one
of them is wider than 5 um and they run side by side for more than 50 um. The
chip's power ring and straps are such lines, so the rule is checked on the
chip's GDS:

.. code-block:: sh

   $PYTHON_EXE scripts/check_tm2_spacing.py build/udb_chip/results/ihp-sg13g2/udb_chip/base/6_final.gds

The script flattens TopMetal2 (GDS layer 134, datatype 0) through the whole
hierarchy, merges it, keeps the parts wider than 5 um as the kit's deck
derives them, and measures the space from every TopMetal2 edge to those
parts. Each violation is printed with the coordinates of both edges, the
space and the parallel run. A file with no TopMetal2 fails.

Note that the measurement is made without shielding. With shielding, the
wide copy of a line hides that line's own edges, and two wide lines closer
than 5 um are never reported. The rule as the kit's deck writes it (``sep``,
shielded by default) found one of the three violations in the bad test
layout below, and missed both pairs of wide lines.

Antennas in the GDS
-------------------

The layout tool's antenna repair reads the chip's database, where the
block is an abstract with no antenna areas, so a net that crosses a
block's edge is judged without the block's side, and sign-off's notes on
closing (ihp-sg13g2) say that its antenna check does not see such nets
either. The kit's antenna deck reads the GDS, but takes any diffusion on
the finished net (a driver's output or a diode) as protection at every
metal step and then applies the protected ratio (Ant.e, 20,000). A driver
in a block that only the chip's higher metals reach protects nothing while
the lower metals are etched. ``scripts/check_antenna.py`` therefore writes
a copy of the kit's deck into the build folder with three edits: a layer's
area counts at each step unless diffusion is already joined at that step,
and every net is held to the unprotected ratio (Ant.b, 200). Each edit must match the kit's deck
exactly once, or the check fails. The check then runs the deck in KLayout
on the merged GDS and fails on any violation, on a report that was not
written or lacks the deck's rules, and on a log that does not reach the
deck's last rule.

.. code-block:: sh

   make check-antenna

The target checks the block's GDS and the chip's final GDS, which holds
the five blocks, with ``ANTENNA_THREADS`` (4) threads. The block takes
about 2 minutes and the chip about 30. The copy of the deck, the logs and
the reports go to ``build/checks/antenna/``.

Clock slew
----------

``scripts/check_clock_slew.tcl`` reads both levels flat, in one session for
each mode (``func``, ``shift``) and corner (slow, typical, fast), and reads
the slew at every pin of the clock network: pads, buffers, inverters, clock
gates, muxes and the clock pins of registers and memories. Each pin is held
to the smallest ``set_max_transition`` clock-path limit of the clocks that
reach it.

.. code-block:: sh

   sta -no_splash -exit scripts/check_clock_slew.tcl

Where the constraints of a mode set no clock-path limit, the script says so,
and passes only if the locked limits file sets no ``max_slew_ns``.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the chip with its blocks flat, the block's
SPEF read with ``read_spef -path`` for every instance. Each mode and corner
is timed in a session of its own. Like every check that shares
``scripts/levels.tcl``, it reads the standard cells' Liberty of the flow's
platform, which the flow and sign-off read, and the pad and SRAM views from
the kit (``runs/flat_timing.rst`` gives the reason).

.. code-block:: sh

   sta -no_splash -exit scripts/flat_timing.tcl

The report ``build/checks/flat_timing.txt`` begins with a table of worst
setup and hold slack for each mode and corner, beside the chip's own
sign-off figures where its report exists, and then lists the five worst
paths of each path group. The check passes when no slack is negative.

Power of the workloads
----------------------

``scripts/power_workloads.py`` measures standard-cell power on the final
netlists of both levels, with the activity of a gate-level simulation of the
testbench.

.. code-block:: sh

   $PYTHON_EXE scripts/power_workloads.py

It runs these steps:

#. Build the cell models from the typical Liberty, and add models of the
   clock gates, which the Liberty functions leave out.
#. Build the testbench on both netlists under a top of its own
   (``power_top``) in ``build/checks/power/``, with SAIF dumping.
#. Run each workload (``+test=workload``, ``two_blocks``, ``idle``) once to
   find its steady window (the ``FIGURE steady_from_ns`` and
   ``steady_to_ns`` lines), and once more dumping that window alone. The
   time before the window is then taken out of the SAIF, because the
   simulator counts it as time at 0.
#. Run ``scripts/power_workloads.tcl``, which reads both levels at the
   typical corner with the functional constraints and each SAIF, and sums
   the power of every cell but the SRAM macros (``RM_IHPSG13_*``) and the
   pads (``sg13g2_IOPad*``).

Cells count in the group of their module path (blocks, engine, channel,
GPIO, rest). Synthesis and layout give new names to most gates and buffers,
so such a cell takes the group of the cells that it drives. A flop is behind
a clock gate when its clock pin is driven from an ``sg13g2_lgcp_1`` or
``sg13g2_slgcp_1`` output through buffers, inverters or muxes.

.. list-table::
   :header-rows: 1

   * - Result
     - Target
   * - idle power over full-load power
     - at most 15%
   * - two-block power over full-load power
     - at most 45%
   * - fixed power (engine, channel and rest in the idle run) over
       full-load power
     - at most 7%
   * - flops behind clock gates
     - at least 90%

A workload fails when fewer than 90% of its pins are annotated from the SAIF.
The table of groups and results is written to
``build/checks/power_workloads.txt``.

Clock tree
----------

``scripts/clock_tree.tcl`` (``make check-clock-tree``) reads both levels
flat like the slew check and reports, for each mode and corner, the
insertion delay of ``clk`` from its port at every register and macro clock
pin, grouped as the chip's logic, each block, the banks, the GPIO registers
of each side, SPI and TAP. It holds the groups to the tree budget of the
specification (Clocking): skew within a group, the unshared clock path
below the point where a group's paths part, and the insertion delay at the
registers that sample a pad in ``shift``. The bank clocks, the root-gate
enable registers and the MISO register are early on purpose and stay out
of the groups. ``make check-clock-tree-bad`` holds the blocks to a skew
budget tighter than their trees (``tests/cases/clock_tree_tight.budget``)
and expects the failure.

Flow against sign-off
---------------------

``scripts/correlate_timing.py`` (``make check-correlation``) reads the ten
worst setup and hold endpoints of each mode and corner from sign-off's
timing tables (``sta.tsv``) and the flow's slack at the same endpoints from
the endpoint lists that the flow's timing reports write
(``build/DESIGN/timing/6_final_CORNER[_shift]_eco.txt.ends``). It fails
where the two differ by more than 20 ps, where an endpoint is missing from
the flow's list, and on any line it cannot read. ``make
check-correlation-bad`` moves the flow's slack at one endpoint by 50 ps
(``tests/cases/make_correlation_shift.py``) and expects the failure.

Pinout
------

``scripts/check_pinout.py`` (``make check-pinout``) reads the pad cells,
their nets and bond pads from the chip's final DEF and compares each pad's
side, index, centre and cell with the pinout table of the integration
notes. ``make check-pinout-bad`` swaps the rows of ``spi_sck`` and
``spi_miso`` in a copy of the notes and expects two differences.

BSDL and the TAP
----------------

``scripts/bsdl.py`` writes the chip's BSDL (``doc/udb_chip.bsd``) from the
TAP's and the boundary-scan register's RTL, and ``make check-bsdl`` fails
where the committed file differs from a fresh one. The script stops where
the instruction register or the update stage does not load on the falling
edge of ``jtag_tck``, traced from the pin. ``make
check-jtag-gates`` plays IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST and the
MBIST of every bank through the pins of the final netlists, in the order
that the BSDL gives (``scripts/jtag_gates.py``,
``tb/udb_jtag_gates_tb.sv``). It reads each EXTEST pattern on the pins
with ``jtag_tck`` stopped low after the falling edge in Update-IR or
Update-DR. ``make check-jtag-gates-bad`` swaps two boundary cells in a
copy of the BSDL and expects the failure.

Utilization
-----------

``scripts/check_utilization.tcl`` adds the standard-cell area of the block,
once for every block instance in the chip, the chip's own standard cells and
the SRAM macros, and divides the sum by the chip's core area, the keep-out
corner included. Fill and decap cells, pads and bond pads are not counted.

.. code-block:: sh

   openroad -no_splash -exit scripts/check_utilization.tcl

The core was sized for 48%, and the check passes within 3 points of it.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``CHECK_TOP_NETLIST``, ``CHECK_BLOCK_NETLIST``
     - ``build/signoff/DESIGN/layout/final.v``
     - slew, timing, power
   * - ``CHECK_TOP_PARASITICS``, ``CHECK_BLOCK_PARASITICS``
     - ``build/signoff/DESIGN/parasitics`` (``none`` for no SPEF)
     - slew, timing, power
   * - ``CHECK_MODES``, ``CHECK_CORNERS``
     - ``func shift``, ``slow typ fast``
     - slew, timing
   * - ``CHECK_SDC_FUNC``, ``CHECK_SDC_SHIFT``
     - ``constraints/udb_chip_MODE.sdc``
     - slew, timing, power
   * - ``CHECK_CHIP_DEF``, ``CHECK_BLOCK_DEF``
     - ``build/DESIGN/results/ihp-sg13g2/DESIGN/base/6_final.def``
     - utilization
   * - ``CHECK_LIMITS``
     - ``signoff/udb_chip.limits.toml``
     - slew
   * - ``CHECK_ACTIVITY``
     - ``build/checks/power``
     - power

Bad inputs
----------

Each check was run on an input made to fail it, and failed as shown.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Last lines
   * - TopMetal2 spacing
     - ``tests/cases/make_tm2_bad.py`` writes ``build/checks/tm2/tm2_bad.gds``
       (a thin line 4 um beside a wide strap, and two rings with a wide strap
       4.5 um inside) and a clean ``tm2_good.gds``
     - ``FAIL: 3 TopMetal2 spacing violations in tm2_bad``, and ``PASS`` on
       the clean layout
   * - antennas
     - ``make check-antenna-bad``: ``tests/cases/make_antenna_bad.py`` writes
       an ``sg13g2_inv_1`` whose input carries a Metal2 plate of 10 um2
       (``antenna_good``) or 200 um2 (``antenna_bad``), and the large plate
       with an ``sg13g2_antennanp`` joined to the input only on Metal3
       (``antenna_late_diode``)
     - ``PASS: no antenna violation in antenna_good``, ``FAIL: 12 antenna
       violations in antenna_bad`` and the same in ``antenna_late_diode``
       (ratio 832). The kit's deck as shipped passes ``antenna_late_diode``.
   * - clock slew
     - ``tests/cases/clock_slew_tight.sdc`` (10 ps on every clock path), as
       ``CHECK_SDC_FUNC``
     - ``FAIL: func/slow: ... clock pins over their slew limit``
   * - flat timing
     - ``tests/cases/flat_timing_short_period.sdc`` (``clk`` at 1 ns), as
       ``CHECK_SDC_FUNC``
     - ``FAIL: func/slow: negative slack``
   * - power
     - the block netlist of an earlier synthesis, with the SAIF of the
       current one
     - ``workload: 74.1% of 299550 pins annotated`` and ``FAIL: workload:
       under 90% of the pins annotated``
   * - utilization
     - ``tests/cases/utilization_sparse.def`` (a 2,800 um core for six
       blocks, eight banks and one buffer), as ``CHECK_CHIP_DEF``
     - ``utilization 15.8%, target 48% within 3 points`` and ``FAIL``

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` holds a placed or routed layout to the
floorplan and scan targets of its level. For the block it checks that the
utilization lies between 40% and 70%, that every ``lsb_`` pin is on the west
edge, every ``msb_`` pin on the east edge and every other pin on the south
(channel) edge on Metal2 to Metal4, that the supply pins are on TopMetal1,
that every flop is a scan flop, that the two chains run from ``scan_in`` to
``scan_out`` through every scan flop, and that no signal wire lies above
Metal4. For the chip it checks a square core, 16 pads on each side, the blocks
at R0 in the top row and R180 in the bottom row, the banks turned by 90
degrees, a placement blockage of at least a tenth of the core at its
north-east corner with no instance on it, and no signal wire above Metal5.
The chip's 48% utilization is held by ``scripts/check_utilization.tcl``
and its chains by the scan flush simulation. Run it with ``make
check-floorplan-block`` and ``make check-floorplan-chip``, and the
utilization of the placed chip with ``make check-utilization-placed``.

``make check-floorplan-bad`` writes a copy of the placed block with
``lsb_carry_in`` moved to the north edge and one chain cut
(``tests/cases/make_floorplan_bad.tcl``). On that copy the check printed
``FAIL pin_sides: ... {lsb_carry_in (north)}`` and ``FAIL scan_chains: 1 of
2 chains, 586 of 1172 flops``, and exited with 1.

Scan shift and flush
--------------------

Sign-off does not follow the scan chains, so ``scripts/scan_flush.py``
shifts them in a gate-level simulation of the final netlists. Run it from
the root of the checkout through make:

.. code-block:: sh

   make scan-flush-block
   make scan-flush-chip

The block target takes the repaired block netlist (``SCAN_BLOCK_NETLIST``).
The chip target takes the newest of the chip's repaired netlist, its
routed netlist and its placed DEF (``SCAN_CHIP_NETLIST``), and links the
block's netlist for every block instance. A DEF is first written out as
Verilog by OpenROAD. The work folder is ``build/scan_sim/LEVEL/``, and
``SCAN_THREADS`` (3) sets the compile jobs. The block takes about a minute,
and the chip about 15 minutes, most of it in the four-state run.

The script runs these steps:

#. Build the cell models from the typical Liberty, add the models of the
   clock gates, and give every flop and latch a random value 1 ns after
   time 0.
#. Read the netlists. An instance with the name of a net is not legal
   Verilog and fails the check, and the check goes on with a copy in which
   such instances are renamed, so the chains are still measured.
#. Trace each chain backward from its output through buffers, inverters,
   the ``test_mode`` muxes and the scan input (``SCD``) of every scan flop,
   and at the chip through each block's segment. Each chain must begin on
   its own input, must not invert, and the chains together must hold every
   scan flop of the netlist and every block segment exactly once.
#. Write a harness with ``test_mode`` and ``scan_en`` high and a stimulus of
   three phases, each as long as the longest chain plus 64 cycles: a random
   pattern, all zeros and all ones. At the chip the pattern enters on
   ``gpio[7:0]`` and leaves on ``gpio[15:8]``. ``rst_n`` and
   ``jtag_trst_n`` are held low, so the chains shift only if test mode holds
   the resets inactive.
#. Shift the stimulus in Verilator and in Icarus. The inputs change 1 ns
   after each falling edge of ``clk`` and the outputs are sampled 1 ns
   before each rising edge, so a chain of *n* flops repeats its input after
   exactly *n* cycles, also where it begins with flops on the falling edge.
#. Find for each chain the delay at which its output repeats its input over
   the whole stimulus, and compare it with the traced length.

At the chip the harness also checks in every cycle that the chip never
enables the output of ``gpio[7:0]`` and, from the second cycle on, that it
enables the output of ``gpio[15:8]``. At both levels a chain output must not
be unknown from the second cycle on. Only the four-state run can show an
unknown value, and because every flop starts from a random value, such a
value is a fault of the netlist and not of the start state. Every missing
netlist, failed compile or unfinished run is a failure.

The last runs gave these results.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains and lengths
     - Result
   * - block
     - ``eco/6_final.v``
     - 2 chains of 586 flops, 1,172 scan flops
     - ``PASS: 2 chains, 1172 scan bits, shifted and flushed`` in both
       simulators
   * - chip
     - ``base/6_final.v`` (routed)
     - 8 chains of 1,164 to 1,441 bits, 4,745 scan flops and 5 blocks of
       1,172 bits
     - every chain as long as traced and no pad or unknown-value error in
       both simulators, but ``FAIL: 1 fault``, because five instances
       (``root_gate_enable_clock_0`` to ``_4``) have the names of their
       output nets

The swapped chains below fail the check. ``make scan-flush-bad`` writes a
copy of the block netlist in which the flop 100 places into chain 0 and the
flop 400 places into chain 1 exchange their scan inputs
(``tests/cases/make_scan_swap.py``), and requires the check to fail on it
with these lines:

.. code-block:: text

   udb_block chain 0 to scan_out[0] starts on scan_in[1], not on scan_in[0]
   verilator: scan_out[0] never repeats the pattern of scan_in[0], it repeats scan_in[1] after 886 cycles
   icarus: scan_out[1] never repeats the pattern of scan_in[1], it repeats scan_in[0] after 286 cycles
   FAIL: 6 faults
