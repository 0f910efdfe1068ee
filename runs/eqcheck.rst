Equivalence of the placed levels
================================

The placed netlist of each level is proved equal to its RTL by the
equivalence checker (``make eqcheck-block``, ``make eqcheck-chip``). The
netlist is written from the placement database after scan stitching
(``3_place.odb``), and the reference is read from the RTL files that the
level's synthesis takes. Registers are not paired one to one: the claim is
that every power-up state of the netlist acts as some power-up state of the
RTL, on every output and at every pin of a black box.

Both levels are compared with ``scan_en`` held at 0. The RTL ties the scan
ports and the layout stitches the chains through them, so the connections
that only the chains use are taken off a copy of the netlist:

.. list-table::
   :header-rows: 1

   * - Level
     - Taken off the netlist
     - Black boxes
     - Clocks
   * - ``udb_block``
     - ``scan_out`` (also removed from the reference)
     - none
     - ``clk``
   * - ``udb_chip``
     - chain ends at the eight test output muxes tied low, the blocks'
       ``scan_in`` tied low, bond pads, pad fillers, corner cells and supply
       pads left out
     - five ``udb_block``, eight ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``clk``, ``spi_sck``, ``jtag_tck``

At the chip the signal pads are read as small models, kept with the tool
files, in both designs. The checker takes a Liberty cell whose inout pin
is both driven and read only as a black box, and the reference cannot hold
such a box on a port of the top, so each pad is written as its driver onto
the pad net and a wire from the pad net to its ``p2c`` pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Compare points
     - Result
     - Proof
     - Whole target
   * - ``udb_block``
     - placed (``base/3_place.odb``)
     - 214
     - equivalent (exit 0)
     - 1.4 s
     - 2.4 s
   * - ``udb_block``
     - routed ECO variant (``eco/6_final.v``)
     - 214
     - equivalent (exit 0)
     - 1.3 s
     - 2.2 s
   * - ``udb_chip``
     - placed (``base/3_place.odb``)
     - 2,561
     - equivalent (exit 0)
     - 2.2 s
     - 3.9 s
   * - ``udb_chip``
     - synthesized (``synth/udb_chip.v``)
     - 2,561
     - equivalent (exit 0)
     - 2.1 s
     - 3.4 s

The compare points are those of the reference, counted in words: outputs
and the inputs of its registers and black boxes. Every run used three
threads and stayed under 250 MB.

To show that the comparison is not empty, two netlists with a fault were
checked. ``make eqcheck-block-bad`` ties the data input of the
``down_credit`` register of FIFO 0 low, and the checker finds the
difference at ``xfr_dn_credit[0]`` (exit 1 after 6 s, as the target
expects). A chip netlist in which the chain ends still reach the test
output muxes fails first at ``gpio[12]`` (exit 1), because in test mode
those pads carry the chain ends in the layout and 0 in the RTL. So the
test-mode paths to the pads are part of the chip's comparison.

To check another netlist, give its database or Verilog file, for example
``make eqcheck-chip EQCHECK_CHIP_NETLIST=build/udb_chip/synth/udb_chip.v
EQCHECK_CHIP_CUTS=`` for the synthesized chip, which has no chains yet.

Not checked
-----------

- The shift path. With ``scan_en`` at 0 the order and continuity of the
  chains are not compared. They are left to the floorplan and scan check
  of the placed levels, which traces every chain from port to port.
- Pulses on clocks and resets, and the crossings between ``clk``,
  ``spi_sck`` and ``jtag_tck`` at the chip. The guard against them refuses
  the chip, since the clocks meet at the test clock muxes, and it is off in
  the chip's job.
- The pad cells' own function. The models at the chip stand in for the
  kit's pads in both designs, so a pad that behaves unlike its model would
  go unseen.
- Pairing of registers one to one. A paired job was tried on both levels
  and gave no answer (exit 2), because layout names do not pair with the
  reference's names.

The reference of the chip holds two unknown values of the RTL (a constant
and an index in ``udb_gpio``). They are left free, so the netlist had to
agree for every value they can take.
