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
