run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
block_synth_1,e12b92f,block,synth,-1.29,,,,,102427,"5,708 cells, 1,171 registers, 49 clock gates; estimate of synthesis; flow files not yet committed"
block_place_1,e12b92f,block,place,-0.784,-22.5,,,,127772,"medium synthesis effort, repair within footprint; slow corner, ideal clocks"
block_place_2,e12b92f,block,place,-0.541,-5.5,,,,129733,"high synthesis effort, repair at high effort; slow corner, ideal clocks"
block_place_3,e12b92f,block,place,-0.673,-2.741,0.246,,,131275,"RTL with 1,171 registers; chain outputs only; early sign-off PARTIAL"
block_cts_1,e12b92f,block,cts,-0.691,-3.2,0.053,,,134931,"tree built, SDC read again, setup and hold repaired"
block_route_1,e12b92f,block,route,-0.612,-2.491,0.056,843,0,137005,"slow corner setup, fast corner hold; extracted parasitics"
block_synth_2,e12b92f,block,synth,-1.32,,,,,102358,"5,682 cells, 1,172 registers; estimate of synthesis"
block_place_4,e12b92f,block,place,-0.656,-3.029,0.246,,,132070,"laypnr settings kept in the database; chain paths only"
block_route_2,e12b92f,block,route,-0.555,-2.560,0.065,799,0,136325,"sign-off: registers -0.216 (chn_in to PAL), outputs -0.506"
block_route_3,e12b92f,block,route,-0.575,-2.692,0.065,796,0,136913,"setup margin 0.15; sign-off: registers -0.214, outputs -0.586"
block_place_5,e12b92f,block,place,-0.659,-3.021,0.248,,,132070,"repair closes paths within reach; early sign-off PARTIAL"
block_cts_2,e12b92f,block,cts,-0.710,-5.8,0.056,,,135385,"tree built, SDC read again, setup and hold repaired"
block_route_4,e12b92f,block,route,-0.657,-2.404,0.066,536,0,138820,"sign-off: every register met at all corners, chain outputs -0.600; grid, clocks, electrical, routing pass"
chip_synth_1,49da56d,chip,synth,-1.48,-131.781,,,,560920,"33,722 cells, 6,117 registers, 194 clock gates, NUM_BLOCKS 6; estimate of synthesis; chip flow files not yet committed"
chip_place_1,49da56d,chip,place,-2.014,-190.263,-0.498,,,599564,"block outline 480 x 518 um, core 2,217.6 um; repair of slews and loads only; slow corner, ideal clocks"
chip_place_2,49da56d,chip,place,0.638,0.000,-0.488,,,594007,"setup repair after resize; early sign-off PARTIAL with sdc, constrained and exceptions passing"
chip_place_3,75d6fa4,chip,place,0.633,0.000,-0.005,,,600506,"GPIO outputs repaired against a 6 ns share (input 0.98 ns, output 6.25 ns); early sign-off PARTIAL, same three pass"
block_place_5,75d6fa4,block,place,-0.314,-0.779,0.243,,,,"outline 336 x 707 um, chain 0.6 ns pin to pin, zero detector without carries; chain outputs only"
block_route_5,75d6fa4,block,route,-0.244,-0.850,0.058,,0,,"flow's report, slow corner setup and fast corner hold with extracted parasitics; chain outputs and two landing bits"
chip_place_4,75d6fa4,chip,place,0.968,0.000,-0.004,,,597870,"block outline 336 x 707 um, core 2,034.24 um, keep-out a tenth of the core; slow corner setup, ideal clocks; no scan yet"
chip_place_4,75d6fa4,chip,place,0.229,0.000,-0.004,,,597870,"same layout, timed again with the GPIO input bound cut from 2.5 to 1.5 ns; the worst setup path is that bound"
block_route_6,4cf7095,block,route,-0.08,,0.09,,0,,"chain budgets split by chain; flow's report before the ECO"
block_eco_1,4cf7095,block,eco,0.031,0.0,0.092,,0,143730,"sign-off slack at all corners and both modes; flow's own report -0.035 slow"
chip_synth_2,f6521aa,chip,synth,-1.364,-69.408,,,,435073,"20,609 cells, 4,745 registers, 217 clock gates, NUM_BLOCKS 5, smaller engine; estimate of synthesis, worst on the GPIO input bound"
chip_place_5,f6521aa,chip,place,0.087,0.000,0.002,,,532160,"five blocks, core 1,878.24 um, scan swapped and stitched in eight chains; slow corner setup, ideal clocks"
chip_route_1,f6521aa,chip,route,-4.932,-16.867,0.057,26927,250,596698,"first route: banks 10 um apart, Metal2/Metal3 adjustments 0.65/0.5; off-grid strap ends at the keep-out edge; shift constraints read over the functional ones after the tree, so the run was discarded"
chip_route_2,f6521aa,chip,route,-4.485,-5.909,0.068,2584,0,579833,"banks 40 um apart, adjustments 0.35/0.3, keep-out snapped, builder's buffer distance; overflow 123 after repair; MISO and gpio[15:12] outputs miss"
chip_eco_1,f6521aa,chip,eco,-4.493,-5.945,0.138,,0,594406,"shift hold -2.10 to +0.13 (1,205 buffers); partial sign-off: setup -0.29 (engine configuration), MISO -1.26, shift hold -3.41 at GPIO synchronizers, 2 clock nets over fanout 8, port skew 0.81 ns"
block_eco_2,0ae37be,block,eco,0.035,0.0,0.083,,0,,"chain 0.65 ns pin to pin, no bound from the chain inputs to registers; sign-off slack at every corner and mode"
block_signoff_1,4cf7095+,block,signoff,-0.023,-0.030,0.083,,0,,"whole sign-off: 25 checks pass; slack (-0.023 on a channel input) and mutants (22 of 30) fail"
chip_place_6,f6521aa,chip,place,0.003,0.000,0.002,,,533272,"block's new views; same floorplan and chains; worst setup is the channel from g_block[1] to g_block[0]; slow corner setup, ideal clocks"
chip_cts_1,f6521aa,chip,cts,-0.839,-0.839,0.100,,,557021,"builder's buffer distance, -max_skew 0.4, 18 levels; bank gates 0.71 to 0.90 ns early; root gates' enable registers behind a delay cell on the gate's net; only spi_miso misses"
chip_route_3,f6521aa,chip,route,-4.059,-4.170,0.087,561,0,577970,"overflow 2,837 after 30 extra passes, 561 after repair; 1,055 diodes at block pins; router 0 violations, antenna 0"
chip_eco_2,f6521aa,chip,eco,-4.068,-4.068,0.137,,0,595687,"shift hold in its own session, input pad nets left alone (1,119 buffers); ports on Metal5; partial sign-off: antenna, grid, clocks, routing pass; setup -0.027 (gpio sync to chn_in), MISO -0.80, shift hold -2.66 at 72 pad endpoints, pad pin load 10.35 pF over the 10 pF tables"
chip_gds_1,3326bb1,chip,gds,-4.068,-4.068,0.137,561,0,595687,"seal ring, kit metal fill, own Activ fill (0.452 mm2); density: Activ and Metal1-5 global pass, GatPoly 11.4% under 15%, 33 windows of Metal2-5 over the blocks under 25%"
chip_place_5,e9f9b99,chip,place,0.085,0.000,-0.115,,,,"rebuilt from the present RTL (NUM_BLOCKS 5, engine and reset fixes), block views of 0ae37be; slow corner, ideal clocks"
chip_cts_2,e9f9b99,chip,cts,-1.467,-2.082,0.275,,,,"flow's session; spi_miso alone misses (the flow gives the input pads 1.9 pF)"
chip_route_4,e9f9b99,chip,route,-4.647,-4.895,0.235,1126,0,,"flow's session with extracted parasitics; spi_miso alone misses"
chip_eco_3,e9f9b99,chip,eco,-4.645,-4.704,0.362,,0,,"flow's session; fast corner setup +0.658, hold +0.138; router 0 violations; GDS with seal ring and fill, density fails M2 to M5 windows over the blocks and GatPoly"
block_signoff_2,0ae37be,block,signoff,0.035,0.0,0.083,,0,139921,"whole sign-off: 26 checks pass; mutants 25 of 30 (pending); IR 0.010%; power 0.70 mW in the workload"
chip_signoff_1,e9f9b99,chip,signoff,-1.427,,-2.490,,6 rules,601143,"whole sign-off: 22 pass; size, slack (spi_miso, shift hold at pads), clocks, electrical, drc (fill, NW.b1), levels open; IR 0.143%; power 13.48 mW"
chip_signoff_2,6d5f90e,chip,rtl+equiv,,,,,,,"rtl and equiv again with the blocks' scan inputs held at 0: both pass"
chip_place_7,e146d3d,chip,place,0.049,0.000,-0.072,,,,"RTL of 393029a (GPIO input enable, change-gated GPIO outputs, arbiter select at rest, link and nested stream gates); bank halos; the east GPIO boxes failed detailed placement until trimmed against the halos (commit e146d3d); slow corner, ideal clocks"
chip_timing_6,bb05df5,chip,eco,-0.392,,-2.900,,0,,"partial sign-off (slack, clocks, electrical, size): MISO -0.030 with the a22oi clock select and NAND drive; a channel line into GPIO group 3's gate -0.392; bank 3 A_MEN slew 2% over; shift hold at the 32 GPIO synchronizers and 2 chain paths at fast"
chip_timing_8,f3fdb11,chip,eco,-0.132,,-2.887,,0,,"partial sign-off: MISO -0.132 with the a22oi and inv_8 drive; GPIO gates repaired with 0.5 ns more; a channel line into block 3 -0.021; bank 0 A_MEN slew 4.6% over; shift hold only at the 32 GPIO synchronizers"
block_signoff_3,0ae37be,block,signoff,0.035,0.0,0.083,,0,139921,"whole sign-off with the bench of 4c50fec: SIGNOFF PASS, 28 checks; mutants 28 of 30; IR 0.010%; power 0.70 mW"
chip_signoff_3,b7a53f0,chip,signoff,-0.488,,-2.902,,0,671517,"whole sign-off: 27 pass; slack fails on a channel line into GPIO group 3's gate (-0.488, timed on the router's estimate in the ECO), MISO -0.034 and shift hold at the 32 GPIO synchronizers open; size 19,363 and pad capacitance open; DRC with density and NW.b1 clean; LVS clean; IR 0.154%; power 11.27 mW; mutants 28 of 30"
chip_signoff_4,70ceae3,chip,signoff,-0.034,,-2.899,,0,671575,"whole sign-off after the ECO session on sign-off's SPEF: 27 pass, none fail; slack open on MISO -0.034 and shift hold at the 32 GPIO synchronizers; size 19,363 and pad capacitance open; function setup met on every register path; DRC, LVS clean; IR 0.151%; power 11.23 mW"
chip_cts_stock_1,f8225e6,chip,cts,-0.093,-0.212,0.100,,,,"tree builder alone on the placement of 8e6ca71's flow; estimates; chip skew 0.392 and unshared path 2.065 at slow, root gates 1.557 to 1.569, 1,399 tree cells at the chip level, 250 hold buffers"
chip_cts_trunk_1,f8225e6,chip,cts,-0.086,-0.169,0.100,,,,"CHIP_CLOCK_TRUNK=1 on the same placement; estimates; chip skew 0.633 and unshared path 2.623 at slow, root gates 1.691 to 1.707, 1,729 tree cells at the chip level, 296 hold buffers; not adopted"
chip_timing_9,a3ce9f3,chip,signoff,-0.034,,-2.898,,,,"partial sign-off (timing) of the ECO on corner extractions, run on chip_signoff_4's routed layout with the retired margins: every endpoint within 14 ps of the flow but spi_miso (34 ps); shift hold at the 32 GPIO synchronizers as before"
block_signoff_4,a3ce9f3,block,signoff,0.035,0.0,0.090,,0,139930,"whole sign-off after the ECO on corner extractions, views per corner from their own extraction (committed at 0de9076): SIGNOFF PASS, 28 checks; power 3.35 mW over the full-load window, IR 0.050%; the flow reads the chain ports 95 ps worse than sign-off"
chip_eco_10,9e3129c,chip,eco,-1.527,,0.087,,,,"first layout with the GPIO test select (two NAND stages): the shift ECO's hold repair put three buffers on one select's function path (-1.53 ns on the 1.5 ns bound) and a long wire between the select's stages cost -0.05 ns; flow's report"
chip_signoff_5,44412ed,chip,signoff,-0.041,,0.138,,,608706,"whole sign-off: 25 pass; shift hold met everywhere (+0.35 slow, +0.14 fast); GPIO bound +0.050; IR 0.351% at 44.1 mW of full load; routing and LVS fail on a VDD-VSS short where the first west VDD strap touched the pad ring's VSS rail, DRC on strap vias against the grid's (TV2.a, TV2.b); MISO -0.041 and pad load open"
chip_signoff_6,8fb0a25,chip,signoff,-0.041,,0.139,,0,608733,"whole sign-off: SIGNOFF OPEN, 28 pass, none fail; open only MISO -0.041 ns and the output pads' 10.35 pF; shift hold met; GPIO bound +0.050; IR 0.358% at 44.11 mW of full load (0.448% at 1.25 times) from twelve pad straps; DRC and LVS clean; mutants 28 of 30 and 15 of 20"
chip_signoff_7,5c3ff89,chip,signoff,-0.041,,,,,,"whole sign-off stopped after the timing groups: electrical failed on fanout 9 at twelve channel source buffers (limit 8); slack open on MISO only"
chip_signoff_8,80ef3cf,chip,signoff,-0.041,,0.137,,0,611504,"whole sign-off: SIGNOFF OPEN, 28 pass, none fail; open only MISO -0.041 ns and the output pads' 10.35 pF; shift hold met; GPIO bound +0.050; setup into the blocks repaired with 0.4 ns more; IR 0.359% at 44.18 mW of full load; DRC and LVS clean; 19,557 logic cells; flat timing -0.143 on block-to-GPIO-gate paths"
chip_timing_10,8d7d3e3,chip,eco,-0.041,,0.139,,,,"partial sign-off (timing) of the working build's ECO with the 0.4 ns margin into the blocks retired: only spi_miso misses (-0.041); next register endpoint +0.067 at func/slow; hold +0.139 at fast"
flat_timing_2,8d7d3e3,chip,flat,-0.041,,0.132,,,,"flat timing on the layout of chip_signoff_8 with the platform's standard-cell Liberty (0.1.3), as the flow and sign-off read: equal to sign-off within 5 ps in every scene, only spi_miso misses; with the kit's 0.1.4 it had read -0.143 and hold 0.075 (runs/flat_timing.rst)"
release_try_1,8d7d3e3,both,signoff,,,,,,,"clean checkout, empty build, make signoff: block SIGNOFF FAIL on rebuilt (committed views older than the flow); the chip had been built on the block's floorplan abstract, and a sign-off of it failed grid, macros and crossings and could not read its typical SPEF"
release_try_2,4c66533,both,signoff,-0.066,,0.138,,0,614880,"clean checkout, empty build, make signoff: block SIGNOFF PASS (29); chip SIGNOFF FAIL on clocks (MISO register clock pin 159.4 ps at typical, limit 150), open spi_miso -0.066 and pad load; own checks run after it: all pass but clock_tree (chip skew 0.936 ns at slow), correlation (block ports 95 ps, spi_miso 57 ps) and flat timing (spi_miso only, within 6 ps of sign-off); power: idle 7.2%, two blocks 44.3%, fixed 6.0%, gated 99.2%; IR 0.344% at 43.76 mW"
release_1_0,a49ca6b,both,signoff,-0.033,,0.138,,0,616413,"release 1.0: clean checkout, empty build, make signoff; block SIGNOFF PASS (29), chip SIGNOFF OPEN (29 pass, open spi_miso -0.033 and pad load 10.35 pF); IR 0.344% at 43.84 mW; own checks fail only clock_tree, flat timing (spi_miso alone) and correlation (block chain ports); block layout and chip layout bit-identical to release_try_3"
clock_tree_3a,a1f32c9,chip,eco,-0.029,,0.137,,,,"working build: bank clock taps behind a buffer, tree builder bound 0.4 ns (not committed); clock tree check on the flow's extraction: chip skew 0.380, unshared 2.047 ns at slow; GPIO sides 0.232 to 0.279 ns; two blocks 44.5% of full load"
clock_tree_3b,0ceb2b0,chip,eco,-0.026,,0.136,,,,"working build of the committed variant: bank clock taps, bound 0.15 ns; chip skew 0.396, unshared 2.299 ns at slow; GPIO sides 0.129 to 0.164 ns; two blocks 44.8% of full load"
clock_tree_3c,0ceb2b0,chip,eco,-0.019,,0.137,,,,"working build: as clock_tree_3b with every clock gate moved to the middle of its loads before the tree (not kept); chip skew 0.303, unshared 2.042 ns; GPIO sides 0.199 to 0.253 ns; banks 6 and 7 left with 0.23 to 0.26 ns of lead"
clean_try_5,0ceb2b0,both,signoff,-0.037,,0.136,,0,620580,"clean checkout, empty build, make signoff (124 min): block SIGNOFF PASS (29); chip SIGNOFF FAIL on antenna (block 1 xfr_dn_data[18], Metal3 ratio 392 against 200, passed by the router's check; review finding R43), open spi_miso -0.037 and pad load"
clean_run_6,bda1dfa,both,signoff,-0.037,,0.136,,0,620580,"clean checkout, empty build, make signoff (129 min): block SIGNOFF PASS (29); chip SIGNOFF OPEN (29 pass, open spi_miso -0.037 and pad load 10.35 pF); IR 0.345% at 44.55 mW; own checks fail only clock_tree (chip skew 0.396, unshared 2.299 ns at slow), flat timing (spi_miso alone) and correlation (block chain ports); two blocks 44.8% of full load"
miso_partial_1,22f4812,chip,signoff,0.040,,0.138,,,,"working build (placement of clean_run_6; tree, routing, ECO and GDS again) with the a21oi_2 MISO clock select and nand2_2 first NAND; signoff --only slack,clocks,electrical: slack and clocks pass, spi_miso +0.062 ns (was -0.037), electrical open on the pad load; flat timing passes at slow and fast; chip correlation within 3 ps"
clean_run_7,22f4812,both,signoff,0.040,,0.138,,0,622825,"clean checkout, empty build, make signoff (136 min): block SIGNOFF PASS (29); chip SIGNOFF OPEN (30 pass, open only the pad load 10.35 pF); spi_miso +0.062 ns; IR 0.345% at 44.65 mW; own checks fail only clock_tree (chip skew 0.359, unshared 2.285 ns at slow; 0.212 and 1.029 ns at fast) and correlation (block chain ports 95 ps); flat timing passes; two blocks 44.8% of full load"
clean_run_8,e187c73,both,signoff,0.040,,0.138,,0,622825,"clean checkout on a new machine, empty build, make signoff (80 min): every figure equal to clean_run_7; block SIGNOFF PASS (29); chip SIGNOFF OPEN (30 pass, open only the pad load); own checks fail only clock_tree and correlation; mutation notes name survivors (block 13 and 28, chip 8 23 100 101 102 105 108)"
mutants_1,b3003e6,both,bench,,,,,,,"testbench checks for mutation survivors; signoff --only design,bench,coverage,mutants: chip all 29 of 30 (was 28), control 20 of 20 (was 15); block 28 of 30 and 20 of 20 unchanged; survivors left: chip 8, block 13 and 28, each unobservable under legal use (runs/mutants.rst)"
signoff_tb_1,eb73fe8,both,signoff,0.040,,0.138,,0,622825,"signoff run of both levels on the clean_run_8 layouts with the new testbench: block SIGNOFF PASS (29), chip SIGNOFF OPEN (30 pass, open only the pad load); figures unchanged; mutation survivors left: chip 8, block 13 and 28"
clean_run_9,6894da7,both,signoff,0.040,,0.138,,0,622825,"clean checkout, empty build, make signoff (68 min): layouts byte for byte those of clean_run_8; block port budgets read as the mean arrival in sessions of one corner; block SIGNOFF PASS (29, hold +0.120 ns, was +0.102); chip SIGNOFF OPEN (30 pass, open only the pad load), figures unchanged; own checks fail only clock_tree; correlation passes (block within 1 ps, chain ports 95 ps before; chip within 3 ps)"
clean_run_9_repeat,77a6f9b,both,signoff,0.040,,0.138,,0,622825,"clean checkout, empty build, make signoff (65 min) after a comment change in the block SDC: same final DEF and every sign-off figure as clean_run_9; own checks fail only clock_tree; correlation passes"
chip_cts_stock_2,5cdda31,chip,cts,-0.047,-0.058,0.224,,,,"tree stage with the default settings from the placement of clean_run_9_repeat: tree database byte for byte the clean run's; clock tree check on placement estimates 6 of 20 figures over the budget at slow (chip skew 0.199, unshared 2.078 ns)"
chip_cts_groups_1,5cdda31,chip,cts,-0.049,-0.060,0.188,,,,"CHIP_CLOCK_TRUNK=groups: a tap for each group of the tree budget; chip skew 0.196, unshared 1.842 ns; GPIO unshared 1.21 to 1.36 ns; 8 of 20 figures over at slow"
chip_cts_groups_move_1,5cdda31,chip,cts,-0.073,-0.085,0.269,,,,"group taps and CHIP_CLOCK_GATES=move; chip skew 0.234, unshared 1.581 ns; GPIO unshared 0.906 to 1.153 ns; 7 of 20 figures over at slow"
chip_cts_groups_copy_1,5cdda31,chip,cts,-2.966,-15.436,0.123,,,,"group taps and CHIP_CLOCK_GATES=copy (388 gate copies); chip skew 0.292, unshared 1.666 ns; 7 figures over at slow, 2 at fast; setup broken on the enables into far copies"
chip_cts_groups_leaves_1,5cdda31,chip,cts,-0.071,-0.082,0.221,,,,"group taps, gates moved and CHIP_CLOCK_LEAVES=1 (967 leaf buffers); chip skew 0.193, unshared 1.707 ns; 5 of 20 figures over at slow"
chip_eco_groups_leaves_1,5cdda31,chip,eco,0.004,0.000,0.388,,,,"chip_cts_groups_leaves_1 routed and repaired: clock tree 8 figures over at slow, 1 at fast, pad registers in shift 3.672 ns over 3.56; shift hold -1.204 ns at u_boundary_scan.cells[54]; not kept"
clean_run_9_repeat_2,1c71e09,both,signoff,0.040,,0.138,,0,622825,"clean checkout, empty build, make signoff (69 min, beside a CI run) with the fourth clock tree attempt's settings off: same netlists, tree database, final DEF, verdicts and own-check tables as clean_run_9_repeat"
ci_1,1bb10dc,both,bench,,,,,,,"make test through .ci/run in a fresh clone with an empty HOME, on four cores: pass in 28.5 min (block checks 8.2, chip checks 10.3, layout steps 10.0); coverage block 100% lines, 98.63% branches, chip 99.26% and 95.10%; mutants block 28 of 30 and 20 of 20, chip 29 of 30 and 20 of 20"
gpio_share_main,0eb1190,chip,signoff,-0.965,,0.138,,0,622830,"main build's layout timed with the SDC of 8b08346 (--only slack; placement,routing): GPIO register to pin 6.965 ns at gpio[11], 18 pins over the 6 ns share; 12 ns check +1.708 ns"
gpio_share_1,0eb1190,chip,eco,-0.922,,,,,,"working tree with the output share in the SDC, ECO of the main build's routed chip alone; flow report, gpio[11] 6.922 ns; sign-off not run"
gpio_share_2,0eb1190,chip,signoff,-0.278,,0.118,,,,"working tree: share in every repair and the GPIO pad path cells in the pads' boxes, chip from placement to ECO; --only slack; 8 pins over 6 ns, worst gpio[10] 6.278 ns"
gpio_share_3,0eb1190,chip,signoff,0.050,,0.076,,,,"working tree: placement of gpio_share_2, register fanout buffered and pad path sized up after the tree; worst share 5.673 ns at gpio[10]; buffer and net of one name spoiled the SPEF reading of their nets"
gpio_share_4,0eb1190,chip,signoff,0.038,,0.136,,,,"working tree: as gpio_share_3 with the gpio_share virtual clock and new net names; worst share 5.667 ns at gpio[8]; 12 ns check +3.263 ns"
gpio_share_5,8b08346,chip,signoff,0.043,,0.135,,0,638430,"clean chip run from synthesis on the main build's block; --only slack,electrical,sdc,constrained,exceptions,clocks,placement,parasitics,routing: all pass but the pending pad load; worst share 5.663 ns at gpio[13]; 12 ns check +2.959 ns; own clock tree check chip skew 0.649 ns"
clean_run_10,e3a80dd,chip,eco,-0.122,,0.138,,,,"clean checkout, empty build, make signoff NUM_CORES=8, stopped after the chip's ECO and before sign-off: the block closed (+0.063 ns setup, +0.108 ns hold); the chip missed func setup by 0.122 ns at a stream's grant register (+0.225 ns after the function ECO, lengthened by the extracted repair's reroute) and shift setup by 5.011 ns at the falling-edge SPI registers' scan enables (a 16.4 ns chain of enable buffers)"
ci_2,8bbe50a,both,bench,,,,,,,"make test through .ci/run in a fresh clone with an empty HOME, on five cores (taskset) beside a sign-off: pass in 34.2 min; the test command now also builds and runs the full-load bench at six and seven blocks"
clean_run_11,a0455a6,both,signoff,0.039,,0.133,,0,642050,"clean checkout, empty build, make signoff NUM_CORES=8: block +0.063 ns setup, +0.108 ns hold; chip func +0.039 ns, shift +1.154 ns, hold +0.133 ns, GPIO output share 5.692 ns, spi_miso +0.069 ns; both sign-offs pass every layout check (chip electrical open on the pad load) and fail only on records that predate the change (block: committed views and signoff.csv; chip: levels and signoff.csv); own checks: clock tree over budget (chip skew 0.424 ns, unshared 2.519 ns at slow)"
signoff_rerun_11,7e7feaa,both,signoff,0.039,,0.133,,0,642050,"both sign-offs again on the layouts of clean_run_11, with the views and signoff.csv committed from it and two more testbench checks: block SIGNOFF PASS (29); chip SIGNOFF OPEN (30 pass, open only the pad load)"
clean_run_12,5c15e9a,both,signoff,0.039,,0.133,,0,642050,"clean clone on a new machine, empty build, make signoff NUM_CORES=8 (about 3 h): every flow, sign-off and own-check figure equal to clean_run_11 (block +0.063/+0.108 ns; chip func +0.039, shift +1.154, hold +0.133 ns; spi_miso +0.069 ns; GPIO share 5.692 ns); block SIGNOFF PASS (28), chip SIGNOFF OPEN (29, open only the pad load), lock not applicable outside the project folder; own checks: all pass but the clock tree (chip skew 0.424 ns, unshared 2.519 ns at slow)"
ci_3,0fecc77,both,bench,,,,,,,"make test through .ci/run in a fresh clone with an empty HOME, on five cores (taskset) beside a sign-off and own checks: pass in 40.1 min; test-blocks at six and seven blocks with the round whose copies start at their first byte: no FIFO flag"
signoff_rerun_12,a8db9cd,both,signoff,0.039,,0.133,,0,642050,"both sign-offs on the layouts of clean_run_12 in the project folder, each with its own --out, with check_claimed_lap_end in +test=circular: block SIGNOFF PASS (29); chip SIGNOFF OPEN (30 pass, open only the pad load); mutants block 27 of 30, chip 29 of 30 (control 20 of 20 at both), chip mutant 96 caught"
signoff_rerun_13,63720cd,both,signoff,0.039,,0.133,,0,642050,"both sign-offs on the layouts of clean_run_12 in the project folder, each with its own --out, with check_direction_race and check_capture_direction_race in +test=two_blocks: block SIGNOFF PASS (29); chip SIGNOFF OPEN (30 pass, open only the pad load); mutants block 27 of 30, chip 29 of 30 (control 20 of 20 at both); chip bench runs 66 s"
clean_run_13,5386b97,both,flow,0.039,,0.133,,0,642050,"clean clone on a new machine, empty build, make signoff NUM_CORES=8 stopped after the flow (59 min): every flow figure equal to clean_run_12 (block +0.063/+0.108 ns; chip func +0.039, shift +1.154, hold +0.133 ns); the chip synthesized from 4872007 on this run's block views is the same netlist byte for byte (sha256 9ffe2609)"
signoff_rerun_14,4872007,both,signoff,0.039,,0.133,,0,642050,"both sign-offs at 4872007 (due class at seven blocks) on the layouts of clean_run_13 in the project folder, each with its own --out: block SIGNOFF PASS (29); chip SIGNOFF OPEN (30 pass, open only the pad load); mutants block 27 of 30, chip 29 of 30 (control 20 of 20 at both); spi_miso +0.069 ns, GPIO share 5.692 ns; own checks at 4872007 on these layouts: all pass but the clock tree (chip skew 0.424 ns, unshared 2.519 ns at slow)"
ci_4,4872007,both,bench,,,,,,,"make test through .ci/run in a fresh clone with an empty HOME, on five cores (taskset) beside sign-off and own checks: pass in 49.5 min; test-blocks at six and seven blocks with the seven rounds whose copies start at their first bytes: no FIFO flag"
ci_5,16a0bd8,both,bench,,,,,,,"make test through .ci/run in a fresh clone with an empty HOME, on five cores (taskset): pass in 48.5 min; test-blocks at six and seven blocks: no FIFO flag"
