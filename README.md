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

## Status

The design is not signed off. The block passes every check of its whole
sign-off but the mutants (25 of 30 caught against 26). The chip is routed,
with GDS, seal ring and fill, and passes 22 checks of its whole sign-off,
among them the testbench, mutants, gate simulation of every run on the final
netlist, LVS, crossings, IR drop and both goals; it is open on `spi_miso`
timing, hold in scan shift at the pad inputs, pad capacitance, metal density
over the blocks, cell count and the two-block power ratio. The block layout
comes from commit 0ae37be and the chip layout from e9f9b99; the sign-off and
check runs were made at commit cdffd39 and later, as `runs/runs.csv` and
`runs/signoff.rst` record. Every open item stands in `signoff/pending` with
its figure and cause. The RTL is not frozen.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, `func`, slow corner (setup) | 7.5 ns, slack >= 0 | block +0.035 ns; chip +0.41 ns at typical, -1.43 ns at slow (`spi_miso` alone) | block_signoff_2, chip_signoff_1 |
| Hold, every corner and mode | slack >= 0 | block +0.083 ns; chip +0.11 ns in `func`, -2.49 ns in `shift` at 72 pad inputs | block_signoff_2, chip_signoff_1 |
| Scan shift at 25 MHz, setup | slack >= 0 | chip +0.70 ns | chip_signoff_1 |
| Sustained transfer, all blocks and streams | 2 bytes per cycle per block, no underrun | 10.0 bytes per cycle at 5 blocks, 0 underruns | testbench workload run, chip_signoff_1 goals |
| No SRAM bank enabled in an idle cycle | none | none (idle run reads `BANK_ACTIVITY` and `CLOCK_STATUS` as 0) | testbench idle run |
| Idle standard-cell power | <= 15% of full load | 12.4% (5.34 of 42.99 mW) | own power check (runs/own_checks.rst) |
| Two-block standard-cell power | <= 45% of full load | 48.8% (20.97 mW), open | own power check (runs/own_checks.rst) |
| Flops behind clock gates | >= 90% | 98.1% (10,407 of 10,610 in the two-block run) | own power check (runs/own_checks.rst) |
| Static IR drop at 1.25 x full load, per rail | <= 2% (0.4% block, 1.2% chip) | 0.153% at the workload's power (block 0.010%, chip 0.143%), 0.19% scaled to 1.25 times | block_signoff_2, chip_signoff_1 |
| MBIST on every bank and TAP IDCODE, final netlist | pass | pass (gate simulation of every run on the final netlist) | chip_signoff_1 gatesim |
| GDS with seal ring and fill | density rules met | GDS built; Metal2 to Metal5 windows over the blocks and GatPoly density fail | chip_signoff_1 drc |
| DRC and LVS | clean | block clean; chip LVS clean, DRC open on fill and NW.b1 | block_signoff_2, chip_signoff_1 |
| TopMetal2 spacing of wide lines | 5 um | clean | own TopMetal2 check |
| Utilization of both levels over the core | 48% | 48.2% | own utilization check |
| Instances | about 30,000 | 46,880 placed at the sign-off count (5,906 a block and 20,609 shared at synthesis) | chip_signoff_1, first synthesis |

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
