Mutation survivors
==================

Both levels' mutation checks pass their bars in ``clean_run_8``, but their
notes name nine mutants that no testbench run caught: 13 and 28 of the
block's draw, and 8, 23, 100, 101, 102, 105 and 108 of the chip's. Each
was traced to the behaviour that it changes and to the reason why no run
saw it. Six now have a check in the run that suits them. Three stay as
survivors, because nothing that the pins or registers show under a legal
use of the chip can tell them from the design.

Caught by new checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - Mutant
     - Change and why it survived
     - Check added
     - Caught by
   * - chip 100
     - ``position_next[0]`` of stream 9 (block 4's capture stream)
       inverted, so its ``STREAM_POSITION`` stays 0. The only run that read
       positions checked streams 0 and 2, and only against their length.
     - Once paused and quiescent, every stream's ``STREAM_POSITION`` equals
       its ``STREAM_COUNT`` modulo its length.
     - ``+test=circular``
   * - chip 108
     - Stream 8's read request ignores ``active``. A running block with no
       active pattern stream then reads bank 0 in every cycle. Starting the
       stream discards the stale words, so no data check saw it.
     - Blocks running with no active stream enable no bank
       (``BANK_ACTIVITY`` stays 0 over 100 cycles).
     - ``+test=circular``
   * - chip 101
     - The SPI port's hold-off counter is not reset, so the port accepts a
       frame on the first ``clk`` edge after ``rst_n`` rises instead of
       after four samples of ``spi_cs_n`` high. Every run waited four cycles
       after a reset before its first frame.
     - A write frame started half a cycle after the reset's release, inside
       the hold-off, is ignored, and the next frame is accepted.
     - ``+test=spi``
   * - chip 102
     - The register file's wait on a busy engine is inverted. Only MBIST
       keeps the engine busy for longer than the gap between two SPI
       requests, and no run accessed memory over SPI during MBIST.
     - A two-word SPI memory write sent while MBIST runs waits for MBIST
       and then lands, with ``MBIST_STATUS`` still passing.
     - ``+test=jtag``
   * - chip 105
     - Block 1 never loads ``A0`` from ``F1``. The only run that did so
       used block 0.
     - Every block loads ``A0`` and ``A1`` from FIFOs that hold no byte
       and from capture FIFOs, which must give 0, against the block model.
     - ``+test=chain``
   * - chip 23
     - Block 1's up-link valid register is clocked on the inverted clock.
       The engine then takes the valid pulse with the previous word's data,
       so the first word after a reset arrives as 0 and the last word of a
       burst never arrives. Block 1's captures were circular and compared
       by count, so nothing failed.
     - Right after a reset, a four-word one-shot capture from both FIFOs
       of every block sets every done flag with the same consecutive bytes
       in both FIFOs.
     - ``+test=disable``

Survivors left
--------------

Block 13 sets bit 2 of ``F0``'s up-link credit sum to 0. That bit is set
only when the block holds three or more credits, which it never can: the
engine gives a credit only while at most one is outstanding, and counts
each until its word comes back, so credits held and words in transit never
exceed two. The gate of the block's clock stays open for three cycles after
``RUN`` falls, so no credit is lost there either.

Block 28 holds ``F1``'s ``pending`` flag at 0. The engine reads the flag
only in its in-flight term, which keeps a stream's clock open and clears
``quiescent``. Whenever the flag would be 1 with credits outstanding, the
block holds a credit and a word, and sends it within two cycles, which the
gate's three-cycle hold covers. The only visible effect is
``quiescent`` reading 1 on a paused stream up to two cycles early, and no
SPI read can sample a register that soon after the write of ``RUN``.

Chip 8 ends an urgent SPI memory access's priority after one cycle instead
of holding it. An urgent access is granted in the cycle it becomes urgent
unless MBIST holds the arbiters, so the change shows only for an access
that waited on MBIST and then competes with streams started during MBIST.
It is still served within the specification's 16 cycles, and when a stream
and SPI touch the same word the order is free.

Finding
-------

The check for chip 102 showed that while an SPI memory access waits on
MBIST, the port keeps only one further request behind it, and a third
request cancels the ones held. The interface notes had said only that such
accesses wait. The outcome is now stated there and in design review
finding R45; the register file is unchanged.

Results
-------

``signoff run --only design,bench,coverage,mutants`` at each level with the
new testbench (before: ``clean_run_8``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - chip, all modules
     - 28 of 30 caught (8 and 23 survive)
     - 29 of 30 caught (8 survives)
   * - chip, control logic
     - 15 of 20 caught
     - 20 of 20 caught
   * - block, all modules
     - 28 of 30 caught (13 and 28 survive)
     - 28 of 30 caught (13 and 28 survive)
   * - block, control logic
     - 20 of 20 caught
     - 20 of 20 caught

Chip 100 and 108 are now caught first by ``+test=disable``, whose one-shot
captures after a reset also see them. A mutants run of the testbench with
only the ``circular`` checks added caught both in ``+test=circular``.
Design, bench and coverage pass at both levels. The workload's steady
window (187,399 to 269,960 ns) is unchanged, since the runs ``workload``,
``two_blocks`` and ``idle`` are not changed. The twelve runs took 24.4 s
together in the chip's bench, against about 27 s before on the same machine.

At commit ac93a3a, which moves the testbench's polling of MBIST from the
TAP into one task, ``signoff run --only design,bench,mutants`` on the chip
gave the same verdicts, with chip 8 the only survivor.

At commit 1bb10dc, ``make test`` runs coverage and mutants at both levels.
Its CI run in a fresh clone left the same survivors (block 13 and 28,
chip 8) and gave coverage of 100% of lines and 98.63% of branches at the
block and 99.26% and 95.10% at the chip, against 90%.

The ranked arbiter and the capture credit repairs
-------------------------------------------------

The ranked bank arbiter and the repairs of the capture credits changed the
RTL, and with it the draw. On the RTL of the merge of the repairs
(da39ca5), the mutation checks at both levels pass their bars with six
survivors: 4, 9 and 90 of the chip's draw, and 3, 16 and 28 of the block's:

.. code-block:: text

   survivor 4 (all): rtl/engine/udb_bank_arbiter.sv:64: u_engine.g_bank[4].u_arbiter.pressing[2] inverted
   survivor 9 (all): rtl/engine/udb_engine_config.sv:144: '~memory_request' stuck at 1, in the logic of u_engine.u_config.memory_wait
   survivor 90 (control): rtl/engine/udb_stream.sv:483: u_engine.g_stream[3].u_stream.claim inverted in '~start_ok & claim', in the logic of u_engine.g_stream[3].u_stream.held
   survivor 3 (all): rtl/block/udb_fifo.sv:73: fifos[0].u_fifo.capture stuck at 1 in 'capture & landing_has_word', in the logic of fifos[0].u_fifo.send_ready
   survivor 16 (all): rtl/block/udb_fifo.sv:190: bit 2 of 'up_credits + 3'(up_credit)' stuck at 0, in the logic of fifos[0].u_fifo.up_credits
   survivor 28 (all): rtl/block/udb_fifo.sv:172: fifos[1].u_fifo.pending stuck at 0

Block 16 and 28 are block 13 and 28 of the earlier draw, and chip 9 has the
effect of the earlier chip 8. Chip 4 and 90 now have a check each. Each new
check was run against the sign-off's mutated netlist of the chip, with the
mutant selected and with none, before the sign-off below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - Mutant
     - Change and why it survived
     - Check added
     - Caught by
   * - chip 4
     - Bank 4 picks its first urgent stream, when none is at or above its
       pointer, from a vector in which block 2's bit is inverted. As Yosys
       reads the RTL, the inverted bit feeds only that pick, so the bank
       still sees whether any stream is urgent. With block 2 urgent and
       blocks 0 and 1 not, no stream wins, the bank makes an access with
       block 0's fields that no stream is granted, and block 2 waits until
       block 0 or 1 becomes urgent. With block 3 or 4 urgent and blocks 0
       to 2 not, block 2 is granted beside it if it asks for the bank, and
       two streams share one access. The one-bank rounds of the full-load
       run, which make streams run short, meet on banks 1 to 3.
     - Every stream on bank 4, pattern loops of 9 words beside capture
       loops of 11, each block copying ``F0`` into ``F1`` for 200 words.
       Every block ends with no FIFO flag, a capture count of 200 and its
       whole capture loop equal to the model's.
     - ``+test=workload``
   * - chip 90
     - Stream 3 (block 1's ``F1``) sets its kept-word flag from
       ``~claim``, so the flag changes in every cycle that its stream clock
       is open without a start. A capture start after an odd number of such
       cycles claims a word that was never kept and writes a stale buffer
       entry as its first word, and a pattern start is refused. Every run
       starts stream 3 at most once after a reset, while the flag is still
       0.
     - After the one-shot captures of every FIFO, with every block paused,
       every capture stream is started, stopped and started again. The stop
       opens each stream clock for exactly one cycle, so one of the two
       starts meets the flag set. ``BANK_ACTIVITY`` must stay 0 and the last
       stream must read active, paused and quiescent (``0x19``).
     - ``+test=disable``

Under chip 4 the new round fails with FIFO flags in blocks 2 and 4, capture
counts of 197 and 199 and 22 captured words wrong, and under chip 90
``BANK_ACTIVITY`` reads ``0x10``:

.. code-block:: text

   ERROR 1028378.0 ns (cycle 137117): block 2 FIFO flags 0x9 after the copy with loops of 9 and 11 words
   ERROR 1031006.2 ns (cycle 137467): capture count of block 2 read 0x000000c5, expected 0x000000c8
   [short_loop] FIFO flags in 2 of 5 blocks, 22 captured words differ

   ERROR 449664.8 ns (cycle 59955): BANK_ACTIVITY after capture starts in paused blocks (0x2007) read 0x00000010, expected 0x00000000

The round checks the rank at the bank, not only this mutant. In a scratch
copy of the RTL outside the repository, with the same change made for
blocks 0, 1 and 3 of bank 4 in turn, or with bank 4 serving every stream
round-robin without the ranks, the round fails each time, with FIFO flags
in one to five blocks. Only the change for block 4 passes, because it acts
only when block 4 is the one urgent stream and lies below the pointer. Over
pattern and capture loops of 8 to 11 words on bank 4, the mutated netlist
fails 7 of the 16 pairs and the RTL none. The round passes at six and seven
blocks (``make test-blocks``), as the engine's cycle model predicts for
these loops with the copy starting after 600 cycles. That model run used
cases written for this check, which are not among the listed cases.

Survivors after the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chip 9 clears the SPI port's wait count in every cycle in which the count
does not rise, so an access that has reached the bound of 15 loses its
urgency after one cycle. An urgent access is granted in the cycle it becomes
urgent unless MBIST holds the arbiters, so the mutant acts only on an SPI
memory access made while MBIST runs. After the run such an access is granted
at once if no stream asks for its bank, and otherwise within 15 cycles
instead of in the first. The interface lets no SPI frame follow such an
access until ``MBIST_STATUS``, read from the TAP, shows the run ended. The
host learns that at least ten ``tck`` periods (1 us, 133 ``clk`` cycles)
after the TAP captured the status, long after the access. The only other
difference is the order of the access against streams started during MBIST
on the same bank, which the interface leaves free.

Block 3 drops the direction from ``F0``'s send condition, so ``F0`` would
send a landing word on a capture credit in the pattern direction. The block
and the FIFO share the block clock, and in the pattern direction the FIFO's
control gate opens while any credit is held and clears the count at its
next edge. The root gate stays open for three cycles after the configuration
access that wrote ``DCFG``, so that edge always comes, and credits are held
in the pattern direction only in the first cycle after the change. The
engine sends a pattern word to the FIFO in that cycle at the earliest, and
the word reaches a landing register two edges later, after the credits are
gone. A word in the landing registers in that cycle was therefore there when
the direction changed. The interface allows a change of direction only while
the stream is not active and ``STATUS`` shows no byte and no landing word in
the FIFO.

Block 16 and 28 stay for the reasons given above for block 13 and 28. The
stream now keeps its outstanding credits across a stop and both ends drop
them in the pattern direction, and it still gives a credit only while at
most one is outstanding.

Results after the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only lock,design,bench,coverage,mutants`` at each level,
before and after the new checks:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - chip, all modules
     - 28 of 30 caught (4 and 9 survive)
     - 29 of 30 caught (9 survives)
   * - chip, control logic
     - 19 of 20 caught (90 survives)
     - 20 of 20 caught
   * - block, all modules
     - 27 of 30 caught (3, 16 and 28 survive)
     - 27 of 30 caught (3, 16 and 28 survive)
   * - block, control logic
     - 20 of 20 caught
     - 20 of 20 caught

Lock, design, bench and coverage pass at both levels. Coverage is 99.38% of
lines at the chip, as before, and 95.26% of branches against 95.04%, and
stays at 100% and 98.67% at the block. The steady window of the workload
(187,399 to 269,960 ns) is unchanged. The new round adds 25,286 cycles to
``workload`` (145,662) and the paused restarts 2,239 to ``disable``
(60,613), 2.5% of the twelve runs' 1,116,016 cycles. The runs took 37.1 s
together in the chip's bench and 49.0 s in the block's, against 39.8 s and
42.9 s before, and the block's bench notes that this is over 40 s. Both
sign-offs ran on a machine shared with other jobs, and runs that did not
change took up to twice their earlier time, so these times measure the
load more than the bench.

Survivor of the second sign-off of clean_run_11
-----------------------------------------------

The chip's mutation draw of ``signoff_rerun_11`` (commit 7e7feaa, the
testbench above) catches 29 of 30 mutants and 19 of 20 in control logic.
Survivor 9 is the one recorded above. The other was new to that draw and
had no test then:

.. code-block:: text

   survivor 96 (control): rtl/engine/udb_stream.sv:495: u_engine.g_stream[4].u_stream.held stuck at 0 in 'start_ok & held', in the logic of u_engine.g_stream[4].u_stream.lap_end

Under it a capture start of stream 4 that claims a kept word leaves that
word's lap-end mark as it was. The mark matters only where the claiming
stream is longer than one word, since a one-shot of length 1 writes no word
after it, and only where the buffer entry held the last word of an earlier
lap. The kept-word cases of ``+test=circular`` ran on other streams and met
neither condition.

``check_claimed_lap_end`` in ``+test=circular`` (commit 7602d2a) builds both
on stream 4: a circular capture of 8 words takes NUM_BLOCKS + 5 words, so
that word 7 ends a lap in the entry that the kept word takes later, a
one-shot of length 1 takes one word and keeps the next, and a circular
capture claims it. On a copy of the RTL with ``held`` stuck at 0 in that
expression (in every stream), the test fails, since the word after the
claimed one is written over it at the base:

.. code-block:: text

   ERROR 931351.7 ns (cycle 124180): capture that claims the kept word word 0 read 0x34333231, expected 0x302f2e2d
   ERROR 931351.7 ns (cycle 124180): capture that claims the kept word word 1 read 0xc1a10001, expected 0x34333231
   BENCH FAIL (2 errors)

On the RTL it passes (``+test=circular``, 125,146 cycles, in a Verilator
build of the bench). In ``signoff_rerun_12`` (commit a8db9cd) the chip's draw
caught mutant 96 with ``+test=circular``, and caught 29 of 30 mutants in
all and 20 of 20 in control logic, with survivor 9 the only one left; the
block's draw gave 27 of 30 and 20 of 20, with survivors 3, 16 and 28:

.. code-block:: text

   96,control,caught,test=circular,"rtl/engine/udb_stream.sv:495: u_engine.g_stream[4].u_stream.held stuck at 0 in 'start_ok & held', in the logic of u_engine.g_stream[4].u_stream.lap_end"
