Designed clk trunk
==================

The ``clk`` tree stage was run twice on one placement, once with the tree
builder alone (run ``chip_cts_stock_1``) and once from a designed trunk
(run ``chip_cts_trunk_1``, ``make cts-chip CHIP_CLOCK_TRUNK=1``), both at
commit f8225e6 with ``NUM_CORES=6``. The placement, stages 1 to 3, was
the main build's layout of the flow at commit 8e6ca71, copied into a build
folder of its own with the synthesized netlist and the block's views, and
neither run redid a stage before the tree. Routing was not run, because
the trunk did not come out better at the tree stage.

Timing is the flow's own (``build/udb_chip/timing/4_cts_slow.txt`` and
``4_cts_fast.txt``), after the repair in the hook after the tree. The
tree's figures come from the project's clock tree check
(``scripts/clock_tree.tcl``) on each run's ``4_1_cts.odb``, written out as
a netlist with placement estimates of its wires as SPEF, and read with the
block's netlist and SPEF from its latest whole sign-off. The estimates have
no wire for the 16 tie nets into the blocks, so each got an empty one to
pass the check's guard on unannotated drivers. The root gates' arrival was
read in the same way without derates. The check ran ``func`` at the slow
and fast corners and ``shift`` at the slow corner.

Trunk
-----

``flow/chip/clock_trunk.tcl`` runs ahead of the builder
(``PRE_CTS_TCL``). It finds the ``clk`` pad and the channel between the
block rows in the database and puts ``sg13g2_buf_16`` cells on a spine
from the pad to the channel's east mouth (1,518, 1,397 um). A second buffer
at the pad feeds the taps short of the mouth. The pad net's 200 loads go to
seven taps by their hierarchy names, each tap at the mean place of its
loads: the streams' gates, the rest of the channel (root gates, control,
channel words, root-gate enables), the engine and banks, the south (register
file, SPI, reset, test clock muxes), and the GPIO gates of the west, east
and north sides. The spine's nets are ``dont_touch``, so the builder keeps
them and builds a tree below each tap.

The builder balances the registers below one tap, but not one tap against
another, so ``flow/chip/trunk_balance.tcl`` runs first in the hook after
the tree. It puts ``sg13g2_buf_4`` cells in front of each early tap until
its latest register comes within 0.05 ns of the latest register of the
tree at the slow corner, then frees the trunk's nets for the bank clocks.
It added 21 buffers to the trunk's 10.

Two first designs were tried in sessions of the tree step on the same
placement, and not kept as runs. With the taps and the gates' nets given
to the builder as ``-clk_nets``, as sign-off's notes on closing advise for
an own trunk (Clock gates, trunks and fences), no branch behind a clock
gate was balanced and the chip's registers spread over 3 ns. With a buffer every 350 um, each stage took 0.12 to
0.13 ns in the cell and 0.01 to 0.02 ns in the wire, and the eight stages
from the pad into the channel took 1.12 ns in the flow's timer. The trunk
therefore takes spans of up to 1,500 um.

Results
-------

Insertion delay counts from ``clk`` at its port, without derates, in ns,
as in the clock tree record. The chip level's cells are those that the
check counts on the ``clk`` tree. Cells above the gates are the buffers and
inverters between the pad and the first clock gate or register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder alone
     - Designed trunk
   * - chip registers, slow: min, max, mean
     - 2.720, 3.112, 2.889
     - 2.431, 3.064, 2.689
   * - blocks' registers, slow: min, max
     - 2.722, 2.895
     - 2.904, 3.051
   * - GPIO registers, slow: mean west, east, north
     - 2.880, 2.889, 2.888
     - 2.553, 2.553, 2.580
   * - root gates, slow
     - 1.557 to 1.569
     - 1.691 to 1.707
   * - root gates, fast
     - 0.728 to 0.738
     - 0.893 to 0.907
   * - skew of the chip's registers, slow and fast (limit 0.15)
     - 0.392, 0.170
     - 0.633, 0.272
   * - skew of the GPIO registers, slow: west, east, north
     - 0.143, 0.216, 0.252
     - 0.221, 0.378, 0.293
   * - skew of each block, slow
     - 0.113
     - 0.113
   * - unshared path of the chip's registers, slow (limit 1.00)
     - 2.065
     - 2.623
   * - point where the chip's registers part, slow
     - 1.047
     - 0.441
   * - figures over the budget, slow and fast, of 20 each
     - 7, 1
     - 8, 5
   * - levels after the pad: deepest, chip registers
     - 16, 12 to 16
     - 16, 10 to 16
   * - buffers and inverters at the chip level
     - 1,399
     - 1,729
   * - of them above the gates
     - 263 (187 ``sg13g2_buf_1``)
     - 176 (64 ``sg13g2_buf_1``)
   * - registers that sample a pad, ``shift``, slow: latest (limit 3.56)
     - 3.150
     - 3.181
   * - setup WNS and TNS, slow
     - -0.093, -0.212
     - -0.086, -0.169
   * - hold WNS, slow
     - 0.259
     - 0.121
   * - setup WNS and TNS, fast
     - 0.649, 0.000
     - 0.663, 0.000
   * - hold WNS, fast
     - 0.100
     - 0.100
   * - hold buffers of the repair after the tree
     - 250
     - 296

The worst setup path at the slow corner is ``spi_miso`` from the
falling edge of ``sck`` in both runs, which the ``clk`` tree does not
reach. The banks' lead over their wrappers' registers is 0.52 to 1.15 ns
with the builder alone and 0.65 to 1.14 ns with the trunk, at the slow
corner.

Where the time goes
-------------------

The figures here are the same runs' slow-corner arrivals without derates.
The trunk brings ``clk`` to the inputs of the channel's two taps, at
(963, 1,312) and (1,137, 1,334) um, at 1.11 to 1.13 ns, after the pad
(0.44 ns), the pad buffer and the mouth. The builder's own tree brings it
to a buffer at (1,092, 1,319) um at 1.09 ns, after four cells. A
``sg13g2_buf_16`` that drives a long span takes as long as the shorter
stages it replaces, so the trunk gains nothing on the way into the
channel.

The root gates are clocked where the blocks' registers match the rest of
the tree, and the rest waits for the streams. Behind the trunk, stream 8's
entry registers see ``clk`` 1.47 ns after the streams' tap, at 2.83 ns:
the stream gate stands about 1,100 um from the entry gate, and the entry
gate's 34 registers spread over 480 by 750 um. The balance step holds
every tap to that branch. The channel's tap, which carries the root gates,
took one buffer, so the root gates came 0.14 ns later than with the builder
alone. The engine's tap took three buffers before the repair and the bank
clocks' moves, and ended latest, at 3.06 ns on a link register.

The balance step matches each tap's latest register, not the spread below
it, and the taps part at the pad, so the chip's registers spread by 0.63 ns
and carry 2.62 ns of unshared path, against 0.39 and 2.07 ns from the
builder, which balances the whole tree and parts the chip's registers at
1.05 ns. The builder also spent more cells below seven taps than on the
whole tree. Only the part above the gates, which runs in every idle cycle,
shrank, from 263 cells, most of them ``sg13g2_buf_1`` in balancing chains,
to 176, more of them large. Its power was not measured.

Verdict
-------

The trunk is worse than the builder's own tree and is not adopted. It
misses 13 of the check's 40 figures at the two corners, against the
builder's 8, meets none that the builder misses, and misses the chip's
skew and unshared path by more. Its earlier chip and GPIO registers (0.20
to 0.34 ns on average) come with later blocks and root gates, 46 more hold
buffers and 330 more tree cells. Setup stays within 0.015 ns of the
builder's, and hold at the slow corner keeps 0.14 ns less margin. The code stays on the branch, off by default,
and ``make cts-chip CHIP_CLOCK_TRUNK=1`` (and the same setting for
``route-chip``) builds the tree from it.

The figures point at the gates rather than the trunk. Behind the trunk the
whole tree waits for the streams' entry registers, whose stream and entry
gates stand far from each other and from their registers. Gates placed
beside their registers would shorten that branch, and with it every
register and the root gates, whichever tree stands above them. That was
not tried.
