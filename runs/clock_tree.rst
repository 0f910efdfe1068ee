Clock tree insertion delay and skew
===================================

The ``clk`` tree was measured over both levels with the project's clock tree
check (``make check-clock-tree``, ``scripts/clock_tree.tcl``) against the
budget in the Clocking section of the specification. The check read the chip
of commit 70ceae3 as sign-off run ``chip_signoff_4`` exported it, netlist
and SPEF of each corner, and the block's netlist and SPEF from its latest
whole sign-off (the run recorded after ``block_signoff_3`` on the block's
views from the corner extractions), read for each of the five instances.
Both came from the main build's ``build/signoff/``, given through
``CHECK_TOP_NETLIST``, ``CHECK_BLOCK_NETLIST``, ``CHECK_TOP_PARASITICS`` and
``CHECK_BLOCK_PARASITICS``, and the report went to a build folder of its
own. A first run on the outputs of ``block_signoff_3`` gave the same figures
at the slow corner. Each mode and corner took about 30 s in ``sta``.

The check fails in ``func`` at both corners and passes in ``shift``. The
blocks meet the budget, and the chip's own registers and the GPIO registers
of each side do not:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``func`` slow
     - ``func`` fast
   * - skew of the chip's registers
     - 0.15 ns
     - 0.690 ns
     - 0.443 ns
   * - skew of the GPIO registers, west, east, north
     - 0.15 ns
     - 0.512, 0.523, 0.155 ns
     - 0.311, 0.286, 0.059 ns
   * - skew of each block
     - 0.15 ns
     - 0.113 ns
     - 0.049 ns
   * - unshared path of the chip's registers
     - 1.00 ns
     - 2.436 ns
     - 1.171 ns
   * - unshared path of the GPIO registers, west, east, north
     - 1.00 ns
     - 2.221, 2.337, 1.674 ns
     - 1.011, 1.047, 0.700 ns
   * - unshared path of each block
     - 1.00 ns
     - 0.794 ns
     - 0.342 ns

In ``shift`` the 94 registers that sample a pad see ``clk`` at most 3.124 ns
after its port at the slow corner and 1.344 ns at the fast corner, against
3.56 ns.

Figures
-------

Insertion delay counts from the rising edge of ``clk`` at its port, with
the board's driver, without derates, in ns. ``gates`` is the mean arrival
at the first clock gate above each pin (the pin's own arrival where no gate
is above it), ``branch`` the arrival at the deepest tree pin that the
group's pins share, and ``unshared`` the latest pin less ``branch``.
``levels`` counts the cells after the ``clk`` pad. ``all but early`` leaves
out the bank clocks, the root-gate enable registers and the MISO register.

``func``, slow corner:

.. code-block:: text

   group          clock   pins    min    max   mean   skew  levels  gates branch unshared
   chip           clk     3845  2.533  3.223  2.898  0.690   12-16  1.874  0.787    2.436
   block 0        clk     1172  2.911  3.024  2.958  0.113   14-15  1.536  2.231    0.794
   block 1        clk     1172  2.865  2.978  2.912  0.113   14-15  1.528  2.185    0.793
   block 2        clk     1172  2.815  2.929  2.863  0.113   14-15  1.537  2.135    0.793
   block 3        clk     1172  2.835  2.948  2.882  0.113   14-15  1.528  2.155    0.793
   block 4        clk     1172  2.838  2.951  2.885  0.113   14-15  1.532  2.157    0.793
   gpio west      clk      192  2.496  3.008  2.917  0.512   13-15  2.310  0.787    2.221
   gpio east      clk      192  2.601  3.124  2.942  0.523   13-15  2.337  0.787    2.337
   gpio north     clk      128  2.804  2.959  2.897  0.155   13-15  2.328  1.285    1.674
   spi            clk        6  2.589  2.591  2.589  0.002   14-14  2.589  2.320    0.271
   root enables   clk       15  1.707  2.093  1.952  0.385     6-7  1.952  1.285    0.807
   banks          clk        8  1.873  2.328  2.221  0.455     8-8  1.963  0.787    1.542
   all            clk    10246  1.707  3.223  2.898  1.516    6-16  1.701  0.787    2.436
   all but early  clk    10223  2.496  3.223  2.900  0.727   12-16  1.701  0.787    2.436
   spi            sck      140  1.640  1.776  1.720  0.136    8-10  1.222  1.046    0.730
   miso           sck        1  0.514  0.514  0.514  0.000     1-1  0.514  0.514    0.000
   all            sck      141  0.514  1.776  1.711  1.261    1-10  1.217  0.400    1.375
   all but early  sck      140  1.640  1.776  1.720  0.136    8-10  1.222  1.046    0.730
   tap            tck      236  2.280  2.559  2.470  0.280   13-15  1.430  1.174    1.386
   all            tck      236  2.280  2.559  2.470  0.280   13-15  1.430  1.174    1.386

``func``, fast corner:

.. code-block:: text

   group          clock   pins    min    max   mean   skew  levels  gates branch unshared
   chip           clk     3845  1.057  1.500  1.290  0.443   12-16  0.856  0.330    1.171
   block 0        clk     1172  1.297  1.346  1.319  0.049   14-15  0.728  1.004    0.342
   block 1        clk     1172  1.301  1.349  1.322  0.049   14-15  0.724  1.007    0.342
   block 2        clk     1172  1.269  1.317  1.291  0.048   14-15  0.729  0.976    0.342
   block 3        clk     1172  1.274  1.323  1.296  0.049   14-15  0.724  0.981    0.342
   block 4        clk     1172  1.271  1.319  1.292  0.049   14-15  0.725  0.978    0.342
   gpio west      clk      192  1.030  1.341  1.290  0.311   13-15  1.046  0.330    1.011
   gpio east      clk      192  1.091  1.377  1.301  0.286   13-15  1.057  0.330    1.047
   gpio north     clk      128  1.265  1.325  1.297  0.059   13-15  1.062  0.624    0.700
   spi            clk        6  1.068  1.069  1.069  0.001   14-14  1.069  0.957    0.112
   root enables   clk       15  0.801  0.943  0.893  0.141     6-7  0.893  0.624    0.318
   banks          clk        8  0.786  1.028  0.961  0.242     8-8  0.864  0.330    0.699
   all            clk    10246  0.786  1.500  1.297  0.714    6-16  0.792  0.330    1.171
   all but early  clk    10223  1.030  1.500  1.298  0.471   12-16  0.792  0.330    1.171
   spi            sck      140  0.678  0.731  0.710  0.053    8-10  0.503  0.420    0.311
   miso           sck        1  0.210  0.210  0.210  0.000     1-1  0.210  0.210    0.000
   all            sck      141  0.210  0.731  0.707  0.521    1-10  0.501  0.162    0.569
   all but early  sck      140  0.678  0.731  0.710  0.053    8-10  0.503  0.420    0.311
   tap            tck      236  0.997  1.140  1.080  0.143   13-15  0.630  0.518    0.622
   all            tck      236  0.997  1.140  1.080  0.143   13-15  0.630  0.518    0.622

``shift``, slow corner:

.. code-block:: text

   group          clock   pins    min    max   mean   skew  levels  gates branch unshared
   chip           clk     3845  2.533  3.223  2.898  0.690   12-16  1.874  0.787    2.436
   block 0        clk     1172  2.911  3.024  2.958  0.113   14-15  1.536  2.231    0.794
   block 1        clk     1172  2.865  2.978  2.912  0.113   14-15  1.528  2.185    0.793
   block 2        clk     1172  2.815  2.929  2.863  0.113   14-15  1.537  2.135    0.793
   block 3        clk     1172  2.835  2.948  2.882  0.113   14-15  1.528  2.155    0.793
   block 4        clk     1172  2.838  2.951  2.885  0.113   14-15  1.532  2.157    0.793
   gpio west      clk      192  2.496  3.008  2.917  0.512   13-15  2.310  0.787    2.221
   gpio east      clk      192  2.601  3.124  2.942  0.523   13-15  2.337  0.787    2.337
   gpio north     clk      128  2.804  2.959  2.897  0.155   13-15  2.328  1.285    1.674
   spi            clk      146  2.589  2.811  2.748  0.222   14-16  2.270  1.399    1.411
   tap            clk      236  2.431  2.711  2.622  0.280   13-15  1.581  1.325    1.386
   root enables   clk       15  1.707  2.093  1.952  0.385     6-7  1.952  1.285    0.807
   banks          clk        8  1.873  2.328  2.221  0.455     8-8  1.963  0.787    1.542
   miso           clk        1  1.535  1.535  1.535  0.000     7-7  1.535  1.535    0.000
   all            clk    10623  1.535  3.223  2.890  1.688    6-16  1.706  0.636    2.586
   all but early  clk    10599  2.431  3.223  2.892  0.792   12-16  1.706  0.636    2.586

``shift``, fast corner:

.. code-block:: text

   group          clock   pins    min    max   mean   skew  levels  gates branch unshared
   chip           clk     3845  1.057  1.500  1.290  0.443   12-16  0.856  0.330    1.171
   block 0        clk     1172  1.297  1.346  1.319  0.049   14-15  0.728  1.004    0.342
   block 1        clk     1172  1.301  1.349  1.322  0.049   14-15  0.724  1.007    0.342
   block 2        clk     1172  1.269  1.317  1.291  0.048   14-15  0.729  0.976    0.342
   block 3        clk     1172  1.274  1.323  1.296  0.049   14-15  0.724  0.981    0.342
   block 4        clk     1172  1.271  1.319  1.292  0.049   14-15  0.725  0.978    0.342
   gpio west      clk      192  1.030  1.341  1.290  0.311   13-15  1.046  0.330    1.011
   gpio east      clk      192  1.091  1.377  1.301  0.286   13-15  1.057  0.330    1.047
   gpio north     clk      128  1.265  1.325  1.297  0.059   13-15  1.062  0.624    0.700
   spi            clk      146  1.068  1.170  1.146  0.101   14-16  0.947  0.580    0.590
   tap            clk      236  1.072  1.215  1.155  0.143   13-15  0.704  0.592    0.622
   root enables   clk       15  0.801  0.943  0.893  0.141     6-7  0.893  0.624    0.318
   banks          clk        8  0.786  1.028  0.961  0.242     8-8  0.864  0.330    0.699
   miso           clk        1  0.642  0.642  0.642  0.000     7-7  0.642  0.642    0.000
   all            clk    10623  0.642  1.500  1.292  0.859    6-16  0.792  0.266    1.235
   all but early  clk    10599  1.030  1.500  1.293  0.471   12-16  0.792  0.266    1.235

The ``clk`` tree passes at most 16 cells after the pad. In ``func`` the chip
level holds 491 buffers, 1,241 inverters, 223 clock gates and one
``sg13g2_a22oi_1``, and each block 27 buffers, 250 inverters and 49 gates.
In ``shift``, where ``clk`` also runs through the test clock muxes into the
``sck`` and ``tck`` trees, the chip level holds 534 buffers, 1,377
inverters, 231 gates and four other cells. The chip's 1,732 buffers and
inverters compare with the 1,647 buffers that the flow reported after
building the tree (Chip clock tree, routing and ECO). ``sck`` (10 levels,
140 registers at 1.64 to 1.78 ns and the MISO register at 0.51 ns) and
``tck`` (15 levels, 236 registers at 2.28 to 2.56 ns) are small.

Each bank's clock leads the mean of its wrapper's 47 registers by 0.39 to
0.83 ns at the slow corner and 0.22 to 0.37 ns at the fast corner. Banks 1
and 4 lead by 0.40 and 0.39 ns, because their wrappers' registers come
early (2.72 ns on average, against 2.93 to 3.08 ns at the other banks).
Hold at the bank inputs is met in ``chip_signoff_4``.

Where the delay goes
--------------------

At the slow corner the board's driver brings ``clk`` to the pin at 0.28 ns
and the pad's output at 0.42 ns. Five more cells reach the block root gates
at 1.52 ns, and one of these stages takes 0.50 ns, most of it in 0.18 pF of
wire. The branches to the GPIO and MBIST gates pass ``sg13g2_buf_1`` stages
of up to 0.57 ns. The chip's other gates are clocked at 1.30 to 2.64 ns.
Below the root gate, the gate, the wire to the block's pin and the block's
own tree take 1.3 to 1.5 ns more, and the chip's registers are balanced to
the blocks' 2.8 to 3.0 ns.

Hold in shift at the pads costs delay cells, and the tree sets how many. The
94 registers that sample a pad (32 GPIO first stages, 38 boundary-scan
cells, 9 TAP registers, 7 SPI registers, and 8 chain heads: six GPIO output
registers and the TDO and MISO registers) see ``clk`` at 1.54 to 3.12 ns,
2.71 ns on average, 0.44 ns inside the six delay cells that the shift repair
gives a pin. By the budget's formula they need three to six
``sg13g2_dlygate4sd3_1`` each at the slow corner, about 480 in all. Their
first gates are clocked at 1.94 ns on average, so 56% of the delay lies in
the tree above the gates and 15% before the tree (the board's driver and the
pad, 0.42 ns). The GPIO first stages come latest (2.52 to 3.12 ns, mean 2.87
ns, 2.27 ns of it above their gates).

The layout of 70ceae3 has no test select in front of the first stages, so
their padding had to fit the 1.5 ns bound from the pin in ``func``, about
0.33 ns after the pad and the stage's setup. Their hold in ``shift`` would
then have needed the clock within (0.95 x (0.13 + 0.33) + 0.25 - 0.05 -
0.10) / 1.05 = 0.51 ns of the port, counting the stage's -0.25 ns hold time.
The port and pad alone take 0.42 ns, so no tree could have met it. With the
derates, the pad's rising edge (0.12 ns on that path) and that hold time,
the latest stage reads 0.95 x 0.12 - 1.05 x 3.124 - 0.05 + 0.25 = -2.96 ns,
as flat timing found (-2.962 ns, Project's own checks on the signed-off
layouts). The test select that the RTL took after this layout moves their
padding onto a path that only ``shift`` times.

The tree above the root gates runs in every workload. The power report of
the same layout (Power of the final layouts) puts 201 cells and 2.01 mW
there, of 2.68 mW of standard-cell power in the idle run.

The derate is set by where the branches part. The chip's registers and the
GPIO registers of the west and east sides share only the first three cells
(to 0.79 ns), so a path between two of their branches carries up to 2.44 ns
of unshared clock path on each side and 0.24 ns of derate, against the 0.10
ns that the register budget keeps. About 1.1 ns of that unshared path lies
above the gates (0.79 ns to the gates' mean of 1.87 ns) and 1.0 ns on
average below them. The blocks part inside their own tree, at 2.14 to 2.23
ns, and keep to 0.79 ns.

The skew of the chip's registers runs from the wrapper registers of banks
4 and 5 (2.53 ns) to a stream's entry registers (3.22 ns). At the GPIO
sides the earliest registers, output registers and synchronizers beside the
pads, come at 2.50, 2.60 and 2.80 ns (west, east, north), and the latest,
select registers and synchronizers, at 3.01, 3.12 and 2.96 ns. Setup and
hold of every register path in function are met at every corner in
``chip_signoff_4`` all the same, with the hold repair's delay cells.

Bad input
---------

``make check-clock-tree-bad`` runs ``func`` at the slow corner with
``tests/cases/clock_tree_tight.budget``, a skew limit of 0.05 ns, and fails
on the blocks' own skew as well:
``FAIL: func/slow: skew of block 0 0.113 ns over its 0.050 ns`` and
``FAIL: func/slow: 13 of 20 clock tree figures over their budget``.

Second attempt: the layout tool's tree repair
---------------------------------------------

The tree builder is told ``-max_skew 0.4`` (``CTS_ARGS`` in
``flow/chip/config.mk``), looser than the specification's 0.15 ns. The
layout tool's own tree repair, ``repair_clock_tree``, evens out a standing
tree and reroutes and extracts a routed one. It was run once with the
specification's skew, ``repair_clock_tree -max_skew 0.15 -rounds 3``, on
the routed and repaired chip of the working build at commit 8d7d3e3, read
with the flow's extraction at the slow and fast corners, in a scratch
session that wrote nothing back. It changed no clock cell and no
connection (``CTS-0902: This round changed 0 clock cells and
connections``) and reported the ``clk`` skew at 1,170 ps before and after;
that figure counts the bank clocks and the root-gate enable registers,
which the tree takes early on purpose. The tree was left as it was.

The figures of the release run, read with the platform's standard cell
Liberty (``runs/flat_timing.rst``), are in ``runs/release_1_0.rst``.

Third attempt: the bank clock taps and the builder's skew bound
---------------------------------------------------------------

The release run's latest chip registers, the bank wrappers, links,
configuration and MBIST registers (3.0 to 3.55 ns at the slow corner), lay
below tree stages that the clock script had loaded with a bank's clock.
To take each bank gate 0.8 ns early, the script hung the gate's clock pin
on a net further up its branch, and the wire to the bank, up to 0.13 pF,
then hung on a stage that the tree builder had sized for a short net. One
such stage, a ``sg13g2_buf_1`` that the builder uses as a delay, took
0.68 ns with a 0.85 ns edge, and five bank gates shared one more (review
finding R42). The registers below came up to 0.7 ns late. The placement
estimate of the tree stage showed it before any routing: the chip's
registers skewed by 0.79 ns, and by 0.60 ns once the gates hung behind
their own buffers but some of those buffers still sat on ``buf_1`` stages.

The fix has two parts, both in the flow's clock scripts:

* Each bank gate is clocked by an ``sg13g2_buf_8`` that stands beside the
  driver of a size-8 or size-16 stage on the gate's own branch and drives
  the wire to the gate. The stage is chosen for the lead less 0.2 ns for
  the buffer.
* The tree builder is bounded by the specification's skew, 0.15 ns, in
  place of 0.4 ns. It keeps about 0.27 ns of the bound back for legalizing
  and routing, so it balances as closely as it can.

A third change was tried and not kept: each clock gate moved to the middle
of its loads before the tree, since the placer leaves a gate beside its
enable logic, up to 1.7 mm from the registers that it clocks.

Each variant was built from the placement to the repaired, routed chip in
a working build and measured with the clock tree check on the flow's final
netlist and extraction (``func``; the release run's figures were measured
the same way and equal its own check's). Skew and unshared path in ns,
limits 0.15 and 1.00 ns:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - release_1_0
     - taps, bound 0.4
     - taps, bound 0.15 (kept)
     - and gates moved
   * - chip skew
     - 0.949
     - 0.380
     - 0.396
     - 0.303
   * - chip unshared path
     - 2.599
     - 2.047
     - 2.299
     - 2.042
   * - GPIO skew, west, east, north
     - 0.247, 0.560, 0.605
     - 0.259, 0.279, 0.232
     - 0.144, 0.164, 0.129
     - 0.199, 0.246, 0.253
   * - GPIO unshared path, west, east, north
     - 1.56, 2.34, 2.31
     - 1.58, 1.92, 1.88
     - 1.85, 2.06, 2.03
     - 1.78, 1.97, 1.95
   * - chip registers, earliest to latest
     - 2.60 to 3.55
     - 2.61 to 2.99
     - 2.86 to 3.26
     - 2.83 to 3.13
   * - bank leads over their wrappers
     - 0.76 to 1.18
     - 0.72 to 1.31
     - 0.65 to 0.86
     - 0.23 to 1.23
   * - standard-cell power, two blocks over full load
     - 44.4%
     - 44.5%
     - 44.8%
     - not run

At the fast corner the kept variant's figures are within the budget except
the chip's skew (0.170 ns): the chip's unshared path is 0.975 ns and the
GPIO sides skew by 0.062 to 0.067 ns.

The kept variant meets the skew budget on the west and north GPIO sides and
comes within 0.014 ns on the east side. It puts about 0.25 ns more latency
on the chip's registers than the bound of 0.4 ns, and 0.4 mW more into the
two-block workload than that bound, which leaves that target 0.2 points from
its limit. Moving the gates shortened the chip's paths below their parting
point and cut its skew to 0.303 ns, but left two bank gates with 0.23 ns of
lead, because their branches had no stage of size 8 or 16 at the wanted
time, and spread the GPIO sides again. The taps and the bound made no
change to setup or hold that the flow could see: the flow's worst slack
was -0.024 ns before and -0.026 ns after, on ``spi_miso``, and its hold
slack +0.138 and +0.136 ns.

In ``shift`` the registers that sample a pad see ``clk`` at most 3.43 ns
after its port at the slow corner, against 3.56 ns.

The clean runs of the kept variant, ``clean_try_5`` and ``clean_run_6``
(``runs/clean_run_6.rst``), gave the same figures from sign-off's netlists
and extraction: 0.396 and 2.299 ns for the chip, 0.144, 0.164 and 0.129 ns
of skew on the GPIO sides, every ``shift`` figure within the budget.

What still limits the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's registers part at the fifth stage after the pad, 0.96 ns after
the port, and spread over the die: the stream entries, links and bank
wrappers of the engine, the register file and the GPIO registers of three
sides. From that point each of them passes up to 16 more cells: the
distribution across up to 1.3 mm of die, the gate, the subtree behind
it, and the delay stages that balance them against the blocks' own trees,
which begin 0.9 ns before a block's registers. The unshared path of the
chip's registers (2.30 ns) and of each GPIO side (1.85 to 2.06 ns) is
therefore over the 1.00 ns that the register budget allows, and the
remaining skew of 0.40 ns comes from stream entry and link subtrees whose
gates stand up to 1.7 mm from their registers. Meeting the unshared-path
budget needs a different clock structure: a trunk that carries the
balancing delay before the chip's registers part, and gates placed among
their registers with the enable nets buffered to them.

After the MISO path change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The MISO path change of review findings R28 and R44 (``runs/miso.rst``)
does not touch the ``clk`` tree builder's part of the tree step, but the
repair sessions and routing after it work on a changed netlist. In the
clean run ``clean_run_7`` (``runs/clean_run_7.rst``, commit 22f4812) the
check gives, at the slow corner, a chip skew of 0.359 ns and an unshared
path of 2.285 ns, GPIO sides of 0.148, 0.168 and 0.125 ns of skew with
1.88 to 2.11 ns unshared, and blocks of 0.118 and 0.769 ns; at the fast
corner the chip's skew is 0.212 ns (0.170 before) and its unshared path
1.029 ns (0.975 before), now also over the budget. In ``shift`` the
registers that sample a pad see ``clk`` at most 3.51 ns after its port,
against 3.56 ns. The spread of a few tens of picoseconds between these
runs is that of the repair and routing, not of a change to the tree's
structure.

What a passing tree would need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same check output of ``clean_run_7`` shows why no trunk alone can meet
the unshared-path budget for the chip's registers. Their first clock gates
are clocked at 1.917 ns on average and the registers at 2.991 ns, so 1.07
ns lies below the gates on average, more than the 1.00 ns that the budget
allows from the parting point to the latest register. Even a trunk that
carried every chip register's path up to its gate would leave the group
over the budget. The subtrees below the gates are that deep because each
gate stands beside its enable logic, up to 1.7 mm from its registers, and
part of the delay that balances them against the blocks' trees lies below
the gates.

On each GPIO side the registers lie 0.58 to 0.60 ns below their gates
(gates at 2.33 to 2.39 ns, registers at 2.93 to 2.97 ns on average). A
spine along the side that shared the path up to the gates would still have
to reach gates up to about 1.15 mm from its middle. At the 0.14 ns per
350 um that the designed trunk's stages took (Designed clk trunk, in
``runs/clock_trunk.rst``), that is about 0.45 ns, and the side would come
to about 1.05 ns, at the budget's edge.

A tree that meets the budget would therefore need all of these at once:
the chip's gates moved among their registers with their enables buffered
to them, subtrees of no more than about 0.5 ns below each gate, and the
balancing delay against the blocks carried on one trunk before the chip's
registers part. No such structure was built, since these estimates leave
it at the edge of the budget with no margin, and the two-block workload is
0.2 points from its power target.

Cost on the worst paths
~~~~~~~~~~~~~~~~~~~~~~~

The tree's cost on a path is the late launch clock less the early capture
clock and the credit for their shared part. On the five worst setup paths
of ``func`` at the slow corner in the flat check of ``clean_run_7``
(``build/checks/flat_timing.txt``), all channel paths between blocks, it
comes to 0.19 to 0.27 ns, against the 0.25 ns that the register budget
keeps for skew and derate (Timing budgets, in the specification):

.. list-table::
   :header-rows: 1

   * - Path
     - Launch clock, late
     - Capture clock, early
     - Shared-path credit
     - Cost
     - Slack
   * - block 1 macrocell to block 3 macrocell (four paths)
     - 3.081 to 3.082
     - 2.745 to 2.751
     - 0.144
     - 0.19
     - +0.040 to +0.071
   * - block 1 status register to block 4 macrocell
     - 3.071
     - 2.642
     - 0.163
     - 0.27
     - +0.074

Most of the cost is derate on the clock paths below the point where two
blocks' clocks part, above their root gates. Taken back out of the
derates, the two registers' clocks differ by about 0.04 ns on the first
four paths and 0.14 ns on the fifth.

Fourth attempt: taps by the budget's groups
-------------------------------------------

The first trunk tapped the data flow, so the chip's registers still parted
at the trunk's root and spread over four taps. The fourth attempt gives
each group of the budget a tap of its own and hands the builder the rest:

* ``CHIP_CLOCK_TRUNK=groups``: the designed trunk of the first attempt,
  with one tap for the chip's own registers, one for the GPIO registers of
  each side (named by pad, as the check groups them) and one for the block
  root gates. ``flow/chip/trunk_balance.tcl`` then delays each early tap,
  so the chip's registers part at their tap and the balancing delay
  against the blocks stands on the trunk above it.
* ``CHIP_CLOCK_GATES=move`` puts each ``clk`` gate at the middle of its
  loads before the trunk is built, deepest gates first, instead of beside
  its enable logic. ``copy`` also splits the loads of a gate into parts no
  wider than 300 um and gives each part a copy of the gate, with the same
  enable, test enable and clock (``flow/chip/clock_gates.tcl``).
* ``CHIP_CLOCK_LEAVES=1`` puts an ``sg13g2_buf_1`` ahead of each leaf whose
  registers come over 0.12 ns before the latest register of their tap, in
  up to three passes.

Each variant was run as ``make cts-chip NUM_CORES=4`` with its settings
from the placement of ``clean_run_9`` (its repeat at 77a6f9b), which every
run shares, with the flow files of commit 5cdda31. The run with no setting,
``chip_cts_stock_2``, wrote a tree database byte for byte equal to that of
the clean run. The tree's figures come from the project's clock tree check
on each run's ``4_1_cts.odb``, written out as a netlist with placement
estimates of its wires as SPEF at the slow and fast corners, read with the
block's netlist and SPEF from the clean run's sign-off. The estimates have
no wire for the 16 tie nets into the blocks, which carry no clock, so the
check's refusal of drivers without parasitics was left out for these runs.
Setup and hold are the flow's own after the repair in the hook after the
tree (``4_cts_slow.txt``).

``func``, slow corner, in ns, limits 0.15 ns for skew and 1.00 ns for the
unshared path:

.. list-table::
   :header-rows: 1

   * - Figure
     - builder alone (``chip_cts_stock_2``)
     - group taps (``chip_cts_groups_1``)
     - and gates moved (``chip_cts_groups_move_1``)
     - and gates copied (``chip_cts_groups_copy_1``)
     - gates moved, leaves evened (``chip_cts_groups_leaves_1``)
   * - chip skew, unshared path
     - 0.199, 2.078
     - 0.196, 1.842
     - 0.234, 1.581
     - 0.292, 1.666
     - 0.193, 1.707
   * - GPIO skew, west, east, north
     - 0.092, 0.164, 0.128
     - 0.243, 0.166, 0.300
     - 0.171, 0.275, 0.233
     - 0.154, 0.489, 0.197
     - 0.197, 0.110, 0.116
   * - GPIO unshared path, west, east, north
     - 1.816, 2.034, 2.005
     - 1.214, 1.249, 1.358
     - 0.906, 1.153, 1.092
     - 1.032, 1.418, 0.863
     - 0.978, 1.155, 1.152
   * - chip registers, earliest to latest
     - 2.887 to 3.086
     - 2.623 to 2.819
     - 2.514 to 2.748
     - 2.581 to 2.873
     - 2.682 to 2.875
   * - figures over the budget, slow and fast, of 20 each
     - 6, 0
     - 8, 0
     - 7, 0
     - 7, 2
     - 5, 0
   * - pad registers in ``shift``, slow, latest (limit 3.56)
     - 3.501
     - 3.241
     - 3.475
     - 3.206
     - 3.474
   * - clock gates, and buffers and inverters, at the chip level
     - 223, 1,577
     - 223, 1,589
     - 223, 1,689
     - 611, 2,022
     - 223, 2,653
   * - setup WNS and TNS, hold WNS, slow
     - -0.047, -0.058, 0.224
     - -0.049, -0.060, 0.188
     - -0.073, -0.085, 0.269
     - -2.966, -15.436, 0.123
     - -0.071, -0.082, 0.221

The taps by group cut the unshared paths, most of all on the GPIO sides,
and took 0.2 to 0.4 ns of latency off the chip's registers. The builder
balances the branches of one tap coarsely, so the skew of the GPIO sides
went up. Moving the gates shortened the chip's paths most. Copying them
(388 copies) did not shorten them further, put 388 more clock pins on the
part of the tree that runs in every workload, and broke setup on the
enables into the far copies by up to 2.97 ns. Evening out the leaves took
967 buffers and left the chip's skew at 0.193 ns and the west side's at
0.197 ns.

The variant with the fewest figures over the budget, gates moved and
leaves evened, was carried on through routing and the ECO stages (run
``chip_eco_groups_leaves_1``, ``make route-chip eco-chip`` with the same
settings) and measured as sign-off reads a layout, on the ECO's netlist
and extraction, against the same figures of ``clean_run_9``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean_run_9``
     - ``chip_eco_groups_leaves_1``
   * - chip skew, unshared path, slow
     - 0.359, 2.285
     - 0.342, 1.905
   * - GPIO skew, west, east, north, slow
     - 0.148, 0.168, 0.125
     - 0.236, 0.268, 0.269
   * - GPIO unshared path, west, east, north, slow
     - 1.875, 2.108, 2.064
     - 1.018, 1.253, 1.223
   * - chip skew, unshared path, fast
     - 0.212, 1.029
     - 0.160, 0.814
   * - pad registers in ``shift``, slow, latest (limit 3.56)
     - 3.511
     - 3.672
   * - figures over the budget, slow, fast and ``shift``
     - 6, 2, 0
     - 8, 1, 1
   * - flow's setup WNS in ``func``, slow; hold WNS in ``shift``, slow
     - 0.040; 0.365
     - 0.004; -1.204

Routing spread the GPIO sides further, and the registers that sample a pad
now see ``clk`` too late for the shift budget. One boundary-scan cell
(``u_boundary_scan.cells[54]``) fails hold in ``shift`` by 1.204 ns in the
flow's final timing, although the shift ECO had padded it to +0.228 ns
with six delay cells. What undid that padding was not traced, since the
variant was not kept. No setting was better on every figure, so all three
stay off and the tree of ``clean_run_9`` stands.

What limits the chip's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest register of the chip in the run with the gates moved is an
entry register of stream 3. From the point where the chip's registers part
(1.168 ns after the port), its clock takes 0.51 ns to the output of the
stream's gate, 0.53 ns more to the output of the entry's gate below it,
and 0.55 ns more to the register, 1.58 ns in all. Every stream's registers
pass two gates, the stream's and then an entry's or a counter's, and in the
placement that every run shares the registers below one stream gate span
1.0 to 1.4 mm across and the 32 registers of one entry up to 850 um. Each
of the three parts is near what its span costs at the slow corner, so
neither the trunk nor the builder's settings can take much off it.

From the delays of these runs, a group that spans the die needs about
0.5 ns from its middle to the farthest gate, and each level of gating with
a short distribution below it about 0.3 to 0.4 ns. Two levels therefore
come to about 1.2 ns even with every stream's registers placed close
together, and one level to about 0.85 ns. Meeting the budget of 1.0 ns
would need the engine's streams gated in one level in the RTL, their
registers held in placement regions, the balancing delay on the trunk and
the branches of one tap balanced within 0.15 ns, which the builder did not
reach in any run. By these estimates that leaves about 0.1 ns. It is a
change to the engine's design and floorplan, and it was not made. It would
also work against the power targets: gated in one level, the nine gates
that each stream's own gate now clocks (its four entry gates, its address
gate and four counter gates), 90 in all, would hang on the part of the tree
that runs in every workload, as the gate copies did, while the two-block
workload is 0.2 points from its limit.

Power cost of one level of stream gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-instance power tables that ``make check-power`` wrote in the
second repeat of ``clean_run_9`` (commit 1c71e09, typical corner) give a
lower bound for that cost. In the two-block workload streams 0 to 3 run and
streams 4 to 9 are idle. The gate of an idle stream stops its clock, and
its nine lower gates draw 0.004 uW together. Gated in one level, those
gates would take the free-running ``clk``. A gate of the same cell
(``sg13g2_slgcp_1``) on the free-running clock with its enable low draws
1.975 to 1.982 uW, read at the config gates of streams 4 to 9. So the 54
gates of the six idle streams would add at least 54 x 1.98 = 0.107 mW, before
the wire and buffers that the free-running tree would need to reach them.
Full load would rise by well under 0.01 mW: every stream runs there, and
its gate, which would still clock the stream's own state registers, stays
open nearly throughout (3.88 to 4.02 uW each, against 1.95 to 2.01 uW at
the closed gates of the two-block workload).

.. list-table::
   :header-rows: 1

   * - Figure (``clean_run_9``, second repeat)
     - Two levels, as built
     - One level, lower bound
   * - full-load power
     - 41.544 mW
     - 41.544 mW
   * - two-block power
     - 18.600 mW
     - 18.707 mW
   * - two blocks over full load (limit 45%)
     - 44.77%
     - 45.03%

The two-block target leaves 0.095 mW, and the gates alone take 0.107 mW of
it. In the clock tree pins of ``chip_cts_groups_move_1`` (Fourth attempt,
slow corner), every class of the chip's registers ends within 0.06 ns of
the latest (entry registers 1.580 ns below the point where they part, the streams' run and counter registers 1.52 to 1.56
ns, the synchronizers in the register file and MBIST 1.52 ns), since the
builder delays the early branches to the latest one. Taking one class of
gates out of the second level therefore lowers the chip's unshared path
only once every class of two-level registers is out of it. One level of
gating for the entries alone (24 idle gates, at least 0.048 mW) would
leave the streams' counter and run registers behind two levels at about
1.5 ns. The tree budget of the specification and the requirements'
two-block power target so exclude each other in this engine, and the power
target is the requirement.
