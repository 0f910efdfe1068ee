# UDB array chip

A programmable peripheral in IHP SG13G2: five universal digital blocks (each
two PAL arrays, an 8-bit chained datapath and a dynamic configuration RAM) in
two rows around a 48-line routing channel, a transfer engine that streams
32-bit words between the blocks' FIFOs and eight 256 x 32 SRAM banks, 32
GPIOs, an SPI register port, March C- memory BIST and an IEEE 1149.1 TAP,
inside a 64-pad ring. The fabric runs at 133 MHz at the slow corner. The
block (`udb_block`) is hardened once and placed five times by the chip
(`udb_chip`).

![Placed chip](runs/udb_chip_placed.png)

STATUS_TABLE

## Using the repository

| What | Command |
| --- | --- |
| Testbench and design checks of both levels, early constraint checks (the CI test) | `make test` |
| Block: synthesis, placement, clock tree, routing, ECO, views | `make place-block cts-block route-block eco-block views-block` |
| Chip: synthesis to GDS | `make place-chip cts-chip route-chip` |
| Floorplan and scan target check | `make check-floorplan-block` |
| Whole sign-off of both levels and the project's own checks | `make signoff` |

The sign-off is the installed `signoff` command, configured in `signoff/`
for each level; only its verdict SIGNOFF PASS counts as signed off. The
project also needs OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's own synthesis,
layout, simulation and equivalence tools, whose use and versions are
described in [tools/README.rst](tools/README.rst). Results go to `build/`,
which may be a link to a larger disk.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan,
  clocking, resets, crossings and the derived budgets.
- [doc/interface.rst](doc/interface.rst): pads, block ports, SPI frame,
  register map, links, TAP.
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test or run that covers each.
- [doc/integration.rst](doc/integration.rst): hand-off views and pinout.
- [doc/own_checks.rst](doc/own_checks.rst): the project's own checks.
- [runs/](runs/): the run table `runs/runs.csv` and a record of each run
  that decided something.
