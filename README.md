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

Every figure below comes from the clean run `clean_run_9`: `make signoff`
from a clean checkout of commit 6894da7 into an empty build folder,
recorded in `runs/clean_run_9.rst`, unless a row names another run. Its
layouts are byte for byte those of `clean_run_8` (commit e187c73, on the
same machine) and of `clean_run_7` (commit 22f4812), whose records hold
the longer report excerpts. Commit 6894da7 changed only how a timing
session of one corner reads the block's port budgets, which moved the
block's own hold figures and closed the correlation check
(`runs/correlation.rst`). A repeat at commit 77a6f9b, which shortened a
comment in the block's SDC files, gave every figure again, and so did a
second repeat at commit 1c71e09, which added the fourth clock tree
attempt's settings, off by default. Release 1.0 is the design at
commit a49ca6b, before the clock tree change of review findings R42 and R43
and the MISO path change of R28 and R44, and is recorded in
`runs/release_1_0.rst`.

The block (`udb_block`) is signed off: SIGNOFF PASS, 29 checks, the
committed views equal to the clean build's. The chip (`udb_chip`) is not
signed off. Its sign-off in `clean_run_9` is SIGNOFF OPEN: 30 checks
pass, none fails, and one stays open with its figure and cause in
`signoff/pending`:

- electrical: the output pads drive the specification's 10 pF and their
  bond pad (10.35 pF). The delay tables of the GPIO pads and of the MISO
  and TDO pads end at 10 pF, so the GPIO output timing at 10.35 pF lies
  beyond the kit's characterization. No tri-state or bidirectional pad of
  the kit has longer tables.

Every setup and hold check of both modes is met, `spi_miso` included:
it had missed its 6 ns from `spi_sck` falling by 0.030 to 0.041 ns in
every layout up to `clean_run_6`, and meets it by 0.062 ns since the MISO
register's clock select and the first boundary-scan NAND were rebuilt for
speed (`runs/miso.rst`). The setup margin at the slow corner is
+0.040 ns, on a channel path from block 1 to block 3.

In `release_1_0`, `signoff run --release` gave SIGNOFF PASS for the block
and SIGNOFF FAIL for the chip, whose open items the release bars do not
admit; it was not run again.

The project's own checks pass except one, in `signoff/pending`: the
clock tree check (the chip's `clk` tree misses the specification's skew
and unshared-path budget at both corners, 0.359 and 2.285 ns at slow,
0.212 and 1.029 ns at fast, while the blocks meet it; four attempts are
recorded in `runs/clock_tree.rst` and `runs/clock_trunk.rst`, the last of
them at commit 5cdda31, and none is kept; gating the engine's streams in
one level, which the budget would need, would take the two-block workload
to at least 45.03% of full load, over its 45% target). The
correlation of flow and sign-off slack now passes at both levels: every
endpoint of the block within 1 ps and of the chip within 3 ps, where the
block's chain ports had read 95 ps apart until the port budgets were read
as the mean arrival. Flat timing across both levels passes in every mode at
every corner and agrees with sign-off within 11 ps. The antenna check on
the merged GDS, which judges the nets across the blocks' edges that
sign-off's antenna check does not see, finds no violation at either level.

The mutation checks pass at both levels. Of the survivors that their
notes named in `clean_run_8`, six now fail a testbench run, and three stay
because nothing at the pins or registers can show them under a legal use
of the chip (`runs/mutants.rst`). That work also showed that while MBIST
runs, an SPI memory access waits for the whole run and the port keeps only
one more request behind it. The interface notes now state that limit
(review finding R45); the register file is unchanged.

The two-block workload draws 44.8% of full load against the 45% target,
so any later change that adds power to the engine or the tree must be
measured against that target before it is kept.

The design is built and signed off on the standard cells' Liberty of the
flow's platform (revision 0.1.3). The kit's own folder holds a later
revision (0.1.4) with ranges of pin capacitance; timed flat on it, the chip
of `clean_run_7` misses setup at the slow corner by 0.278 ns on the channel
paths between blocks, and keeps 0.056 ns of hold at the fast corner
(`runs/flat_timing.rst`). The move to that revision has not been made.

The RTL changed once since its freeze at 393029a: commits deeda53 and
9e3129c put a test select in front of each GPIO synchronizer's first
stage, because sign-off found hold in scan shift missed there by up to
2.90 ns (review finding R31). Every later RTL change needs a reason from a
report, a review or a failing test.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, `func`, slow corner (setup) | 7.5 ns, slack >= 0 | block +0.035 ns; chip +0.040 ns | clean_run_9 |
| SPI: `spi_miso` valid after `spi_sck` falls | 6 ns into 5 pF | 5.938 ns (+0.062 ns) | clean_run_9 |
| Hold, every corner and mode | slack >= 0 | block +0.120 ns; chip +0.138 ns at fast, shift hold at every pad input met | clean_run_9 |
| GPIO input bound in `func` | 1.5 ns from the pin | met, +0.048 ns at slow | clean_run_9 |
| Scan shift at 25 MHz, setup | slack >= 0 | chip +0.73 ns at slow | clean_run_9 |
| Sustained transfer, all blocks and streams | 2 bytes per cycle per block, no underrun | 10.0 bytes per cycle at 5 blocks, 0 underruns | clean_run_9 (bench and goals) |
| No SRAM bank enabled in an idle cycle | none | none in 3,999 idle cycles | clean_run_9 power report (doc/power.rst) |
| Idle standard-cell power | <= 15% of full load | 7.9% (3.29 of 41.54 mW) | clean_run_9 power report (doc/power.rst) |
| Two-block standard-cell power | <= 45% of full load | 44.8% (18.60 mW) | clean_run_9 power report (doc/power.rst) |
| Flops behind clock gates | >= 90% | 99.2% (10,529 of 10,615) | clean_run_9 power report (doc/power.rst) |
| Static IR drop at 1.25 x full load | <= 2% (0.4% block, 1.2% chip at full load) | block 0.050% at 3.35 mW, chip 0.345% at 44.65 mW; both levels 0.494% at 1.25 times | clean_run_9 |
| MBIST on every bank, TAP IDCODE, SAMPLE and EXTEST, final netlist | pass | pass, in the BSDL's order through the pins | clean_run_9, own JTAG gate check |
| Scan shift and flush on the final netlists | every chain | block 2 chains of 1,172 bits, chip 8 chains of 10,615 bits | clean_run_9, own scan check |
| GDS with seal ring and fill | density rules met | met (kit's density run and sign-off DRC) | clean_run_9 |
| DRC and LVS | clean | clean at both levels | clean_run_9 |
| Antenna ratios in the merged GDS, a diode credited only where it is joined | no violation | none at either level | own antenna check on the clean_run_9 layouts (`runs/antenna.rst`) |
| TopMetal2 spacing of wide lines | 5 um | clean | clean_run_9, own TopMetal2 check |
| Utilization of both levels over the core | 48% | 48.0% | clean_run_9, own utilization check |
| Die area | <= 6,860,000 um2 | 6,856,019 um2 | clean_run_9 (goals) |
| Logic cells of the chip level | <= 20,600 | 19,567 at synthesis, buffers and ties aside | clean_run_9 (size) |

The pending items, their best figures and causes:

| Item | Best figure | Cause |
| --- | --- | --- |
| output pad load | 10.35 pF against 10 pF tables | the kit's tri-state and bidirectional pads are characterized to 10 pF |
| clock tree budget | chip skew 0.359 ns, unshared 2.285 ns at slow (0.15 and 1.0 ns), 0.212 and 1.029 ns at fast; GPIO sides 0.125 to 0.168 ns skew; blocks met | the engine's stream registers pass two clock gates and spread 1.0 to 1.4 mm, so even with a tap for each group and the gates among their registers 1.58 ns lie below the point where the chip's registers part (tree stage, slow); meeting it needs the streams gated in one level and placed in regions, which adds at least 0.107 mW to the two-block workload (45.03% of full load, over the 45% target); four attempts in `runs/clock_tree.rst` |

## Using the repository

| What | Command |
| --- | --- |
| Design, testbench, coverage and mutation checks of both levels, early constraint checks (the CI test) | `make test` |
| Block: synthesis, placement, clock tree, routing, ECO, views, timing | `make place-block cts-block route-block eco-block views-block timing-block` |
| Chip: synthesis to the repaired layout and its GDS | `make place-chip cts-chip route-chip eco-chip gds-chip` |
| Whole sign-off of both levels, the project's own checks, power report and hand-off | `make signoff` |
| The project's own checks on the signed-off layouts | `make -k own-checks` |
| Worst path through each pin of the chip, for the integration notes | `make pin-margins` |
| Hand-off views of both levels into `build/handoff` | `make handoff` |
| Power report of the three workloads (`doc/power.rst`) | `make doc-power` |
| Floorplan and scan target check | `make check-floorplan-block` |

CI runs `make test` in a fresh clone, and on four cores it takes 28.5
minutes, over its 20-minute aim.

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
  that decided something: the clean runs in `runs/clean_run_9.rst`,
  `runs/clean_run_8.rst`, `runs/clean_run_7.rst` and
  `runs/clean_run_6.rst`, flow against sign-off timing in
  `runs/correlation.rst`, the mutation
  survivors in `runs/mutants.rst`, the MISO path in `runs/miso.rst`, the release
  run in `runs/release_1_0.rst`, the clock tree in
  `runs/clock_tree.rst`, the antennas of the merged GDS in
  `runs/antenna.rst`, the earlier whole sign-offs in
  `runs/signoff.rst`, the closure passes in `runs/chip_closure.rst` and
  `runs/chip_closure_2.rst`, and the flat timing check's library in
  `runs/flat_timing.rst`.
