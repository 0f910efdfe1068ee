Block placement
===============

``make place-block`` took the flat netlist of 5,682 cells (1,172 registers)
through the floorplan, scan swap, power grid, global placement, scan
stitching, slew and setup repair, and detailed placement in under a minute
on six threads. Timing below is at the slow corner with ideal clocks, the
0.25 ns setup uncertainty, 5% derates, scan flops and clock gates in place
(``make timing-block``, ``build/udb_block/timing/3_place_slow.txt``).

Scan
----

All 1,172 flops became scan flops (``sg13g2_sdfrbpq_1`` and ``_2``). The
chains hold 586 flops each. Each starts next to the scan pins in the middle
of the south edge, climbs one quarter of the block and comes down the next,
so it also ends near the south edge. Every scan output is driven by a buffer
from the last flop's output, and ``scan_en`` reaches the 1,172 flops and 49
clock gates through a buffer tree of fanout 8.

Timing
------

::

    worst slack max -0.659
    worst slack min 0.248
    tns max -3.021

    msb_zero_out (output)   2.400    3.059   -0.659 (VIOLATED)
    msb_eq1_out (output)    2.400    2.792   -0.392 (VIOLATED)
    lsb_shift_out (output)  2.400    2.791   -0.391 (VIOLATED)
    msb_eq0_out (output)    2.400    2.754   -0.354 (VIOLATED)
    msb_carry_out (output)  2.400    2.628   -0.228 (VIOLATED)
    u_datapath.flags[4]$_DFF_PN0_/D   3.447   3.538   -0.091 (VIOLATED)

The eight chain outputs and one flag register behind ``lsb_carry_in`` miss.
Every other path meets the period.

.. list-table:: Chain paths at the slow corner
   :header-rows: 1

   * - Path
     - Budget (ns)
     - Placed (ns)
     - Slack (ns)
   * - FIFO byte (operand F0) through the adder to ``msb_carry_out``
     - 2.4
     - 2.57
     - -0.17
   * - instruction register through the ALU and shifter to ``msb_zero_out``
     - 2.4
     - 3.06
     - -0.66
   * - ``lsb_carry_in`` to ``msb_carry_out``, pin to pin
     - 0.4
     - 0.63
     - -0.23
   * - ``lsb_zero_in`` to ``msb_zero_out``, pin to pin
     - 0.4
     - 1.00
     - -0.60
   * - ``lsb_carry_in`` to the flag register ``flags[4]``
     - 1.5
     - 1.59
     - -0.09

The worst slack misses the goal of -0.375 ns by 0.28 ns, all of it on the
chain. Two causes stand out.

- Pin to pin, the two port buffers that sign-off asks for take about 0.3 ns
  (input ``sg13g2_buf_8`` 0.13 to 0.18 ns, output ``sg13g2_buf_8``
  0.16 ns), and the wire crosses the whole 480 um of the block, since the
  ``lsb_`` and ``msb_`` pins sit on opposite edges. The 0.4 ns budget leaves
  almost nothing for logic.
- The zero chain waits for the ALU, the shifter and an 8-bit zero detector,
  and the repair folds ``lsb_zero_in`` deep into that tree. The 2.4 ns budget
  fits the carry, which is one gate after the adder, but not the zero flag.

Both need a change of the RTL or of the budgets (a zero flag computed from
the operands beside the adder, and a pin-to-pin budget that counts the port
buffers and the block's width). The constraints keep the budgets as the
plan sets them.

Tried
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Worst slack (ns)
   * - synthesis at medium effort, repair within the cell footprint
     - -0.784
   * - synthesis at high effort
     - -0.602
   * - repair allowed to change footprints
     - -0.602
   * - repair at high effort, with speed priced at 20% of area per 1% of period
     - -0.541
   * - RTL with 1,171 registers, same flow
     - -0.673
   * - present RTL (1,172 registers), laypnr settings kept in the database
     - -0.656
   * - repair goes on with the paths within reach, setup margin 0.15 ns
     - -0.659

The platform fixes ``MATCH_CELL_FOOTPRINT`` to 1, which kept repair from
upsizing the chain paths. It is now cleared on the command line. The last
rows differ from the ones above them mostly by the RTL, which moved while
these runs were made. The setup margin and the closing of paths within
reach change little at placement, where the chain holds the worst slack,
but they close the PAL paths after the tree (see the routing record).

Early sign-off
--------------

``signoff run ... --early 3_place.def`` on this layout::

    PASS  lock         1 of 1 items passed
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    figures: timed_endpoints=9710 exceptions=1 excepted_endpoints=86 max_delays_ns=4.05
    SIGNOFF PARTIAL

The design file of the block (``designs/udb_block.json``) did not exist yet,
so this run read a copy of ``signoff/udb_block.toml`` that pointed at a
stand-in design file with the same top, sources, clock and reset. The first
early run failed ``sdc`` on every port, since no ``[[timing.port]]`` entry
gave the budgets. The configuration now lists them as the constraints
derive them.

The picture of the placed block is ``udb_block_placed.png``.
