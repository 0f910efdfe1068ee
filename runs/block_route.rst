Block clock tree, routing and views
===================================

``make cts-block``, ``route-block`` and ``views-block`` took the placed
block of the placement record (5,682 cells after synthesis, 1,172 scan
flops) on to a routed layout and its views. Each step ran in under two
minutes on six threads.

Clock tree
----------

The tree was built with clusters of at most eight sinks. The constraints
were then read again with the tree in place, so that the port delays count
from the tree's mean arrival, before setup and hold were repaired with
margins of 0.15 ns and 0.05 ns.

::

    final |  0 |  725 |  0 |  0 |  42 | -1.4% | -0.710 | -5.8 | 20 | msb_zero_out
    final |  1 |    2 |  0 | +0.0% | 0.056 | 0.000 | u_config.beat_write$_DFF_PN0_/D
    0.79 setup skew

The skew that the tree report gives counts clock gate pins as sinks.
Sign-off's clock checks pass (see below).

Routing
-------

Global routing ended with an overflow of 536 tracks, 443 of them on Metal3.
The detailed router cleared every violation in three iterations, with no
antenna violation, and used Metal2 to Metal4 only::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER Metal2 = 105893 um.
    Total wire length on LAYER Metal3 = 172687 um.
    Total wire length on LAYER Metal4 = 110278 um.
    Total wire length on LAYER Metal5 = 0 um.

The routed block holds 138,820 um2 of cells, 58% of the core.

Timing
------

With the routed parasitics (``6_final.spef``) and the tree propagated, from
``make timing-block``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - slow
     - -0.657
     - -2.404
     - 0.219
   * - fast
     - -0.036
     - -0.036
     - 0.066

Sign-off's own timing, on its own extraction, with the stand-in design file
of the placement record::

    PASS  grid         7 of 7 items passed
    FAIL  slack        39 of 42 items passed
            fail output_setup/func/slow_1p08V_125C: -0.60006 ns, ... to msb_zero_out; 8 of 69 endpoints miss
            fail output_setup/func/typ_1p20V_25C: -0.20456 ns, lsb_carry_in to msb_zero_out; 3 of 69 endpoints miss
            fail output_setup/func/fast_1p32V_m40C: -0.004346 ns, lsb_carry_in to msb_zero_out; 1 of 69 endpoints miss
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=3.8886e+05 period_ns=7.5 setup_slack_ns=-0.60006 hold_slack_ns=0.058545

Only the chain outputs of the placement record miss. Every register, both
modes and all three corners meet setup and hold.

Two runs before this one led to the repair settings. With a setup margin of
0 the PAL macrocells behind ``chn_in`` met the flow's timing but missed
sign-off's by 0.21 ns, since sign-off reads the slow corner with the wires'
larger resistance and capacitance. With a margin of 0.15 ns they still
missed, because repair stopped on the chain outputs, which it cannot mend,
and left the paths within reach. Repair now goes on with those paths, and
the PAL paths keep 0.2 ns in the flow's timing.

.. list-table::
   :header-rows: 1

   * - Repair
     - Sign-off setup, registers (ns)
     - Sign-off setup, outputs (ns)
   * - margin 0, stops at the worst path
     - -0.216
     - -0.506
   * - margin 0.15 ns, stops at the worst path
     - -0.214
     - -0.586
   * - margin 0.15 ns, goes on with the paths within reach
     - met
     - -0.600

Views
-----

``build/udb_block/views/`` holds ``udb_block.lef`` and
``udb_block_slow.lib``, ``_typ.lib`` and ``_fast.lib``. Each Liberty view
was written in a session with that corner's library alone, from the routed
SDC without its ``set_driving_cell`` lines. The abstract closes Metal1 to
Metal4 and TopMetal1 over the whole block, and keeps the 884 via landings on
Metal5 as they are, so the chip can route across on Metal5.

Not checked
-----------

The static drop (``ir``) could not run, since it takes the block's power
from a bench in the design file, which does not exist yet. DRC and LVS with
the kit's decks, equivalence and the function checks have not run on this
layout. The picture of the routed block is ``udb_block_routed.png``.
