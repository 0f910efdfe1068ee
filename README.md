# UDB array chip

A programmable peripheral in IHP SG13G2: five universal digital blocks (each
two PAL arrays, an 8-bit chained datapath and a dynamic configuration RAM) in
two rows around a 48-line routing channel, a transfer engine that streams
32-bit words between the blocks' FIFOs and eight 256 x 32 SRAM banks, 32
GPIOs, an SPI register port, March C- memory BIST and an IEEE 1149.1 TAP,
inside a 64-pad ring. The fabric runs at 133 MHz at the slow corner. The
block (`udb_block`) is hardened once and placed five times by the chip
(`udb_chip`).

![Routed chip](runs/udb_chip_routed.png)

## Status

This is not release 1.0: the release run from a clean checkout has not been
made. The figures below come from the layouts built in the working build at
the commits named, and the sign-off runs listed in `runs/runs.csv`.

The block (`udb_block`) is signed off: its whole sign-off passes all 28
checks (run `block_signoff_4`, layout of commit a3ce9f3 with the views
committed at 0de9076). The chip (`udb_chip`) is not signed off. Its whole
sign-off (run chip_signoff_8, layout of commit 80ef3cf) is SIGNOFF OPEN: 28
checks pass, none fails, and two stay open with their figures and causes in
`signoff/pending`:

- slack: `spi_miso` misses its 6 ns from `spi_sck` falling by -0.041 ns at
  the slow corner. The pads and the board's edge take 4.93 of the 5.75 ns,
  and no layout of the path's three cells has met it (best -0.030 ns).
  Every other setup and hold check of both modes is met, shift hold at
  every pad input included.
- electrical: the output pads drive the specification's 10 pF and their
  bond pad (10.35 pF). The delay tables of the GPIO pads and of the MISO
  and TDO pads end at 10 pF, so the GPIO output timing at 10.35 pF lies
  beyond the kit's characterization.

The project's own checks pass except three, each in `signoff/pending`:
flat timing across both levels (-0.143 ns at the slow corner on paths
from a block's macrocells through the channel into GPIO group 3's gate,
which the chip's run through the block's views meets, and `spi_miso`),
the clock tree check (the chip's `clk` tree misses the
specification's skew and unshared-path budget, while the blocks meet it),
and the correlation of flow and sign-off slack (within 6 ps at every
register endpoint of the chip, but not at the block's chain ports, where
the flow's timer is 95 ps more pessimistic, nor on `spi_miso`, 37 ps).

The RTL changed once since its freeze at 393029a: commits deeda53 and
9e3129c put a test select in front of each GPIO synchronizer's first
stage, because sign-off
found hold in scan shift missed there by up to 2.90 ns (review finding R31).
Every later RTL change needs a reason from a report, a review or a failing
test.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, `func`, slow corner (setup) | 7.5 ns, slack >= 0 | block +0.035 ns; chip met on every register path, `spi_miso` -0.041 ns (open) | block_signoff_4, chip_signoff_8 |
| Hold, every corner and mode | slack >= 0 | block +0.090 ns; chip +0.137 ns at fast, shift hold at every pad input met | block_signoff_4, chip_signoff_8 |
| GPIO input bound in `func` | 1.5 ns from the pin | met, +0.050 ns at slow | chip_signoff_8 |
| Scan shift at 25 MHz, setup | slack >= 0 | chip +1.27 ns at slow | chip_signoff_8 |
| Sustained transfer, all blocks and streams | 2 bytes per cycle per block, no underrun | 10.0 bytes per cycle at 5 blocks, 0 underruns | testbench workload run, chip_signoff_8 goals |
| No SRAM bank enabled in an idle cycle | none | none in 3,999 idle cycles | power report (doc/power.rst) |
| Idle standard-cell power | <= 15% of full load | 6.7% (2.82 of 41.94 mW) | power_3 on the layout of chip_signoff_8 (doc/power.rst) |
| Two-block standard-cell power | <= 45% of full load | 44.3% (18.59 mW) | power_3 on the layout of chip_signoff_8 (doc/power.rst) |
| Flops behind clock gates | >= 90% | 99.2% (10,529 of 10,615) | power_3 on the layout of chip_signoff_8 (doc/power.rst) |
| Static IR drop at 1.25 x full load | <= 2% (0.4% block, 1.2% chip at full load) | block 0.050% at 3.35 mW, chip 0.359% at 44.18 mW; both levels 0.511% at 1.25 times | block_signoff_4, chip_signoff_8 |
| MBIST on every bank, TAP IDCODE, SAMPLE and EXTEST, final netlist | pass | pass, in the BSDL's order through the pins | own JTAG gate check |
| GDS with seal ring and fill | density rules met | met (kit's density run and sign-off DRC) | chip_signoff_8 drc |
| DRC and LVS | clean | clean at both levels | block_signoff_4, chip_signoff_8 |
| TopMetal2 spacing of wide lines | 5 um | clean | own TopMetal2 check |
| Utilization of both levels over the core | 48% | 47.7% | own utilization check |
| Die area | <= 6,860,000 um2 | 6,856,019 um2 | chip_signoff_8 goals |
| Logic cells of the chip level | <= 20,600 | 19,557 at synthesis, buffers and ties aside | chip_signoff_8 size |

The pending items, their best figures and causes:

| Item | Best figure | Cause |
| --- | --- | --- |
| `spi_miso` setup at slow | -0.030 ns (partial run), -0.041 ns in chip_signoff_8 | pads and board edge take 4.93 of 5.75 ns |
| output pad load | 10.35 pF against 10 pF tables | the kit's tri-state and bidirectional pads are characterized to 10 pF |
| flat timing, `func` at slow | -0.143 ns (from -0.232 ns) | the block's views carry no derate of the paths inside the block; paths into a block are now repaired with 0.4 ns more, paths from a block into chip registers not yet |
| clock tree budget | chip skew 0.69 ns, unshared 2.4 ns (0.15 and 1.0 ns) | latest branch below the engine streams' two levels of gates; a designed trunk came out worse |
| flow against sign-off correlation | 79 of 80 chip endpoints within 6 ps; `spi_miso` 37 ps; block chain ports 95 ps | the flow's timer derates a port budget's reference clock on both sides and leaves the `spi_sck` port's transition out of the MISO clock |

## Using the repository

| What | Command |
| --- | --- |
| Testbench and design checks of both levels, early constraint checks (the CI test) | `make test` |
| Block: synthesis, placement, clock tree, routing, ECO, views, timing | `make place-block cts-block route-block eco-block views-block timing-block` |
| Chip: synthesis to the repaired layout and its GDS | `make place-chip cts-chip route-chip eco-chip gds-chip` |
| Whole sign-off of both levels, the project's own checks, power report and hand-off | `make signoff` |
| The project's own checks on the signed-off layouts | `make -k own-checks` |
| Hand-off views of both levels into `build/handoff` | `make handoff` |
| Power report of the three workloads (`doc/power.rst`) | `make doc-power` |
| Floorplan and scan target check | `make check-floorplan-block` |

The sign-off is the installed `signoff` command, configured in `signoff/`
for each level; only its verdict SIGNOFF PASS counts as signed off. The
project also needs OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus
Verilog and KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's own
synthesis, layout, simulation and equivalence tools, whose use and versions
are described in [tools/README.rst](tools/README.rst). Results go to
`build/`, which may be a link to a larger disk.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan,
  clocking, resets, crossings and the derived budgets.
- [doc/interface.rst](doc/interface.rst): pads, block ports, SPI frame,
  register map, links, TAP.
- [doc/integration.rst](doc/integration.rst): hand-off views, pinout,
  supplies, board loads, pin timing, test and the block's own integration.
- [doc/udb_chip.bsd](doc/udb_chip.bsd): the chip's BSDL, written from the
  RTL.
- [doc/power.rst](doc/power.rst): power of the three workloads by group
  and the IR drop of both levels.
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  test or run that covers each.
- [doc/own_checks.rst](doc/own_checks.rst): the project's own checks.
- [runs/](runs/): the run table `runs/runs.csv` and a record of each run
  that decided something, the sign-off runs in `runs/signoff.rst` and the
  closure passes in `runs/chip_closure.rst` and
  `runs/chip_closure_2.rst`.
