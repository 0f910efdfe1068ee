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

Every figure below comes from the clean run `clean_run_13`, recorded in
`runs/clean_run_13.rst`, unless a row names another run: the flow of
`make signoff` from a clean checkout of commit 5386b97 into an empty build
folder on a new machine, which rebuilt the layouts of `clean_run_12` with
every figure equal. Commit 4872007 then added the due class to the transfer
engine at seven blocks; the five-block chip synthesized from it is the same
netlist, byte for byte, so these layouts are those of 4872007. Both levels
were signed off at 4872007 on them (`signoff_rerun_14` in `runs/runs.csv`),
and the project's own checks ran at 4872007 on them too.

The block (`udb_block`) is signed off: SIGNOFF PASS, 29 checks, in
`signoff_rerun_14`. The chip (`udb_chip`) is not signed off: its sign-off
is SIGNOFF OPEN, 30 checks pass, none fails, and electrical stays open on
the pad load of `signoff/pending` alone (the output pads drive the
specification's 10 pF and their bond pad, 10.35 pF, beyond the 10 pF
tables of the kit's tri-state and bidirectional pads).

Since `clean_run_9` the design changed in five places, each with its test
and review finding:

- The transfer engine ranks its streams for the banks: a block offers the
  stream that holds fewer words for it, and each bank serves the streams
  that run short first. The buffers hold `NUM_BLOCKS` - 1 words (four at
  five blocks). Six and seven blocks now sustain 2 bytes per cycle per
  block with every stream started on one bank, where loops of 9 to 11
  words had underrun (R46, `make test-blocks`, `runs/engine_model.rst`).
  At seven blocks the streams that hold three words are also served ahead
  of the rest (the due class), since 9-word pattern loops beside 10-word
  capture loops underran when the blocks' copies from their first bytes
  started together. The class is not built at five or six blocks, and the
  five-block chip's netlist is the same, byte for byte, with it as without
  it (`runs/clean_run_13.rst`).
- No capture word is lost around `STREAM_STOP` or after a stopped or
  mismatched stream, and a pattern stream on a capture FIFO moves no word
  and costs no credit (R47, R48). The block drives its FIFO directions to
  the engine on a new port pair, `xfr_up_capture`.
- The TAP loads its instruction and the boundary-scan update stage on the
  falling edge of `jtag_tck` in Update-IR and Update-DR, as IEEE 1149.1
  says (R37).
- The GPIO output share of 6 ns from an output or enable register's clock
  pin to its pin is timed by sign-off and held by every repair (R49,
  `runs/gpio_output_share.rst`).
- The scan enable of the 34 falling-edge flops has a net of its own from
  the `scan_en` pad, and the chip's extracted repair runs twice
  (`runs/clean_run_10.rst`).

Every setup and hold check of both modes is met. The setup margin at the
slow corner is +0.039 ns at the chip, on the 1.5 ns bound of the GPIO
input `gpio[23]`, and +0.063 ns at the block.

In `release_1_0`, `signoff run --release` gave SIGNOFF PASS for the block
and SIGNOFF FAIL for the chip, whose open items the release bars do not
admit; it was not run again.

The project's own checks, run at 4872007 on the layouts of
`clean_run_13`, pass except one, in `signoff/pending`: the clock tree check (the chip's `clk` tree
misses the specification's skew and unshared-path budget at both corners,
0.424 and 2.519 ns at slow, 0.334 and 1.217 ns at fast, while the blocks
meet it; four attempts are recorded in `runs/clock_tree.rst` and
`runs/clock_trunk.rst`, and gating the engine's streams in one level, which
the budget would need, would take the two-block workload over its 45%
target). They are scan shift and flush, TopMetal2 spacing, antennas in
the merged GDS, clock slew, flat timing, the power targets, utilization,
pinout, correlation (block within 1 ps, chip within 12 ps), the BSDL and
the gate-level JTAG check.

The mutation checks pass at both levels in `signoff_rerun_14`: block 27
of 30 (control logic 20 of 20), chip 29 of 30 (control logic 20 of 20).
Block survivors 3, 16 and 28 and chip survivor 9 are recorded with the
reason that nothing at the pins or registers shows them under a legal use
of the chip (`runs/mutants.rst`). Chip mutant 96 (the kept word's flag held
at 0 where a capture start marks that word's lap end, in stream 4), which
survived in `signoff_rerun_11`, is caught by `+test=circular`.

The two-block workload draws 44.6% of full load against the 45% target
(19.16 of 42.94 mW), so any later change that adds power to the engine or
the tree must be measured against that target before it is kept.

Known gaps in the checks: the 7.5 ns bound from `tck` to the GPIO pins
reads as 12.0 ns in the timer, because the pins' -4.5 ns output delay
against `clk` is taken off it (EXTEST took 10.73 ns in run `gpio_share_5`, inside the half
`tck` period in which the pins change). The block's credit return for a
pattern word that arrives in the capture direction, and the clear of the
engine's capture credits after a direction change, are now reached by
`+test=two_blocks` (each check fails on a copy of the RTL without it); no
run shows that the stream's clear must come one cycle after the block's.
The mutation check's rank test covers the arbiter of
bank 4 alone, and since the sign-off bench runs five blocks no test there
reaches the due class, which is built at seven. A synthesis of the chip
at seven blocks (gatesyn's estimate, with the five-block chip's
constraints and no layout) misses the 7.5 ns clock by 1.92 ns on the path
from a stream's buffer count through its block's offer to a bank
arbiter's pointer, and missed it by 2.07 ns from the RTL before the due
class; no chip of six or seven blocks has been laid out or timed
further. In the RTL testbench a floating pin reads 0, so only the
gate-level JTAG check tells a pin driven to 0 from one left floating.

The design is built and signed off on the standard cells' Liberty of the
flow's platform (revision 0.1.3). The kit's own folder holds a later
revision (0.1.4) with ranges of pin capacitance; timed flat on it, the chip
of `clean_run_7` misses setup at the slow corner by 0.278 ns on the channel
paths between blocks, and keeps 0.056 ns of hold at the fast corner
(`runs/flat_timing.rst`). The move to that revision has not been made.

The RTL changed after its freeze at 393029a for review findings R31, R37
and R46 to R48. Every later RTL change needs a reason from a report, a
review or a failing test.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, `func`, slow corner (setup) | 7.5 ns, slack >= 0 | block +0.063 ns; chip +0.039 ns | clean_run_13 |
| SPI: `spi_miso` valid after `spi_sck` falls | 6 ns into 5 pF | 5.931 ns (+0.069 ns) | clean_run_13 |
| Hold, every corner and mode | slack >= 0 | block +0.108 ns; chip +0.133 ns at fast, shift hold at every pad input met | clean_run_13 |
| GPIO input bound in `func` | 1.5 ns from the pin | met, +0.039 ns at slow (`gpio[23]`) | clean_run_13 |
| GPIO output share in `func` | 6 ns from the register's clock pin to the pin | 5.692 ns (+0.308 ns) at `gpio[10]`, slow corner | clean_run_13 |
| Scan shift at 25 MHz, setup | slack >= 0 | chip +1.154 ns at slow | clean_run_13 |
| Sustained transfer, all blocks and streams | 2 bytes per cycle per block, no underrun | 10.0 bytes per cycle at 5 blocks, 0 underruns; 12.0 and 14.0 at 6 and 7 blocks, and no FIFO flag in eight rounds with every stream on one bank and in seven with each block's copy from its first byte (`make test-blocks`) | clean_run_13 (bench and goals); test-blocks in ci_4 at 4872007 |
| No SRAM bank enabled in an idle cycle | none | none in 3,999 idle cycles | clean_run_13 own power check at 4872007 |
| Idle standard-cell power | <= 15% of full load | 8.0% (3.42 of 42.94 mW) | clean_run_13 own power check at 4872007 |
| Two-block standard-cell power | <= 45% of full load | 44.6% (19.16 mW) | clean_run_13 own power check at 4872007 |
| Flops behind clock gates | >= 90% | 99.2% (10,568 of 10,655) | clean_run_13 own power check at 4872007 |
| Static IR drop at 1.25 x full load | <= 2% (0.4% block, 1.2% chip at full load) | block 0.049% at 3.41 mW, chip 0.368% at 45.98 mW; both levels 0.521% at 1.25 times | clean_run_13 |
| MBIST on every bank, TAP IDCODE, SAMPLE and EXTEST, final netlist | pass | pass, in the BSDL's order through the pins | own JTAG gate check in clean_run_13 |
| Scan shift and flush on the final netlists | every chain | block 2 chains of 1,172 bits, chip 8 chains of 10,655 bits | clean_run_13, own scan check |
| GDS with seal ring and fill | density rules met | met (kit's density run and sign-off DRC) | clean_run_13 |
| DRC and LVS | clean | clean at both levels | clean_run_13 |
| Antenna ratios in the merged GDS, a diode credited only where it is joined | no violation | none at either level | own antenna check in clean_run_13 (`runs/antenna.rst`) |
| TopMetal2 spacing of wide lines | 5 um | clean | clean_run_13, own TopMetal2 check |
| Utilization of both levels over the core | 48%, within 3 points | 48.9% | own utilization check in clean_run_13 |
| Die area | <= 6,860,000 um2 | 6,856,019 um2 | clean_run_13 (goals) |
| Logic cells of the chip level | 20,600 planned, sign-off bound 30,900 | 20,732 at synthesis, buffers and ties aside | clean_run_13 (size) |

The pending items, their best figures and causes:

| Item | Best figure | Cause |
| --- | --- | --- |
| output pad load | 10.35 pF against 10 pF tables | the kit's tri-state and bidirectional pads are characterized to 10 pF |
| clock tree budget | chip skew 0.424 ns, unshared 2.519 ns at slow (0.15 and 1.0 ns), 0.334 and 1.217 ns at fast, in clean_run_13 (as in clean_run_12); GPIO sides up to 0.220 ns skew; blocks met; best 0.359 and 2.285 ns at slow (commit 22f4812) | the engine's stream registers pass two clock gates and spread 1.0 to 1.4 mm, so even with a tap for each group and the gates among their registers 1.58 ns lie below the point where the chip's registers part (tree stage, slow); meeting it needs the streams gated in one level and placed in regions, which adds at least 0.107 mW to the two-block workload (45.03% of full load, over the 45% target); four attempts in `runs/clock_tree.rst` |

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
| Full-load bench built at six and seven blocks (part of the CI test) | `make test-blocks` |
| Engine cycle model, its cases and a sweep of loop lengths | `python3 model/engine_cycle_model.py --jobs 3`, `--loop-sweep 7` |

CI runs `make test` in a fresh clone. At commit 4872007 (`ci_4`) it passed
in 50 minutes on five cores of a machine that ran a sign-off and the own
checks beside it, and at 16a0bd8 (`ci_5`, records only since) in 48.5
minutes on five cores, over its 20-minute aim.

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
  that decided something: the clean runs in `runs/clean_run_13.rst`,
  `runs/clean_run_12.rst`,
  `runs/clean_run_11.rst`, `runs/clean_run_10.rst`,
  `runs/clean_run_9.rst`, `runs/clean_run_8.rst`, `runs/clean_run_7.rst`
  and `runs/clean_run_6.rst`, the engine's cycle model in
  `runs/engine_model.rst`, flow against sign-off timing in
  `runs/correlation.rst`, the mutation
  survivors in `runs/mutants.rst`, the MISO path in `runs/miso.rst`, the release
  run in `runs/release_1_0.rst`, the clock tree in
  `runs/clock_tree.rst`, the antennas of the merged GDS in
  `runs/antenna.rst`, the earlier whole sign-offs in
  `runs/signoff.rst`, the closure passes in `runs/chip_closure.rst` and
  `runs/chip_closure_2.rst`, and the flat timing check's library in
  `runs/flat_timing.rst`.
