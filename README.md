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

The block (`udb_block`) is signed off: its whole sign-off passes all 28
checks (run `block_signoff_3`). The chip (`udb_chip`) is not signed off.
Its whole sign-off (run `chip_signoff_4`) passes every check but three,
which stay open with their figures and causes in `signoff/pending`:

- slack: `spi_miso` misses its 6 ns from `spi_sck` falling by 0.034 ns at
  the slow corner, the best of three layouts of its path, and the 32 GPIO
  synchronizer first stages miss hold in scan shift by up to 2.90 ns,
  because their 1.5 ns bound from the pin in function leaves no room for
  the delay. Function setup and hold and shift setup are met at every
  corner, and so is hold at every other pad input in shift.
- electrical: the output pads drive the specification's 10 pF and their
  bond pad (10.35 pF), beyond the 10 pF range of their delay tables.
- size: 19,363 logic cells at synthesis against 18,000 (1.6 times the
  planned 12,000).

The project's own checks pass, except flat timing across the levels, which
also finds a path from inside block 0 into a GPIO gate 0.232 ns late that
the chip's run through the block's views meets, and two engine hold paths
0.014 ns short at the fast corner (`runs/own_checks.rst`).

The RTL is frozen at commit 393029a. Every later RTL change needs a reason
from a report, a review or a failing test. The block layout comes from
commit 0ae37be and the chip layout from commit 70ceae3; the sign-off and
check runs were made at that commit and after, as `runs/runs.csv` and
`runs/signoff.rst` record. The power ratios below are the project's own
checks on that layout (`runs/own_checks.rst`).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, `func`, slow corner (setup) | 7.5 ns, slack >= 0 | block +0.035 ns; chip met on every register path, `spi_miso` -0.034 ns (open) | block_signoff_3, chip_signoff_4 |
| Hold, every corner and mode | slack >= 0 | block +0.083 ns; chip met in `func` (+0.044 ns at fast), `shift` -2.90 ns at the 32 GPIO synchronizers (open) | block_signoff_3, chip_signoff_4 |
| Scan shift at 25 MHz, setup | slack >= 0 | chip +0.56 ns | chip_signoff_4 |
| Sustained transfer, all blocks and streams | 2 bytes per cycle per block, no underrun | 10.0 bytes per cycle at 5 blocks, 0 underruns | testbench workload run, chip_signoff_4 goals |
| No SRAM bank enabled in an idle cycle | none | none (idle run reads `BANK_ACTIVITY` and `CLOCK_STATUS` as 0) | testbench idle run |
| Idle standard-cell power | <= 15% of full load | 6.3% (2.68 of 42.68 mW) | own power check (runs/own_checks.rst) |
| Two-block standard-cell power | <= 45% of full load | 43.9% (18.73 mW) | own power check (runs/own_checks.rst) |
| Flops behind clock gates | >= 90% | 99.2% (10,529 of 10,615) | own power check (runs/own_checks.rst) |
| Static IR drop at 1.25 x full load, per rail | <= 2% (0.4% block, 1.2% chip) | 0.151% at the workload's power (block 0.010%, chip 0.151%), 0.19% scaled to 1.25 times | block_signoff_3, chip_signoff_4 |
| MBIST on every bank and TAP IDCODE, final netlist | pass | pass (gate simulation of every run on the final netlist) | chip_signoff_4 gatesim |
| GDS with seal ring and fill | density rules met | met (kit's density run and sign-off DRC) | chip_signoff_4 drc |
| DRC and LVS | clean | clean at both levels | block_signoff_3, chip_signoff_4 |
| TopMetal2 spacing of wide lines | 5 um | clean | own TopMetal2 check |
| Utilization of both levels over the core | 48% | 47.8% | own utilization check |
| Instances | about 30,000 | 47,238 placed (5,794 a block and 20,766 shared at synthesis) | chip_signoff_4 |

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
