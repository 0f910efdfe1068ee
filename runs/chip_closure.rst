Closure of the chip's open items
================================

After the first whole sign-off (run ``chip_signoff_1``, layout e9f9b99) the
chip was open on the two-block power ratio, ``spi_miso`` setup, hold in
shift at the pad inputs, a GPIO scan-input setup miss, clock slew at three
root-gate enable registers, metal and GatPoly density, NW.b1, pad
capacitance and its cell count, and both levels were short of mutants. This
record covers the RTL change that the power run called for, the layout
changes, and the runs that checked them. The final figures are those of
run ``chip_signoff_4`` in ``runs/signoff.rst``.

Power
-----

The power run of ``chip_signoff_1`` was split by the instance names of the
final netlist (typical corner, each workload's steady window) to find what
runs when the blocks do not. Figures are in mW.

.. code-block:: text

   group                          workload  two_blocks   idle
   engine streams                   10.461      4.716    0.959
     of which clock tree             2.132      1.275    0.718
   engine block links                6.542      2.583    0.535
   engine bank arbiters              2.947      2.017    0.076
   engine banks (wrappers)           1.162      0.740    0.411
   GPIO output groups                1.190      1.131    1.009
   GPIO synchronizers                0.976      0.975    0.974
   clock and reset                   0.758      0.670    0.602

Three causes stood out. The GPIO output registers followed line 0 in every
cycle, because a select word resets to 0 and the group gate opened for any
pad whose select named a line, and the 32 synchronizers ran on the free
clock. Each bank arbiter's field select kept the last winner between
accesses, so the words that a link offered to other banks toggled every
bank's inputs (the arbiters' logic kept 68% of its full-load power with two
blocks of five). The streams' entry, run, lap, address, position and count
gates and the links' access registers sat on the free clock.

The RTL change (commit 393029a):

* ``GPIO_INPUT_ENABLE`` (``0x2212``, cleared by reset) runs the
  synchronizers of each group of four pads. The testbench enables the
  inputs that each run uses.
* The GPIO group gate opens only in a cycle in which the next value of an
  output or output-enable register differs from its present value.
* Between accesses each arbiter's field select rests on the SPI port,
  whose fields are still.
* Each block link clocks its access registers from a request until its
  read has returned.
* Each stream's other gates hang below its stream gate. Every one of their
  enables implies the stream gate's ``clock_open``.

All twelve testbench runs pass on the new RTL. The measured ratios are in
``runs/own_checks.rst``.

MISO
----

Sign-off's path in ``chip_signoff_1``, from ``spi_sck`` falling at its pin:
0.25 ns for the board's buffer, 0.78 ns in the input pad, three tree
buffers before the test clock mux (0.56 ns), the mux (0.22 ns), five more
tree levels (0.85 ns), an inverter, the register (0.36 ns), the
boundary-scan mux (0.21 ns), two repair inverters (0.11 ns) and the output
pad into 5.34 pF (3.87 ns), 1.43 ns over the 5.75 ns left after
uncertainty.

``flow/chip/sck_tree.tcl`` now rebuilds the path after the tree is built.
The tree buffers between the pad and the mux are removed. The register
takes its falling-edge clock from an ``sg13g2_a22oi_1`` that makes the
mux's selection and its inverse in one stage, and a NAND-NAND select
(``sg13g2_nand2_1``, ``sg13g2_nand2_2``) replaces the boundary-scan mux and
the inverter pair. Every cell is found by query from the two ports and kept
from repair. Three layouts were tried in partial sign-off runs: the mux and
an inverter on the clock with an inverter pair after the mux (-0.103 ns),
the present one (-0.030 ns), and an ``sg13g2_a22oi_1`` with an
``sg13g2_inv_8`` as the select and pad driver (-0.132 ns, the a22oi took
0.31 ns into the inv_8). The register beside the ``spi_miso`` pad instead of
the ``spi_sck`` pad lost 0.08 ns in the flow, since the wire from the
core's first row to the pad pin stays and the register's own load grew.

.. code-block:: text

   step                               chip_signoff_1   chip_signoff_4
   board buffer and input pad               1.03             1.04
   clock path to the register               1.59             0.17
   register clock-to-output                 0.36             0.41
   boundary-scan select and drivers         0.32             0.29
   output pad into 5.34 pF                  3.87             3.88
   slack against 5.75 ns                   -1.43            -0.034

The other sck registers stay on the tree behind the mux. The MISO register
is clocked about 0.6 ns ahead of their mean, inside sign-off's bound for
port registers.

Hold in shift at the pads
-------------------------

The shift ECO (``flow/chip/eco_shift.tcl``) had held every net behind a
signal input pad under dont_touch. It now puts delay cells in front of each
pin that samples a pad and misses hold in shift: the 34 boundary-scan
captures, the chain heads' scan inputs and the ``spi_cs_n`` synchronizer,
with at most six ``sg13g2_dlygate4sd3_1`` each. The chain heads' scan
inputs had been bound to 1.5 ns from their GPIO pin in function, like the
synchronizers on the same nets. That bound now covers the synchronizers'
first stages alone, and every other ``clk`` register gets the full period
from a GPIO pin, since function never selects a scan input.

The 32 GPIO synchronizer first stages stay open. Their hold in shift needs
the data to arrive after the whole clock latency (about 2.5 ns at the slow
corner) with a tester edge 0 ns after ``clk`` at its pin, and their 1.5 ns
bound from the pin, which the five-cycle GPIO latency sets, leaves no room
for that delay.

Other items
-----------

* Clock slew: the root-gate enable branch is driven by an ``sg13g2_buf_4``
  at the gate with the delay cell beside the registers, 69 ps at typical
  against 223 ps.
* GPIO scan-input setup (-0.013 ns): the function ECO had switched off the
  CLK to SCD checks, which sign-off times. They now stay on.
* The flow's timing reports read the parasitics without the port nets,
  whose pad metal the flow's extraction gave about 1.6 pF. Its MISO figure
  then came within 0.04 ns of sign-off's, against 3.2 ns before.
* Sign-off read the channel lines into the new GPIO group gates up to
  0.4 ns later than the flow, and one bank's ``A_MEN`` 2% over its slew
  limit. The function ECO repairs the GPIO registers and gates with 0.5 ns
  more setup in hand and 0.35 ns in general, keeps 15% of each slew and
  capacitance limit, and buffers each bank's ``A_MEN`` at its pin.
* Sign-off then still read one long channel line into GPIO group 3's gate
  0.488 ns late (run ``chip_signoff_3``), which the flow's own extraction
  read on time. A last ECO session (``flow/chip/eco_extracted.tcl``, target
  ``eco-signoff-chip``) takes sign-off's SPEF of the slow corner from a
  parasitics-only run, repairs setup with 0.15 ns in hand and routes the
  touched nets again. It mended that path in 29 nets. The layout of
  ``chip_signoff_4`` had two such sessions, the first on the SPEF of
  ``chip_signoff_3``. The second also removed eight leaf buffers of the
  clock tree that the bank clock moves had left without loads, whose open
  outputs the project's timing and power checks had refused; the clock
  tree script now removes them itself.
* NW.b1: the 222 markers were the banks' own NWell, which reaches 0.225 um
  past their outline, against the first standard cell of each row, 1.715 um
  away. A hard placement blockage 3 um around every bank keeps cells out.
  The pads' placement boxes are now trimmed against such a halo instead of
  moved along the edge.
* Density: ``flow/chip/fill.py`` crosses each Activ fill square with a
  GatPoly bar (GatPoly 11.4% to 16.9%) and fills the gaps that the kit's
  metal fill leaves on Metal2 to Metal5 in 100 um tiles under 30%, with
  3 um squares, 1 by 3 um bars and 1 um squares. Every 800 um window passes
  (worst 29.6% on Metal2), and the globals stay under 60%.
* Mutants: the block's bench now sweeps every channel line over every PAL
  input of block 0 and resets the chip with ``clk`` stopped; the chip's
  adds a sweep of every pad's output-enable modes, a readback of every
  block's words, a compare pass with held registers in the chain run and a
  last-block restart in the circular run. The block catches 28 of 30
  against 26 (25 before), the chip 28 of 30 against 26 (24 on the new RTL
  before the bench change).

Open
----

* Pad capacitance: the specification's 10 pF board load and the bond pad's
  own 0.35 pF exceed the range of the output pads' tables (10 pF).
* Cell count: 19,363 logic cells at synthesis against 18,000.
* Hold in shift at the 32 GPIO synchronizer first stages, as above.
* ``spi_miso`` setup, 0.034 ns short, as above.
* Flat timing across the levels finds 0.23 ns more on a path from inside
  block 0 into a GPIO gate than the chip's run through the block's views
  (``runs/own_checks.rst``).
