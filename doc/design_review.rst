Design review
=============

The plan of the UDB array chip was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
plan step by step (area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only faults that a case could show.
Findings R1 to R13 come from that review and R14 to R19 from a second reading
of the plan. R20 to R27 came up while the budgets of the specification were
derived, R28 to R44 from the sign-off runs of the layout, R45 from the
testbench work on the mutation check's survivors, and R46 to R49 from cases
run at the chip's pins on the laid-out design. Every fix is
part of the specification.

The last column names the testbench run (``+test=NAME``), the timing report or
the sign-off run that covers the finding. Whether it passed is recorded in the
run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the SPI frame reset released through a synchronizer on ``sck``,
       which runs only inside a frame, the first two ``sck`` edges of the
       first frame after a reset are lost, so the command and address slide
       by two bits and the first write lands at a wrong address.
     - serious
     - The frame logic is cleared asynchronously while ``spi_cs_n`` is high or
       the ``clk`` domain is in reset, and released by ``spi_cs_n`` falling.
     - ``spi``: first frame after each reset, written and read back, at the
       minimum reset length
   * - R2
     - With ``jtag_trst_n`` released through a synchronizer on ``tck``, the
       first two ``tck`` edges are lost, so TMS 0, 1, 0, 0 ends in
       Run-Test/Idle instead of Shift-DR and the IDCODE read returns nothing.
     - serious
     - ``jtag_trst_n`` acts asynchronously on assertion and release, and its
       release is timed as recovery against ``tck``.
     - ``jtag``: IDCODE with TMS 0 in the first ``tck`` cycle after release
   * - R3
     - A one-word write whose ``spi_cs_n`` rises 20 ns after the last edge,
       before ``clk`` has taken the toggle, is written twice if ``spi_cs_n``
       clears the toggle. A ``rst_n`` pulse between frames repeats an old
       write into reset registers, and a frame sent during ``rst_n`` is
       accepted.
     - serious
     - The toggle and its synchronizer are reset together by ``rst_n`` only,
       the word and address are copied when taken, and the frame logic is
       held clear while ``clk`` is in reset.
     - ``spi`` and ``resets``: one-word frames, ``rst_n`` pulsed between and
       inside frames, against the model
   * - R4
     - Clearing a block's root enable while a word or credit is on its link
       drops it. The credit never returns and the stream underruns for good.
       A configuration write to a disabled block is lost the same way.
     - serious
     - The root gate stays open while ``RUN`` is set, any stream of the block
       is not quiescent, or a configuration access is in progress. Inside the
       block, configuration, landing registers and datapath have separate
       gates.
     - ``disable``: each phase of the word period, and configuration written
       to a disabled block and read back
   * - R5
     - In ``shift`` the GPIO enable registers and the TAP instruction register
       are scan flops, so a shifted pattern can turn ``gpio[3]`` into an
       output against the tester, float a scan output, or select EXTEST.
     - serious
     - While ``test_mode`` is high an override at the pads holds
       ``gpio[7:0]`` as inputs and drives ``gpio[15:8]`` from the chain ends.
       ``test_mode`` is the 1149.1 compliance enable.
     - scan shift simulation on the netlist with random fill, and
       ``gpio_latency`` (override)
   * - R6
     - With about 1.1 ns of overhead, a carry chain through six blocks needs
       6.45 ns of the 6.4 ns left, and through seven 7.0 ns.
     - serious
     - The chain runs in groups of four blocks in snake order (B0 to B3, B4
       onwards), so the longest chain is 32 bits and 5.35 ns.
     - ``chain`` at 16, 24 and 32 bits, and the chain path in the first placed
       and the sign-off timing reports
   * - R7
     - A cycle model of the planned engine, with every stream started in one
       cycle on bank 0, gave 45 underrun reads in 11 of the 12 FIFOs in the
       first 45 cycles, since the last of twelve requests to one bank waits
       11 cycles against about 5 of cover. Capture streams overran the same
       way.
     - serious
     - Two landing words per FIFO and four words of engine buffer per stream.
     - ``workload`` (every stream in one cycle on bank 0, fails on any sticky
       flag), ``random``, and the engine cycle model
   * - R8
     - One gate over about 1,500 engine flops and about 700 ungated chip flops
       left only about 86% of the flops gated, and two-block clock power near
       72% of full load.
     - serious
     - Write-opened gates on every chip configuration register, a gate per
       stream, and GPIO register gates per group in use.
     - power run of the three workloads on the final netlist, and the count
       of gated flops
   * - R9
     - The banks need 0.85 to 0.91 ns of input hold at the slow corner
       against about 0.35 ns of clock-to-output, and the shared logic comes
       to about 9,000 instances, not 6,000.
     - serious
     - An early bank clock (see R20). Instance counts are taken by module at
       the first synthesis before ``NUM_BLOCKS`` and the core are fixed.
     - hold at the bank pins at both corners in the sign-off run, and the
       first synthesis count by module
   * - R10
     - ``sg13g2_IOPadOut30mA`` has no enable, so MISO drives against another
       target while ``spi_cs_n`` is high, and TDO never goes to high
       impedance as 1149.1 requires.
     - serious
     - ``sg13g2_IOPadTriOut30mA``, enabled while ``spi_cs_n`` is low for MISO
       and in Shift-IR and Shift-DR for TDO.
     - ``spi`` (second target on MISO) and ``jtag`` (TDO outside the shift
       states)
   * - R11
     - Written as one value, an output delay of -4.5 ns is also the hold
       bound, so every GPIO output must hold 4.5 ns after the clock and
       misses hold by about 2 ns at the fast corner.
     - minor
     - ``-max -4.5`` and ``-min 0``.
     - fast-corner hold on the ``gpio`` ports in the sign-off run
   * - R12
     - Counted at the pins, an input edge that just misses a clock edge waits
       a full period before the four registers, so the total can pass
       37.5 ns.
     - minor
     - The input pad path and the output register-to-pin path together are
       held within 7.5 ns, with the first synchronizer stage and the output
       registers beside their pads.
     - ``gpio_latency``, and both paths in the slow-corner timing report
   * - R13
     - MISO takes about 5.1 to 5.7 ns plus 0.5 ns of derate and uncertainty
       against 6.0 ns.
     - minor
     - A sharp ``spi_sck`` edge (the board's ``sg13g2_buf_4``), a shallow
       ``sck`` tree and the MISO register beside its pad.
     - the MISO path in the first placed timing report and the sign-off run
   * - R14
     - A block whose ``RUN`` bit is cleared while one of its streams is
       unfinished keeps its root gate open for good, since the stream stays
       active, so the idle run never stops its clock.
     - serious
     - Clearing ``RUN`` pauses the block's streams. The engine lands every
       word in flight, the streams report ``quiescent``, and the gate closes.
     - ``idle``
   * - R15
     - A circular stream shorter than eight words keeps returning to the same
       few banks, so with other streams on them one bank is overloaded for
       good and its streams underrun.
     - serious
     - A circular stream must be at least 8 words long. A shorter start is
       refused with the ``error`` flag.
     - ``circular``, and the engine cycle model
   * - R16
     - With ``sck`` and ``tck`` replaced by ``clk`` in ``shift`` but the
       domains still kept apart, the capture paths between the former
       ``clk``, ``sck`` and ``tck`` registers are timed in no mode.
     - serious
     - The shift constraints set only ``test_mode`` by case analysis, leave
       ``scan_en`` free and declare no clock groups.
     - shift-mode timing of the sign-off run
   * - R17
     - A ``rst_n`` that ends while a frame is in progress lets the frame
       logic start in the middle of it, and the rest of the frame is decoded
       as a new command.
     - serious
     - A reset hold-off keeps the frame logic cleared until ``spi_cs_n`` has
       been seen high for four ``clk`` cycles.
     - ``spi``
   * - R18
     - The byte-wide bus writes a 16-bit instruction word or reads a live
       counter byte by byte, so a running block can execute half of an old
       and half of a new instruction, and a read can combine bytes of
       different counts.
     - serious
     - Every unit takes a whole-word snapshot on the first byte read and
       commits a whole word on the last byte written.
     - ``tearing``
   * - R19
     - With a fixed power share of 10%, two of five blocks draw
       10 + 90 x 2/5 = 46% of full load, above the 45% target.
     - serious
     - The fixed share is held to 7%, which gives 44.2% at five blocks.
     - fixed power by module at the first synthesis, and the power run
   * - R20
     - With the bank clock 0.6 ns early, ``A_ADDR`` needs 0.93 ns of hold plus
       0.05 ns of uncertainty against 0.6 + 0.95 x 0.32 ns at the slow corner
       and misses by 0.08 ns. One ``sg13g2_dlygate4sd3_1`` per pin instead
       misses by 0.05 ns.
     - serious
     - The bank clock is taken 0.8 ns early at the slow corner (about 0.4 ns
       at the fast corner, where 0.32 ns is needed), and the hold repair adds
       delay cells wherever a corner still falls short.
     - hold at the bank pins at the slow and fast corners in the sign-off run
   * - R21
     - The register map alone needs about 1,160 flops per block and 4,400
       shared, which at 68.95 um2 per ``sg13g2_sdfrbp_1`` is about
       790,000 um2 at six blocks, nearly all of the planned 800,000 um2. The
       core of 1,580 um derived from the estimate is then about 10% too
       small on each side.
     - serious
     - The first synthesis counts by module replace the estimate before the
       core, the die and ``NUM_BLOCKS`` are fixed. The specification gives
       the cross-check.
     - first synthesis count by module, and the floorplan check on
       utilization
   * - R22
     - With the ``spi_cs_n`` synchronizer resetting to low, as the plain
       two-flop wrapper does, the first high sample appears two edges after
       the release and a registered hold-off flag falls only at the seventh
       edge. A frame started four cycles after the release, which the
       interface allows, then has its frame logic released up to 22.5 ns
       after ``spi_cs_n`` fell, against a first ``sck`` edge that can come
       24 ns after it, so its first bit can be lost.
     - serious
     - The ``spi_cs_n`` synchronizer is never reset, so its samples are real
       through the reset and the hold-off ends at the fourth edge after the
       release. A ``spi_cs_n`` that is low at the release still gives no high
       sample, so an interrupted frame is never accepted.
     - ``spi``: a frame four cycles after the release of each reset
   * - R23
     - An MBIST start carried as a toggle from the TAP changes its level
       when ``jtag_trst_n`` clears the TAP side alone, or when ``rst_n``
       clears only the ``clk`` side, so a reset of one domain starts MBIST
       and overwrites the memory.
     - serious
     - The toggle, its synchronizer and the last value seen are reset
       together by ``rst_n`` only, never by ``jtag_trst_n``.
     - ``resets`` (each reset alone after an ``MBIST_START``, memory checked)
       and ``jtag``
   * - R24
     - ``MBIST_STATUS`` crosses to ``tck`` bit by bit. If a start clears the
       fail bits in the same cycle as ``done``, one capture can show the
       cleared fail bits with the old ``done`` and no ``busy``, which reads
       as a pass of a run that has not taken place.
     - minor
     - ``done`` falls and ``busy`` rises one cycle before the fail bits
       clear, and ``done`` rises one cycle after the last fail bit can
       change.
     - ``jtag``, and the clock-domain crossing check of the sign-off run
   * - R25
     - The first word of a read burst is loaded 40 ``clk`` cycles after the
       last address bit. With ``clk`` at 100 MHz the window is 30 cycles, and
       a memory read that waits 16 cycles behind streams, plus the crossing
       and the register file and bank pipeline, returns a stale word.
     - minor
     - A read completes within 36 ``clk`` cycles of the synchronized request
       at 133 MHz, and ``spi_sck`` slows in proportion with a slower ``clk``.
     - ``spi``: one-word reads under full streaming load
   * - R26
     - The plan gives the chain 0.4 ns from ``lsb_carry_in`` to
       ``msb_carry_out``, but the port buffers that every switching port
       needs take about 0.29 ns at the slow corner, and a 480 um wide block
       puts the whole width between the ``lsb_`` and ``msb_`` pins. The
       first placed block missed by 0.23 ns on the carry and by 0.6 ns on
       the zero chain.
     - serious
     - The block is 336 um wide and 707 um tall, each chain gets 0.6 ns pin
       to pin, and the zero and compare chains take 0.5 ns from their last
       block (whose flag input passes one gate) for their first, so every
       chain of four blocks still closes within 5.75 ns. The zero detector
       works on the operands without waiting for the carries.
     - block placement and routing records, and the block's sign-off slack
   * - R27
     - A right shift of an arithmetic result across chained blocks takes
       bit 7 of each block from ALU bit 0 of the block above, which waits
       for the carry from below. The carry runs up to B3, the shifted bit
       comes back down to B2, and the zero chain goes up again to the flag
       in B3. By the block budgets this path takes about 7.4 ns against
       6.4 ns, and the plan's group of four does not bound it.
     - serious
     - Still open. The chip's flat timing across the hierarchy reports the
       real figure. If it misses, the shift-right chain must take the upper
       neighbor's sum bit formed without the chain carry, or a chained
       arithmetic right shift must be limited to two blocks, and the
       specification changed to say so.
     - flat timing across the hierarchy (the chain through a group of four)
   * - R28
     - The MISO budget leaves out the test clock mux and the boundary-scan
       mux, and the tree that the clock tree builder puts on ``sck`` takes
       1.4 ns to the MISO register. The first sign-off of the chip missed
       MISO by 1.43 ns.
     - serious
     - The layout's clock script gives the register a clock select of its
       own on the ``spi_sck`` pad and a NAND select in place of the
       boundary-scan mux. With an ``sg13g2_a22oi_1`` as the select and an
       ``sg13g2_nand2_1`` as the first NAND the path stayed 0.03 to
       0.04 ns short. An ``sg13g2_a21oi_2`` select, whose third input takes
       the test clock through an AND gate, and an ``sg13g2_nand2_2`` first
       NAND meet it (``flow/chip/sck_tree.tcl``, ``runs/miso.rst``).
     - sign-off slack, ``output_setup`` at the slow corner, in the runs
       recorded in ``runs/miso.rst``
   * - R29
     - After reset every GPIO output select names line 0, so all 32 output
       registers and their gates ran in every workload, the 32
       synchronizers ran on the free clock, and each bank arbiter passed
       the links' words to its bank's inputs between accesses. Two blocks
       drew 48.8% of full-load power against 45%.
     - serious
     - A ``GPIO_INPUT_ENABLE`` register for the synchronizers, GPIO output
       gates that open only on a change, an arbiter select that rests on
       the still SPI port, and gates for the links' access registers and
       below each stream gate.
     - the project's power check of the three workloads
   * - R30
     - With the tester's inputs 0 ns after ``clk`` at its pin in ``shift``,
       every register that samples a pad misses hold by the clock latency,
       up to 2.5 ns, and the 1.5 ns bound from a GPIO pin covered the chain
       heads' scan inputs as well as the synchronizers.
     - serious
     - The bound covers the synchronizers' first stages alone, and the shift
       ECO pads every other sampling pin. The 32 GPIO synchronizer first
       stages are padded through their test select (R31).
     - sign-off slack, ``hold`` in ``shift``
   * - R31
     - With the tester's inputs 0 ns after ``clk`` at its pin in ``shift``,
       the 32 GPIO synchronizer first stages miss hold by the clock latency,
       -2.90 ns at the slow corner and -1.29 ns at the fast corner in the
       chip's sign-off (``chip_signoff_4``). The 1.5 ns bound from the pin
       in ``func``, which the five-cycle GPIO latency sets, leaves no room
       for delay cells on the same path.
     - serious
     - Each first stage takes its pin through a test select
       (``udb_test_select``, two NAND stages) whose select is ``test_mode``.
       The function input carries the pin directly and keeps the 1.5 ns
       bound in ``func``. The test input carries a second copy of the pin,
       which the shift ECO pads with delay cells, and case analysis leaves
       only that path in ``shift``. A first version with an
       ``sg13g2_mux2_1`` cost 0.2 ns on the bound and missed it by 0.01 to
       0.04 ns at the slow corner in a trial timing of the signed-off
       layout, so the select became two NAND stages.
     - the GPIO select bench (``make test-gpio-select``), and sign-off
       slack, ``max_delay`` in ``func`` and ``hold`` in ``shift``
   * - R32
     - The flow read one extraction, at nominal RC, at every corner, while
       sign-off extracts the slow corner at maximum RC and the fast corner
       at minimum RC (12% more and 12% less capacitance). The ECO then
       needed 0.6 ns more setup into the banks, 0.5 ns into the GPIO group
       gates and a stage that fed sign-off's own SPEF back into the flow,
       and still read one channel line into GPIO group 3's gate on time
       that sign-off read 0.49 ns late.
     - serious
     - The flow extracts every routed stage in the engine and with the rules
       that sign-off uses, writes each corner's copy with its capacitance
       spread, and times, repairs and writes views from those. The
       per-group margins and the stage that ran sign-off are gone. Each
       port budget now counts from the same register as in sign-off,
       because the extraction is read ahead of the constraints. The
       block's chain ports read 95 ps worse in the flow at slow, because
       at an output budget sign-off's timer takes the reference
       register's late clock arrival and the flow's timer its early
       arrival, with credit only for the clock path that the launching
       register shares, none from an input port. Since commit 6894da7 a
       session of one corner reads the port budgets as the mean arrival,
       a number, so that no timer derates a reference register's clock
       path; the flow's repairs, which hold both corners, keep the
       reference register, on the cautious side.
     - the correlation table of flow against sign-off slack in
       ``runs/correlation.rst`` (``make check-correlation``), and the probe
       of the two timers (``make probe-refpin-crpr``)
   * - R33
     - The flat run missed by 0.232 ns a path from a block-0 macrocell
       through the channel to GPIO group 3's gate that the chip's run
       through the block's views met, and later read block 0's channel
       sources into block 1 0.36 ns later than the chip's run
       (-0.230 against +0.126 ns in ``chip_signoff_6``). The views were
       written from the block's nominal extraction, and the difference was
       first put down to a derate of the block's inner paths that the
       views were thought to leave out.
     - serious
     - Each corner's view is written in a session of its own from that
       corner's extraction (maximum RC for the slow view, minimum RC for
       the fast one). The rest of the difference came from the flat check
       itself: it read the kit's later revision of the standard cells'
       Liberty (0.1.4), whose pin capacitance ranges load each stage up to
       12% more at setup, where the flow and sign-off read the platform's
       revision 0.1.3. The check now reads the platform's Liberty, and the
       views then agree with the flat netlist within 5 ps; the 0.4 ns
       setup margin into the blocks that the first reading had brought
       into the chip's ECO is retired. The chip's ECO puts an
       ``sg13g2_buf_8`` at each block's channel source pin, which the
       block drives from an ``sg13g2_buf_1`` sized for its 15 fF port load.
     - the project's flat timing check, with the before-and-after table
       in ``runs/flat_timing.rst``
   * - R34
     - Sign-off's power, and so the IR drop, was the average over the whole
       bench (11.2 mW), about a quarter of the full-load power of 42.7 mW,
       so the drop limits were judged at a quarter load.
     - serious
     - Sign-off's power window at both levels is the full-load run's steady
       window, as the bench prints it.
     - sign-off ``power`` and ``ir`` at both levels
   * - R35
     - Five feed points a rail stood for six VDD and six VSS pads, and the
       north and south pads reached the core ring only through the pad
       ring, whose resistance the IR analysis does not see.
     - serious
     - Each core supply pad joins its own ring by a strap of its own, drawn
       by the floorplan's supply strap script, and each is a feed point of
       the IR analysis.
     - sign-off ``ir`` and ``grid`` of the chip
   * - R36
     - The reason given for the output pads' load beyond their limits said
       their delay tables reach 30 pF. Only ``sg13g2_IOPadOut30mA`` does.
       The GPIO, MISO and TDO pads end at 10 pF.
     - minor
     - The reasons say so, and the README states that the GPIO output
       timing at 10.35 pF lies beyond the tables.
     - sign-off ``electrical``, open
   * - R37
     - Update-IR and Update-DR took effect on the rising ``tck`` edge that
       leaves the Update state, half a cycle after the falling edge in it
       that IEEE 1149.1 names. With ``tck`` stopped low in Update-IR or
       Update-DR, as the standard allows, the pins kept their old drivers
       and an MBIST start waited for the next rising edge.
     - minor
     - The instruction register, the boundary-scan update stage and the
       MBIST start toggle load on the falling ``tck`` edge in Update-IR and
       Update-DR. Their clock is the inverted ``jtag_tck`` through a test
       clock mux of its own, so in scan test they take the rising edge of
       ``clk`` like the rest of their chains. The BSDL generator checks the
       edge of the instruction register and the update stage.
     - ``+test=jtag`` and the gate-level JTAG run (``make
       check-jtag-gates``), which read the pins with ``tck`` stopped low
       in Update-IR and Update-DR, and the BSDL check
   * - R38
     - ``scan_en`` is the test enable of the TAP's and boundary-scan
       register's clock gates too, so with ``scan_en`` high and
       ``test_mode`` low the boundary-scan register shifts on every
       ``tck`` edge. The interface said that ``scan_en`` counts only while
       ``test_mode`` is 1.
     - minor
     - The interface and the BSDL's compliance pattern hold both
       ``test_mode`` and ``scan_en`` low.
     - the BSDL check and the gate-level JTAG run
   * - R39
     - The chip's ``clk`` tree has up to 16 levels, reaches the registers
       2.5 to 3.2 ns after the port at the slow corner, and lets the
       chip's registers part 0.79 ns after the port, so up to 2.4 ns of
       their clock paths are unshared and pay derate. The tree above the
       root gates draws 2.01 mW of the 2.68 mW of idle power.
     - moderate
     - The specification derives a skew, unshared-path and insertion
       budget, and the project's clock tree check measures both levels
       against it. The blocks meet it and the chip level does not. A trunk
       from the ``clk`` pad into the channel with balanced taps along the
       data flow was tried and came out worse (skew 0.63 against 0.39 ns
       at the tree stage), because the latest branch lies below the engine
       streams' two levels of gates, not in the trunk. The layout tool's
       tree repair, run with the specification's skew on the routed chip,
       changed no cell. A third attempt found the cause of most of the
       skew in the bank clocks' taps (R42) and bounds the tree builder by
       the specification's 0.15 ns. A fourth gave each group of the budget
       a tap of its own and moved the clock gates among their registers.
       It cut the unshared paths but not the skews, and after routing it
       put a pad register over the shift budget, so it was not kept. The
       engine's streams, gated in two levels over up to 1.4 mm, hold the
       chip's unshared path at 1.58 ns or more. Gating them in one level
       would add at least 0.107 mW to the two-block workload, 45.03% of
       full load against the requirements' 45% (power tables of
       ``clean_run_9``), so the budget and that target exclude each other.
       The chip's skew and unshared path stay over the budget at the slow
       corner, and the check stays open.
     - the project's clock tree check (``make check-clock-tree``), the
       trunk record in ``runs/clock_trunk.rst`` and the attempts in
       ``runs/clock_tree.rst``
   * - R40
     - A clean checkout's ``make signoff`` built the chip on the block's
       floorplan abstract instead of its built views: make chose the views
       when it first read the chip's rules, before the block existed, and
       every sub-make inherited the choice. That chip's sign-off found
       every block's supply pins cut off from the grid, a scan chain
       starting at a GPIO synchronizer and a SPEF it could not read. The
       block's committed views also differed from its clean build.
     - serious
     - ``make signoff`` names the block's built views on the chip's steps,
       and the block's views are committed as the clean build writes them.
       ``make test``, the continuous-integration run, still places the chip
       on the abstract in a clean build, for the same reason; its chip
       steps are early checks of the floorplan and constraints only.
     - the release run in ``runs/release_1_0.rst`` (block ``rebuilt``,
       chip ``grid``, ``macros`` and ``crossings``)
   * - R41
     - The MISO register's clock select took its select inputs from
       ``test_mode``'s fan-out net, whose edge (0.68 ns at the typical
       corner in a clean build) the timer carries through the select to the
       register's clock pin: 159.4 ps against sign-off's 150 ps, and 15 ps
       more clock-to-output on ``spi_miso``. The flow's timer gives a net
       held by case analysis no edge, so it read ``spi_miso`` 37 to 57 ps
       better than sign-off.
     - moderate
     - A buffer beside the select drives both select inputs
       (``flow/chip/sck_tree.tcl``).
     - the chip's ``clocks`` check in the release run, and the
       correlation check, which now finds ``spi_miso`` within 9 ps
       (``runs/release_1_0.rst``)
   * - R42
     - The clock script took each bank's clock 0.8 ns early by hanging the
       bank gate's clock pin on a net further up its branch. The wire to
       the bank, up to 0.13 pF, then loaded tree stages that the tree
       builder had sized for a short net, among them ``sg13g2_buf_1``
       stages that it uses as delays, and every register below those
       stages came up to 0.7 ns late. The chip's registers skewed by
       0.95 ns at the slow corner, the GPIO sides by up to 0.61 ns, and
       the banks led their wrappers by 0.76 to 1.18 ns instead of 0.8 ns.
     - moderate
     - Each bank gate is clocked by a buffer beside a stage of size 8 or
       16 on its own branch, which drives the wire to the gate, and the
       tree builder is bounded by the specification's 0.15 ns skew in
       place of 0.4 ns (``flow/chip/clock_tree.tcl``,
       ``flow/chip/config.mk``).
     - the project's clock tree check in the clean run recorded in
       ``runs/clock_tree.rst``
   * - R43
     - The block's LEF states each input's gate area at the layer where the
       block's own wiring joins the gate (Metal2 for 25 inputs, Metal3 for
       71, Metal4 for 19), and the
       router's antenna check counts the gate only from that layer up.
       Sign-off counts it from the pin's layer. After the clock tree change
       of R42 the router drew 600 um of Metal3 into block 1's
       ``xfr_dn_data[18]``, which the router passed and sign-off failed at
       a ratio of 392 against 200. The layouts before had passed by their
       routes alone.
     - serious
     - The chip's layout steps read a copy of the block's LEF that states
       each gate area without a layer (``flow/chip/chip.mk``), so the
       router's antenna repair sees the gate at every layer, as sign-off
       does. The copy is for the router only; sign-off and the hand-off
       keep the block's own LEF.
     - the chip's ``antenna`` check in the clean run recorded in
       ``runs/clean_run_6.rst``
   * - R44
     - With the MISO register's clock select built as an
       ``sg13g2_a21oi_2`` (R28), ``spi_sck`` on A1, the inverse of
       ``test_mode`` on A2 and the test clock on B1, the flow's timer
       infers a clock-gating check from ``spi_sck`` on A1 against the clock
       on B1 in ``shift``, although ``test_mode`` holds A2 at 0 there and
       A1 cannot reach the output. The shift ECO then tried to put hold
       delay cells in front of A1 (-0.90 ns at the fast corner), on the
       MISO clock path, and stopped on the cell's dont-touch. Sign-off
       infers no such check.
     - moderate
     - The shift ECO and the flow's timing reports switch off inferred
       gating checks on that one cell, and only after reading from the
       timer's own constant propagation that A2 is held at 0
       (``flow/chip/miso_gating.tcl``). The constraints are not changed.
     - the shift ECO's log (``miso_gating:`` line) and sign-off's
       ``slack`` check in ``shift``, in the runs recorded in
       ``runs/miso.rst``
   * - R45
     - While MBIST runs, an SPI memory access waits in the register file
       for the whole run (2,566 cycles), and the toggle handshake
       from the SPI port holds one more request behind it. A two-word write
       frame lands whole after MBIST, but a third request (a third word, or
       an SPI read of ``MBIST_STATUS`` after a two-word write) toggles the
       request back, and the requests held behind the waiting access are
       lost. The interface notes said only that SPI memory accesses wait
       until MBIST is done.
     - minor
     - No RTL change: MBIST is a test-time operation, and the notes already
       tell you not to overlap it with memory traffic. The interface notes
       now state the outcome, and tell you to send no more frames while
       such an access waits and to poll MBIST from the TAP.
     - ``+test=jtag`` (a two-word memory write frame during MBIST, polled
       from the TAP, read back after it); a read during MBIST and the
       case of three or more requests are not simulated
   * - R46
     - At six and seven blocks, with every stream started on one bank,
       circular pattern loops of 9 to 11 words beside 64-word capture loops
       underran in 2 to 6 blocks, and the cycle model showed five blocks
       underrunning with short capture loops. The streams walk the banks in
       one convoy, a loop that visits one bank twice in a lap doubles its
       load, and a per-bank round robin over one offer per block lets the
       last stream of the round fall behind lap after lap.
     - serious
     - Each stream registers a rank from the words that it holds for its
       block (a capture stream from a full buffer). A block offers its
       stream of lower rank, each bank serves the streams below rank 3
       first, and the buffers hold ``NUM_BLOCKS`` - 1 words (four at five
       blocks). At seven blocks a pattern stream that holds three words and
       a capture stream with one free buffer word are due, and a block and a
       bank serve them next, ahead of the rest of rank 3; without that
       class, 9-word pattern loops beside 10-word capture loops underran
       when the blocks' copies started together at their first bytes.
     - ``make test-blocks`` (the workload at six and seven blocks with
       eight one-bank rounds and seven whose copies start at their first
       bytes, six of them 20 to 30 cycles after the streams start),
       ``+test=workload`` (three of the one-bank rounds), and the engine
       cycle model's cases and loop sweep
   * - R47
     - Capture words were lost without an overrun flag. A word that the
       block sent after ``STREAM_STOP`` on a credit of the stopped stream
       was dropped, a one-shot capture after a stopped one took a word on an
       old credit and dropped the next, and the engine gave capture credits
       to a FIFO in the pattern direction, which the block used once the
       FIFO was set to capture.
     - serious
     - The block drives its FIFO directions to the engine
       (``xfr_up_capture``). Both ends hold capture credits only in the
       capture direction, every word that the block sends is written, a
       word on a credit of a stopped run by that run, and a word that a
       one-shot run cannot take is kept for the next capture start.
     - ``+test=circular`` (a stop while words leave the block, one-shot
       captures after a stopped and after a mismatched stream)
   * - R48
     - A pattern stream started on a FIFO in the capture direction sent two
       words on its initial credits, the block dropped them without a
       credit, and the FIFO took no pattern word again until ``rst_n``.
     - serious
     - The engine sends pattern words only while the block's direction bit
       is 0, and the block returns the credit of a pattern word that
       arrives in the capture direction.
     - ``+test=two_blocks`` (a pattern stream on a capture FIFO, then a
       pattern stream after the direction is set back; F0 set to capture
       and F1 to pattern while words are on the links, in eight rounds
       each, then a three-word stream that needs every credit)
   * - R49
     - The GPIO round trip of five cycles gives 6 ns from an output or
       enable register's clock pin to its pin, but only the placement
       repair held that share, with ideal clocks. From the clock tree on,
       the repairs, the ECO and sign-off held only the 12 ns from ``clk``,
       and the final layout took 6.97 ns from register to pin at
       ``gpio[11]``.
     - serious
     - The SDC times the share against a virtual clock with no output
       delay, so that sign-off and every repair hold it beside the 12 ns
       check. Placement puts the cells between the registers and each pad
       into the pad's box, and after the tree the registers' other loads go
       behind a buffer and the pad path cells are sized up and held.
     - sign-off's ``slack`` check in ``func`` (the ``gpio_share``
       endpoints), in the runs recorded in ``runs/gpio_output_share.rst``
