Chip placement
==============

The chip was placed with ``make place-chip`` on the floorplan of the chip
floorplan run record, with the block's routed views and six blocks. The
first three runs had the block's earlier 480 x 518 um outline on a core of
2,217.6 um; the fourth has the 336 x 707 um outline on 2,034.24 um. Timing
is read at the slow and fast corners with ideal clocks and wires estimated
from the placement (``flow/chip/report_timing.tcl``, reports in
``build/udb_chip/timing``). The picture is ``runs/udb_chip_placed.png``.

Runs
----

The first placement had only the flow's repair of slews and loads. The
engine then missed the clock by 2.0 ns, on its configuration read and its
bank grant paths, which run through 14 levels of single-drive gates:

.. code-block:: text

   u_engine.u_config.beat_write$_DFF_PP0_/CLK      0.000
   ...
   _41850_/Y (sg13g2_nor4_1)              0.985    8.043 ^
   _41856_/Y (sg13g2_nand4_1)             0.790    8.833 v
   u_engine.u_config.read_shift[7]$_DFF_PP0_/D     8.837
   slack (VIOLATED)                               -2.014

A setup repair after the resize step (``flow/chip/resize.tcl``) sized and
buffered these paths and met the clock with 0.64 ns to spare:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |   WNS  |   TNS  | Viol
      0 |       0 |       0 |        0 | ... | -2.416 | -270.1 |  622
    30f |    2147 |    9874 |     2714 | ... |  0.477 |    0.0 |    0

The second run left the GPIO output registers 6.8 ns from their pins,
because each register also drives its read-back and boundary-scan loads
(0.21 pF behind a repair buffer) and reaches the pad through the
test-mode override. With the 1.0 ns input pad path that is 7.85 ns, over
the 7.5 ns that a five-cycle GPIO round trip allows. The third run repairs
the GPIO outputs once more against a 6 ns share before the constraints are
read again, which brought the sum to 7.23 ns. The fourth run takes the
block's new outline and the smaller core that it allows, with the keep-out
corner held to a tenth of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
   * - 1, repair of slews and loads
     - -2.014
     - -190.263
     - -0.498
     - 599,564
   * - 2, setup repair after resize
     - 0.638
     - 0.000
     - -0.488
     - 594,007
   * - 3, GPIO outputs repaired
     - 0.633
     - 0.000
     - -0.005
     - 600,506
   * - 4, new block outline, 2,034.24 um core
     - 0.968
     - 0.000
     - -0.004
     - 597,870
   * - 5, five blocks, smaller engine, scan, 1,878.24 um core
     - 0.087
     - 0.000
     - 0.002
     - 532,160
   * - 6, as 5, with the block's new views
     - 0.003
     - 0.000
     - 0.002
     - 533,272

Setup is at the slow corner and hold at the worst corner; hold is repaired
only after the clock tree. The cell area counts the chip's standard cells.

The fifth run takes five blocks, the smaller engine and the core of the
chip floorplan run record, and the flops are scan flops stitched into
eight chains before the repair (chip scan run record). The sixth is the
same layout made again after the block's views changed, and is the one
that goes on to the clock tree. Its worst setup path is the channel from
``g_block[1]`` to ``g_block[0]``. Its named paths, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ns)
     - Slack (ns)
   * - channel: ``g_block[1]`` to ``g_block[0]`` through a line
     - 3.948
     - 0.003
   * - chain between blocks: ``g_block[0]`` to ``g_block[3]``
     - 3.396
     - 0.683
   * - bank read: bank 3 to its read register
     - 5.736
     - 1.106
   * - bank inputs, hold: ``A_DIN`` of bank 7, before hold repair
     - 0.922
     - 0.041
   * - MISO: falling ``spi_sck`` to ``spi_miso``
     - 4.559
     - 1.191
   * - GPIO input: pad to the first synchronizer stage (``gpio[23]``)
     - 1.009
     - 0.087
   * - GPIO output: output register to the pin (``gpio[11]``)
     - 6.605
     - 5.145

Ideal clocks leave out the clock latency, which is 4 to 5.5 ns in the
flow's sessions and about 2.5 ns in sign-off's, so the MISO and GPIO output
figures are far too kind here (chip routing run record).

Named paths
-----------

These are the fourth run's, at the slow corner unless stated, with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Path
     - Delay (ns)
     - Slack (ns)
   * - channel: ``g_block[0]`` ``chn_out[3]`` through a line to its own
       ``chn_in[11]``, from the clock edge
     - 2.808
     - 1.047
   * - bank read: ``A_CLK`` to ``A_DOUT[31]`` of bank 2 (5.477 in the
       macro) and on to the wrapper's read register
     - 5.818
     - 1.135
   * - bank inputs, hold: ``A_DIN[20]`` of bank 4 (slow) and
       ``A_BIST_DIN[4]`` of bank 0 (fast), before hold repair
     - 0.778, 0.310
     - 0.003, -0.004
   * - MISO: falling ``spi_sck`` at the pin to ``spi_miso`` into 5 pF
       (6.0 ns budget)
     - 4.555
     - 1.195
   * - GPIO input: pad to the first synchronizer stage (``gpio[23]``),
       bounded to 1.5 ns
     - 1.008
     - 0.229
   * - GPIO output: output register to the pin into 10 pF (``gpio[11]``)
     - 6.347
     - 5.403

The GPIO input and output paths together take 7.36 ns of the 7.5 ns that
a five-cycle round trip allows. After this run the bound on the GPIO inputs
was cut from 2.5 to 1.5 ns, so that the two bounds add up to 7.5 ns. The
same placement then has a worst setup slack of 0.229 ns, on that bound. Hold at the bank inputs is left to the
repair after the clock tree, with a margin of 0.1 ns.

Early sign-off
--------------

``signoff run --early`` on the placed DEF gives SIGNOFF PARTIAL with sdc,
constrained and exceptions passing in both modes and every corner. It ran
on a configuration that differs from ``signoff/udb_chip.toml`` only in the
design file, because the testbench's ``tb/design.json`` did not exist yet.
It notes the two multicycle paths on the SPI pins as in need of the
project's own proof.

Open
----

IR drop and the full sign-off have not been run. The clock tree, routing
and the partial sign-off are in the chip routing run record.
