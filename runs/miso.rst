MISO path
=========

``spi_miso`` must change within 6 ns of ``spi_sck`` falling at its pin,
5.75 ns after the setup uncertainty (specification, Timing budgets). Every
layout since the first closure pass missed it by 0.030 to 0.041 ns at the
slow corner, the clean run ``clean_run_6`` (commit bda1dfa) by 0.037 ns.
The launch stays on the falling edge of ``spi_sck``.

Cause
-----

Sign-off's path in ``clean_run_6``, from ``spi_sck`` falling at its pin
(slow corner, 5% late derate in each step):

.. code-block:: text

     Cap      Slew     Delay      Time   Description
   232.7840    0.3080    0.2463   20.2463 v spi_sck (in)
    13.5576    0.1890    0.7978   21.0440 v u_pad_spi_sck.u_cell/p2c (sg13g2_IOPadIn)
     4.3697    0.1240    0.1715   21.2155 ^ miso_clock_select/Y (sg13g2_a22oi_1)
               0.1240    0.0003   21.2158 ^ u_spi.miso$_DFF_NP0_/CLK (sg13g2_sdfrbpq_1)
     4.6544    0.0625    0.3642   21.5800 ^ u_spi.miso$_DFF_NP0_/Q (sg13g2_sdfrbpq_1)
     8.5548    0.1107    0.1210   21.7010 v miso_core_nand/Y (sg13g2_nand2_1)
    40.7840    0.1694    0.1701   21.8711 ^ miso_output_nand/Y (sg13g2_nand2_2)
  5343.1938    2.4534    3.9157   25.7868 ^ u_pad_spi_miso.u_cell/pad (sg13g2_IOPadTriOut30mA)
                                 -0.0368   slack (VIOLATED)

The pads and the board's edge are fixed by the kit and the constraints.
Of the three cells between them, two were weak for their place:

* The clock select, an ``sg13g2_a22oi_1``, raises its output through two
  PMOS devices in series at drive 1: 0.17 ns into 4.4 fF, with a 0.12 ns
  edge at the register's clock pin that also slows its clock-to-output.
* The first NAND of the boundary-scan select, at drive 1, drives the
  second NAND's drive-2 input: 0.12 ns, with a 0.11 ns edge that the
  second NAND carries into the pad's input.

Study
-----

``scripts/miso_path_model.py`` builds the path from pin to pin for each
choice of cells, with the routed nets' wire capacitance of ``clean_run_6``
as lumped loads, and times it in sta with the platform's slow Liberty, the
SPI constraints and 5% derates. It leaves wire resistance out and reads
about 30 ps better than sign-off; the differences between rows are the
figures of interest. Its output (setup slack of the rising and falling
output, ns):

.. code-block:: text

   variant                                   rise_ns  fall_ns
   a22oi_1 select, nand2_1 (bda1dfa)          -0.007    0.006
   a22oi_1 select, nand2_2                     0.023    0.025
   a21oi_1 select, nand2_2                     0.047    0.049
   a21oi_2 select, nand2_1                     0.053    0.066
   a21oi_2 select, nand2_2                     0.083    0.085
   a21oi_2 select, sdfrbpq_2, nand2_2          0.053    0.053
   a21oi_2 select, sdfrbp_1, nand2_2           0.071    0.111

An ``sg13g2_a21oi_2`` makes the same selection in one stage with twice the
drive, since the test clock needs no AND term of its own in the select: an
``sg13g2_and2_1`` beside it passes ``clk`` while ``test_mode`` is high and
holds the third input low otherwise, off ``spi_sck``'s path. With the first
NAND at drive 2 as well the model gains 90 ps. A stronger register
(``sdfrbpq_2``) or one with an inverted output (``sdfrbp_1``) gains less on
the rising output.

Fix
---

``flow/chip/sck_tree.tcl`` builds the select as an ``sg13g2_a21oi_2``
(A1 ``spi_sck``, A2 the inverse of the select, B1 the test clock through
``miso_test_clock_gate``) and the first NAND as an ``sg13g2_nand2_2``. The
cells stay where they were, in the core's first row beside the
``spi_sck`` pad.

Found on the way (review finding R44): in ``shift`` the flow's timer
inferred a clock-gating check from ``spi_sck`` on A1 against the test
clock on B1, although ``test_mode`` holds A2 at 0 there and A1 cannot
reach the output. The shift ECO tried to pad A1 with hold delay cells
(-0.90 ns at the fast corner) and stopped on the cell's dont-touch.
``flow/chip/miso_gating.tcl`` switches off inferred gating checks on that
cell in the shift ECO and the flow's timing reports, after reading from
the timer's constant propagation that A2 is held at 0. Sign-off infers no
such check: its ``slack`` check of ``shift`` passes at every corner.

Result
------

Run ``miso_partial_1``: the working build of the fix (the placement of
``clean_run_6``, tree, routing, the three ECO sessions and the GDS made
again), then ``signoff run signoff/udb_chip.toml --only
slack,clocks,electrical``. ``slack`` passes every item and asks for the
pending row of ``spi_miso`` to be removed; ``clocks`` passes (16 items);
``electrical`` stays open on the pad load alone.

.. code-block:: text

     Cap      Slew     Delay      Time   Description
   232.7840    0.3080    0.2463   20.2463 v spi_sck (in)
    16.9635    0.1936    0.8042   21.0504 v u_pad_spi_sck.u_cell/p2c (sg13g2_IOPadIn)
     4.3889    0.0701    0.1323   21.1828 ^ miso_clock_select/Y (sg13g2_a21oi_2)
               0.0701    0.0003   21.1830 ^ u_spi.miso$_DFF_NP0_/CLK (sg13g2_sdfrbpq_1)
     7.2659    0.0660    0.3594   21.5424 v u_spi.miso$_DFF_NP0_/Q (sg13g2_sdfrbpq_1)
     9.0596    0.0761    0.0669   21.6093 ^ miso_core_nand/Y (sg13g2_nand2_2)
    37.4954    0.2011    0.2077   21.8170 v miso_output_nand/Y (sg13g2_nand2_2)
  5346.6191    3.5875    3.8709   25.6879 v u_pad_spi_miso.u_cell/pad (sg13g2_IOPadTriOut30mA)
                                  0.0621   slack (MET)

.. list-table::
   :header-rows: 1

   * - Step (slow corner)
     - ``clean_run_6``
     - ``miso_partial_1``
   * - board's buffer and input pad
     - 1.04 ns
     - 1.05 ns
   * - clock select to the register's clock pin
     - 0.17 ns
     - 0.13 ns
   * - register clock-to-output
     - 0.36 ns
     - 0.36 ns
   * - boundary-scan select and pad driver
     - 0.29 ns
     - 0.27 ns
   * - output pad into 5.35 pF
     - 3.92 ns (rising)
     - 3.87 ns (falling)
   * - ``spi_miso`` slack against 5.75 ns
     - -0.037 ns
     - +0.062 ns
   * - flow's slack at ``spi_miso`` (final timing report)
     - -0.030 ns
     - +0.065 ns

On the same layout the chip's worst setup slack is +0.040 ns (the GPIO
input bound) and its worst hold +0.138 ns, as before; the project's flat
timing check (slow and fast corners, on sign-off's netlist and SPEF of
this run) passes in both modes and agrees with sign-off within 6 ps, and
the correlation check finds every one of the chip's 80 endpoints within
3 ps of sign-off.

The clean run ``clean_run_7`` (``runs/clean_run_7.rst``) built commit
22f4812 from a clean checkout into an empty build and gave the same
``spi_miso`` path, step for step, and +0.062 ns: the chip's sign-off
there is open only on the pad load.
