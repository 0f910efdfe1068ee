Flat timing against sign-off: the standard cells' Liberty
=======================================================

The project's flat timing check (``make check-flat-timing``,
``scripts/flat_timing.tcl``) times the chip with the five copies of the
block's netlist and parasitics in place of its views, every mode at every
corner, one ``sta`` session each. On the layout of ``chip_signoff_8``
(commit 80ef3cf) it failed at the slow corner in ``func`` by -0.143 ns,
into GPIO group 3's clock gate from a block's macrocells through the
channel, where the chip's sign-off through the views met the same path
by +0.092 ns. Review finding R33 had put the difference down to a derate
that the views were thought to leave out, and the chip's ECO had repaired
setup into the blocks with 0.4 ns more margin on that reading.

Cause
-----

The check read another library than sign-off. The flow and sign-off read
the standard cells' Liberty of the flow's platform (revision 0.1.3, June
2025); the check read the copy in the kit's own ``libs.ref`` folder, a
later revision (0.1.4, November 2025). Their delay tables agree within
0.2%, but the later revision gives each input pin a range of capacitance
where the earlier one gives one figure (``sg13g2_inv_4`` pin ``A``: 0.0108
pF, against a range of 0.0090 to 0.0121 pF). The timer takes the top of
the range for late paths and the bottom for early ones, so a stage reads
more load at setup and less at hold (12% more and 16% less on that pin). On a two-inverter
test netlist at the slow corner, without derates, the later revision read
``sg13g2_inv_4`` at 0.0568 ns against 0.0523 ns.

Timed once more through the views, the same path (``g_block[2]``
macrocell 3 to ``u_gpio.g_group[3].u_group_gate``) reads -0.102 ns on the
later revision and +0.092 ns on the platform's, as in sign-off. Flat on the
platform's revision it reads +0.097 ns: the views agree with the flat
netlist within 5 ps on this path, and no derate is missing from them.

Fix
---

``scripts/levels.tcl``, which the flat timing, clock tree, clock slew,
utilization and power checks share, reads the platform's standard cell
Liberty (``CHECK_CELL_VIEWS``, by default the flow's platform folder), and
the pad and SRAM views from the kit as before. The 0.4 ns setup margin
into the blocks (``CHIP_BLOCK_SETUP_MARGIN``) is retired from the chip's
ECO, since its reason was this reading. The buffers at the blocks' channel
source pins stay, for the 0.14 pF that a channel line puts on the block's
``sg13g2_buf_1``.

Before and after
----------------

Flat check on the layout of ``chip_signoff_8`` with each library, against
the chip's own sign-off of that layout (worst slack of each scene, ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat, kit 0.1.4 (setup / hold)
     - Flat, platform 0.1.3 (setup / hold)
     - ``chip_signoff_8`` (setup / hold)
   * - ``func`` slow
     - -0.143 / 0.210
     - -0.041 / 0.351
     - -0.041 / 0.351
   * - ``func`` typical
     - 0.438 / 0.146
     - 0.443 / 0.226
     - 0.443 / 0.226
   * - ``func`` fast
     - 0.702 / 0.075
     - 0.706 / 0.132
     - 0.706 / 0.137
   * - ``shift`` slow
     - 1.080 / 0.210
     - 1.270 / 0.351
     - 1.270 / 0.351
   * - ``shift`` typical
     - 4.416 / 0.146
     - 4.468 / 0.226
     - 4.468 / 0.226
   * - ``shift`` fast
     - 6.029 / 0.075
     - 6.075 / 0.132
     - 6.075 / 0.137

On the platform's library the flat run misses only on ``spi_miso``
(-0.041 ns, as sign-off does, an item that stands open with its cause),
and every other worst slack equals sign-off's or lies within 5 ps of it.
The report lines of the remaining miss::

    Startpoint: u_spi.miso$_DFF_NP0_
    Endpoint: spi_miso (output port clocked by sck)
    func     slow         -0.041        0.351       -0.041        0.351

Weakness that stays
-------------------

The design is built and signed off on the platform's revision 0.1.3. On
the kit's revision 0.1.4 the chip would miss setup at the slow corner in
``func`` by 0.143 ns and keep 0.075 ns of hold at the fast corner (the
first column above). Moving the flow and sign-off to the later revision is
a change of library for the whole design, not a correction of this check,
and it has not been made.

The check was run again on the kit's revision on the layout of the clean
run ``clean_run_7`` (commit 22f4812), with ``CHECK_CELL_VIEWS`` set to the
kit's ``libs.ref/sg13g2_stdcell/lib`` folder and the run's sign-off
netlists and extraction, in ``func`` and ``shift`` at the slow and fast
corners (the typical corner was not run). The platform's column is the
same run's own flat check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat, kit 0.1.4 (setup / hold)
     - Flat, platform 0.1.3 (setup / hold)
   * - ``func`` slow
     - -0.278 / 0.251
     - 0.040 / 0.364
   * - ``func`` fast
     - 0.702 / 0.091
     - 0.706 / 0.132
   * - ``shift`` slow
     - 0.587 / 0.251
     - 0.735 / 0.364
   * - ``shift`` fast
     - 5.860 / 0.056
     - 5.906 / 0.132

The worst misses at the slow corner are now the channel paths between
blocks, which are also the chip's worst on the platform's library (+0.040
ns). Such a path leaves a block, passes the channel's select and its
buffers and enters the other block's PAL inputs, and many of its stages
drive five to eight inputs, where the later revision's upper pin
capacitance weighs most. The worst endpoint reads 0.32 ns less than on the
platform's library::

    Startpoint: g_block[3].u_block/pal_arrays[0].u_pal.macrocells[0]$_DFF_PN0_
    Endpoint: g_block[4].u_block/pal_arrays[0].u_pal.macrocells[3]$_DFF_PN0_
                                        -0.278   slack (VIOLATED)

The weakness has grown from 0.143 to 0.278 ns and stays as described
above.
