GPIO output share
=================

A GPIO input reaches a GPIO output through one array in five ``clk``
periods counted at the pins (37.5 ns). The fifth period is shared by the
input pad path, bound to 1.5 ns from the pin to the first synchronizer
stage, and the output path, which gets the remaining 6 ns from the clock
pin of an output or enable register to its pin, clock latency left out.
Until commit 8b08346 only the placement repair held the output share, once
and with ideal clocks. The tree stage, routing, the ECO and sign-off held
the 12 ns from ``clk`` at its pin alone, and the main build of commit
0eb1190 left the worst pin 6.965 ns from its register.

All runs used ``NUM_CORES=4`` and the block of the main build, copied with
its views. Runs ``gpio_share_1`` to ``gpio_share_4`` ran on working trees
of commit 0eb1190 ahead of commit 8b08346, and ``gpio_share_5`` at
8b08346. Timing figures are sign-off's (``signoff run
signoff/udb_chip.toml --only ...``), slow corner, with the 5% late derate
in each step. Figures marked (o) come from openroad, sign-off's timer, on
sign-off's extraction with the committed SDC, because sign-off's reports
list only the worst paths. On the output paths both read alike to 1 ps.

Constraint
----------

The share is a maximum delay from ``clk`` to a virtual clock
``gpio_share``, which has an output delay of 0 ns on every GPIO port:

.. code-block:: text

   create_clock -name gpio_share -period 7.5
   set_output_delay -clock gpio_share -max 0.0 -add_delay [get_ports {gpio[*]}]
   set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks gpio_share]
   set_false_path -from [get_clocks tck] -to [get_clocks gpio_share]

A maximum delay that ends on a port with an output delay has that delay
subtracted from it, and it replaces the clocked check on the paths that it
covers. The first form of the constraint, ``set_max_delay 1.5
-ignore_clock_latency -from [get_clocks clk] -to [get_ports {gpio[*]}]``
beside the -4.5 ns output delay against ``clk``, showed both on the main
build's layout:

.. code-block:: text

   0.0000    0.0000 ^ u_gpio.g_group[2].g_pad[3].out_register$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   ...
             6.9652   data arrival time
   1.5000    1.5000   max_delay
   4.5000    6.0000   output external delay
             6.0000   data required time

No path to a GPIO port was left in the ``clk`` group, and sign-off noted
the ports as timed by ``set_max_delay`` alone, with no port budget. The
virtual clock keeps the 12 ns check beside the share. On the clean run's
layout (``gpio_share_5`` below) the worst pin in both checks is
``gpio[13]``:

.. code-block:: text

   share, path group "path delay"
   0.0000    0.0000 ^ u_gpio.g_group[3].g_pad[1].out_register$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   0.3713    0.3713 ^ u_gpio.g_group[3].g_pad[1].out_register$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   0.2045    0.5758 ^ _20275_/X (sg13g2_mux2_2)
   0.0863    0.6621 v _20276_/Y (sg13g2_nand2_2)
   0.0848    0.7468 ^ _20277_/Y (sg13g2_inv_2)
   0.2775    1.0243 ^ scan_out_mux_5/X (sg13g2_mux2_2)
   4.6388    5.6632 ^ g_gpio_pad[13].u_pad.u_cell/pad (sg13g2_IOPadInOut16mA)
             5.6632   data arrival time
   6.0000    6.0000   max_delay
   0.0000    6.0000   output external delay
             6.0000   data required time
             0.3368   slack (MET)

   12 ns from clk, path group "clk" (openroad on sign-off's extraction)
    0.006    3.128 ^ u_gpio.g_group[3].g_pad[1].out_register$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
    4.639    8.791 ^ g_gpio_pad[13].u_pad.u_cell/pad (sg13g2_IOPadInOut16mA)
             8.791   data arrival time
    4.500   11.750   output external delay
            11.750   data required time
             2.959   slack (MET)

The 8.791 ns of the clocked path less the register's clock arrival of
3.128 ns is the share's 5.663 ns, so ``-ignore_clock_latency`` takes off
the launch clock's arrival at the register's clock pin, late derate
included, and nothing else. The data path keeps its 5% late derate (an
``sg13g2_buf_1`` into 1 pF in a small netlist timed with and without the
derates: 4.427 and 4.648 ns), and no clock uncertainty enters the check,
as for the 1.5 ns bound on the input side. The hold check at the GPIO
ports stays the one against ``clk`` (5.23 ns at slow), since
``gpio_share`` has no minimum output delay. Paths from ``tck`` (EXTEST)
into ``gpio_share`` are cut and keep their bound against ``clk``.
Synthesis writes the same netlist with this SDC as without the share.
The same subtraction makes the 7.5 ns crossing bound from ``tck`` read as
12.0 ns at the GPIO pins, which EXTEST's paths meet (table below). It was
left as it is.

Sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` checks
pass with it, and its ``slack`` check fails on the main build's layout:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.96517 ns (at least 0),
        u_gpio.g_group[2].g_pad[3].out_register$_DFF_PP0_/Q to gpio[11];
        18 of 35 endpoints miss, by 5.339 ns in all

Cause
-----

On the main build the worst path ran from ``gpio[11]``'s output register
to its pin as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cell and load
     - Delay
   * - register clock to output
     - ``sg13g2_sdfrbpq_2``, five loads, 157 fF (read-back 600 um away)
     - 0.722 ns
   * - boundary-scan select
     - ``sg13g2_mux2_1``, 275 um south of the pad beside the update stage
     - 0.366 ns
   * - test-mode override
     - ``sg13g2_nand2_1`` into 41 fF and ``sg13g2_inv_1`` into 36 fF, the
       wire back to the pad
     - 0.767 ns
   * - scan-out select
     - ``sg13g2_mux2_1``
     - 0.445 ns
   * - pad into 10.29 pF
     - ``sg13g2_IOPadInOut16mA``
     - 4.666 ns
   * - total
     -
     - 6.965 ns

The placer had put the boundary-scan select and the override beside the
boundary-scan update stage, so the path ran there and back, and the
register also drove the read-back and the group clock gate's compare.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst share
     - Other
   * - main build
     - none
     - 6.965 ns at ``gpio[11]`` (-0.965 ns)
     - 12 ns check +1.708 ns
   * - ``gpio_share_1``
     - constraint alone, ECO of the main build's routed chip
       (``make eco-chip``)
     - 6.922 ns (flow report, sign-off not run)
     - the in-place repair resized 36 cells and inserted none
   * - ``gpio_share_2``
     - constraint in every repair, pad path cells in the pads' boxes,
       chip from placement to ECO
     - 6.278 ns at ``gpio[10]``, 8 pins miss
     - hold +0.118 ns at fast
   * - ``gpio_share_3``
     - after the tree, register fanout buffered and pad path sized up and
       held; tree to ECO on the placement of ``gpio_share_2``
     - 5.673 ns at ``gpio[10]``
     - the buffer and its net had one name, which the SPEF reader took
       for pins (over 1,000 warnings), so the names were changed
   * - ``gpio_share_4``
     - as ``gpio_share_3`` with the virtual clock and new names
     - 5.667 ns at ``gpio[8]``
     - 12 ns check +3.263 ns
   * - ``gpio_share_5``
     - clean chip run from synthesis at commit 8b08346
     - 5.663 ns at ``gpio[13]`` (+0.337 ns)
     - see below

The first three runs used the first form of the constraint, which times
the share alike.

Fix
---

``flow/chip/placement.tcl`` puts every cell whose output feeds only a GPIO
pad's ``c2p`` or ``c2p_en``, back to the registers, into the pad's box
beside its registers (103 cells: the boundary-scan selects and the
test-mode overrides). ``flow/chip/clock_tree.tcl`` then, once the tree is
built and before its repair, moves every other load of each output and
enable register behind an ``sg13g2_buf_4`` beside it, sizes the pad path
cells from drive 1 to drive 2 (113 cells, the scan-out selects among
them) and holds the cells and buffers. The registers stay free, because
the shift ECO puts delay cells in front of the scan inputs of the chain
heads among them. The placement repair's second pass against a 1.25 ns
output delay is gone, since every repair now reads the share from the SDC.

The pad itself takes 4.639 ns of the share at the worst pin. From its
table at a sharp input edge it would take about 4.58 ns into 10.29 pF
with the derate, so the cells between register and pad have about
1.4 ns. They take 1.02 ns on the eight pins with the scan-out select
(``gpio[15:8]``) and 0.65 to 0.86 ns on the others.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Main build
     - ``gpio_share_5``
   * - register to pin, slow, worst pin
     - 6.965 ns (``gpio[11]``)
     - 5.663 ns (``gpio[13]``), all 32 pins 5.283 to 5.663 ns (o)
   * - register to pin, fast, worst pin
     - 2.831 ns
     - 2.399 ns (o)
   * - pin after ``clk``, slow (12 ns check)
     - 10.042 ns, +1.708 ns (o)
     - 8.791 ns, +2.959 ns (o)
   * - hold at the GPIO pins, slow
     - +5.295 ns (o)
     - +5.233 ns (o)
   * - GPIO input bound, slow
     - +0.048 ns (``clean_run_9``, whose figures the main build repeats)
     - +0.043 ns (``gpio[23]``)
   * - setup, ``func``, slow
     - +0.040 ns
     - +0.043 ns (the GPIO input bound)
   * - ``spi_miso``, slow
     - +0.062 ns
     - +0.056 ns
   * - hold, fast
     - +0.138 ns
     - +0.135 ns
   * - EXTEST, ``tck`` to a GPIO pin, against 12.0 ns
     - 9.354 ns (o)
     - 10.729 ns (o)
   * - chip cell area
     - 622,830 um2
     - 638,430 um2
   * - wire length
     - 3.330e6 um
     - 3.486e6 um

With 1.457 ns on the input side and 5.663 ns on the output side, a round
trip takes at most 37.12 ns at the pins, and 37.33 ns where an output
register is clocked later than a first stage (by up to 0.212 ns in
``gpio_share_5``), against 37.5 ns.

``gpio_share_5`` passed sign-off's ``slack``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``placement``, ``routing`` and
``parasitics`` checks, and ``electrical`` is open on the output pads'
10.35 pF alone, as listed in ``signoff/pending``. The other checks, the
block's sign-off, ``make signoff`` and the project's own checks were not
run. Sign-off's record figures change with the exceptions (18 where 16
were recorded, 1,118 excepted endpoints where 1,023 were), and cell area
and wire length with the layout.

The tree builder made another tree on the changed placement (1,877
buffers in 20 levels where the main build had 1,707 in 22). On the main
build's placement with the new SDC it gave the main build's counts again
(1,707 buffers, 22 levels, 1,030 leaf buffers), so the placement and not
the constraint moved the tree. The project's clock tree check, run at
``func``/slow on ``gpio_share_5`` with the block's flow extraction, read
a chip skew of 0.649 ns (0.359 ns on the main build) and GPIO side skews
of 0.181 to 0.315 ns (0.125 to 0.168 ns). On the west side the latest
pins are the group's setting registers, which lie away from the pads.
Hold buffers take 43,900 um2 where the main build's take 30,900 um2, most
of the added cell area, and the global-route repair put in 1,522 of them
where the main build's put in 955.
