Chip clock tree, routing and ECO
================================

The chip goes from the placement of the chip placement run record through
``make cts-chip``, ``make route-chip`` and ``make eco-chip`` to the
variant ``eco`` of the flow, which sign-off takes. ``make gds-chip`` then
adds the seal ring and fill to its layout. Timing is read in the flow's
own sessions with extracted parasitics (``flow/chip/report_timing.tcl``,
reports in ``build/udb_chip/timing``). The picture of the routed chip is
``runs/udb_chip_routed.png``.

Clock tree
----------

The tree builder balances the blocks' clock pins against their insertion
delay, which the block's Liberty views give (0.74 to 0.87 ns at the slow
corner), so each block's root gate is clocked that much ahead of the chip's
registers. The hook after the tree (``flow/chip/clock_tree.tcl``) then does
two things before the repair:

* It moves the clock pin of each bank's gate up the tree, to the net whose
  arrival lies nearest 0.8 ns ahead of its own at the slow corner, among
  nets with room under the fanout limit of 8. The banks' inputs need 0.78
  to 0.93 ns of hold at the slow corner against about 0.35 ns of
  clock-to-output, which the early clock covers. The eight gates came 0.71 to
  0.90 ns early.
* It hangs the three enable registers of each block's root gate on the
  gate's own clock net, behind a ``sg13g2_dlygate4sd1_1``, so that the gate
  and the registers that open it see the same edge. Without the delay cell
  the registers stood 1.55 ns ahead of the mean, over the 1.2 ns that
  sign-off allows in shift, where every register lies on a port path.

The first tree, with ``CTS_BUF_DISTANCE`` at 100 um, strung up to 13
buffers along the 2 mm from the ``clk`` pad to the west pads. Without it
the builder picks its own distance, and ``-max_skew 0.4`` bounds its skew,
because sign-off holds the GPIO registers, which stand on all four sides,
within 0.5 ns of their mean:

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Buffers
     - Latency at the slow corner (ns)
   * - ``CTS_BUF_DISTANCE`` 100
     - 24
     - 1,711
     - 2.57 to 4.02
   * - builder's distance
     - 16
     - 1,137
     - 1.58 to 3.10
   * - builder's distance, ``-max_skew 0.4``
     - 18
     - 1,647
     - 1.58 to 2.98

The latency counts from the ``clk`` pad's core side, and its spread is
mostly the blocks' early root gates.

Routing
-------

Global routing of the first layout overflowed by 26,900 tracks after the
extra passes, in the 135 um strip between B3 and the banks, where the
placer puts the engine, in the banks' pin channels, and in the 10 um gap
between the two rows of banks. The layer adjustments of 0.65 and 0.5 on
Metal2 and Metal3 left Metal4 as the only vertical layer there. The later
layouts take 0.35 and 0.3, and 40 um between the rows of banks:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow (tracks)
     - Router violations
   * - 1, adjustments 0.65 and 0.5, banks 10 um apart
     - 26,927 after 8 extra passes
     - 250
   * - 2, adjustments 0.35 and 0.3, banks 40 um apart
     - 2,584 after 30 extra passes
     - 0
   * - 3, as 2, with the block's new views
     - 2,837 after 30 extra passes, 561 after repair
     - 0

The 250 violations of the first run were all off-grid ends of the
TopMetal2 straps and Metal1 rails at the west edge of the keep-out corner,
which stood at x = 1,590.936 um. The keep-out's edges are now snapped to
the rows. The overflow that is left lies in the banks' pin channels (the
tightest gcell, at (1,915, 1,037) um, is at 121%) and at the blocks' pin
edges, and the detailed router closes it.

A diode (``sg13g2_antennanp``) stands beside each of the blocks' 1,055
signal pins and gates that the blocks drive, placed before global routing
(``flow/chip/antenna_cells.tcl``), because the block's abstract states no
antenna areas. The router's own repair added 92 jumpers and 3 diodes and
found no antenna violation at the end.

ECO
---

The ECO works on the routed database in two sessions, because the shift
and functional constraints cannot both be read into one session and taken
back out:

* ``flow/chip/eco_shift.tcl`` reads only the shift constraints and pads
  hold in scan shift, where the SPI and TAP registers are clocked from
  ``clk`` and the tester's inputs come 0 ns after ``clk`` at its pin. It
  inserted 1,119 hold buffers, on the chains and on ``scan_en``. The nets
  behind the signal input pads are left alone: a first run padded them as
  well, and the functional session then found the GPIO synchronizers 9 ns
  late.
* ``flow/chip/eco.tcl`` reads the functional constraints, repairs setup
  and hold in place (368 buffers, 196 cells resized, 22 hold buffers),
  clears the wires of the 2,816 nets of new, resized or moved cells and of
  the shift session's nets, routes them again with antenna repair, and
  fills the rows again. The router ends with no violation. Its timer
  checks the scan flops' shift input in function, which sign-off drops
  under ``scan_en`` at 0, so the session switches those checks off.

Results
-------

Setup and hold are those of the flow's session with extracted parasitics,
in function.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold slow (ns)
     - Setup WNS fast (ns)
     - Hold fast (ns)
     - Cell area (um2)
   * - placed, ideal clocks
     - 0.003
     - 0.000
     - 0.041
     - 0.718
     - 0.002
     - 533,272
   * - clock tree
     - -0.839
     - -0.839
     - 0.272
     - 0.739
     - 0.100
     - 557,021
   * - routed
     - -4.059
     - -4.170
     - 0.245
     - 0.733
     - 0.087
     - 577,970
   * - after the ECO
     - -4.066
     - -4.066
     - 0.355
     - 0.686
     - 0.137
     - 595,687

The cell area counts the chip's standard cells and diodes, without fill.
With the blocks' cells and the banks it fills 48.5% of the core; with the
blocks' and banks' outlines, 62%. After the ECO the one failing endpoint in
function is ``spi_miso``. In shift the flow's timer puts the worst setup at
-1.76 ns (``jtag_tdo`` and ``spi_miso``, which sign-off passes) and the
worst hold at -4.35 ns, at the GPIO synchronizers' first stages.

Named paths
-----------

These are the repaired chip's, at the slow corner unless stated. Arrivals
count from the clock edge at the pin, so they include the clock latency,
which the flow's sessions put at 4.5 to 5.5 ns: they give the pad's input
1.9 pF, against sign-off's 0.23 pF, and so 1.8 ns more for the board's
buffer to drive it.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ns)
     - Slack (ns)
   * - channel: ``g_block[1]`` to ``g_block[3]`` through a line
     - 7.704
     - 0.423
   * - chain between blocks: ``g_block[0]`` to ``g_block[3]``
     - 7.865
     - 0.445
   * - bank read: bank 3 to its read register
     - 9.718
     - 1.713
   * - bank inputs, hold: ``A_DIN`` of bank 7, slow and fast
     - 4.885, 2.034
     - 0.474, 0.184
   * - MISO: falling ``spi_sck`` at the pin to ``spi_miso``
     - 29.816
     - -4.066
   * - GPIO input: pad to the first synchronizer stage
     - 0.96
     - 0.14
   * - GPIO output: output register to the pin (``gpio[13]``)
     - 11.698
     - 0.052

Layout
------

``make gds-chip`` takes the repaired chip's GDS, in which the flow has
merged the block's, the banks', the pads' and the bond pads' layouts, and
adds three things in the top cell: the kit's seal ring on the die edge
(``sealring.py``), the kit's fill of Metal1 to TopMetal2 (``filler.py``
with ``no_activ``, about 5 minutes), and an Activ fill of its own
(``flow/chip/fill.py``), 3.4 um squares on a 5 um pitch outside every cell,
which took 35 s for 0.45 mm2. The kit's own Activ fill does not finish in
useful time on this die. The kit's density rules then run on the result
(``build/udb_chip/final/density``):

.. list-table::
   :header-rows: 1

   * - Rule
     - Before fill
     - After fill
   * - Activ, global (35% at least)
     - 29.3%
     - pass
   * - GatPoly, global (15% at least)
     - 11.4%
     - 11.4%, fails
   * - Metal1 to Metal5, global (35% at least)
     - 12.9 to 30.3%
     - pass
   * - Metal1 to Metal5, any 800 um window (25% at least)
     - 95 windows under
     - 33 windows under, on Metal2 to Metal5

The windows that stay under lie over the blocks, whose own routing leaves
no room for the kit's 1 um fill squares and whose layout carries no fill of
its own. GatPoly has no room either: outside the cells the Activ fill takes
the free space, and inside the rows the n-well edges leave none.

Partial sign-off
----------------

``signoff run signoff/udb_chip.toml --only
slack,clocks,electrical,grid,routing,antenna`` on the repaired chip:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What fails
   * - antenna
     - pass
     -
   * - grid
     - pass
     -
   * - clocks
     - pass
     -
   * - routing
     - pass
     -
   * - slack
     - fail
     - setup in function at the slow corner, -0.027 ns from
       ``u_gpio.g_sync[30]`` to ``chn_in[38]`` of ``g_block[0]``;
       ``spi_miso``, -0.80 ns; hold in shift, -2.66, -1.70 and -1.16 ns at
       the slow, typical and fast corners, at the 72 endpoints behind the
       signal input pads
   * - electrical
     - fail
     - 34 output pad pins carry 10.35 pF, the board's 10 pF and the bond
       pad's own, over the 10 pF that their delay tables reach

Sign-off's worst slacks by mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - -0.804
     - 0.439
     - 0.706
     - 0.223
     - 0.104
     - 0.045
   * - shift
     - 0.700
     - 4.369
     - 6.020
     - -2.662
     - -1.701
     - -1.157

Its clock latency is 2.62 ns and its clock skew 1.51 ns, over 3.30 m of
signal wire.

The first repaired layout also failed routing, because the flow put the
signal ports on TopMetal2 over the bond pads; ``flow/chip/bond_pins.tcl``
now moves them to Metal5, within the bond pad. It also had two clock nets
over the fanout limit and the GPIO registers 0.81 ns from their mean, which
the delay cells at the root gates and ``-max_skew`` mended.

Sign-off's clock latencies are about 2 ns shorter than the flow's, because
its extraction gives the pad's input 0.23 pF where the flow's gives
1.9 pF. Its MISO path from the falling edge at the pin: 0.25 ns for the
board's buffer, 0.79 ns in the input pad, 0.96 ns of ``sck`` tree, 0.68 ns
in the register and its mux, and 3.88 ns in the output pad into 5.3 pF,
6.55 ns against the 5.75 ns that the budget leaves after uncertainty.

Open
----

* MISO misses its 6 ns budget by 0.80 ns in sign-off. The register
  already stands in front of the pad, and the output pad alone takes
  3.88 ns; a shorter ``sck`` tree to this one register would break the
  skew bound on the port registers of ``sck``.
* The 10 pF board load of the specification fills the output pads' delay
  tables exactly, so the bond pad's own load puts every output pad over
  them. The load or the limit needs another look.
* One channel path from a GPIO synchronizer into a block misses by
  0.027 ns in sign-off, which the flow's extraction does not see.
* Hold in shift at the GPIO synchronizers' first stages, and at the chains'
  first flops, which hang on the same pad nets, cannot be met together
  with the 1.5 ns bound from the pin in function while the clock reaches
  those registers 2.5 ns or more after its pin. The shift constraints'
  minimum input delay of 0 ns is the tester's; a later tester edge, or a
  clock that reaches the pad registers early, would settle it.
* Global routing leaves 561 tracks of overflow after repair.
* GatPoly density is 11.4% against 15%, and 33 windows of Metal2 to
  Metal5 over the blocks stay under 25%. The block's layout needs fill of
  its own, or denser routing layers.
