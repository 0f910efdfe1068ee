Transfer engine cycle model
===========================

The cycle model of the transfer engine confirms the buffer depths and the
bank arbitration against the RTL pipeline: ``NUM_BLOCKS`` - 1 words of engine
buffer per stream (four at five blocks), two landing words per FIFO, and
streams ranked for the banks. It follows the RTL cycle by cycle:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - block offers one stream's request, ranked round-robin grant at the bank
     - *t*
   * - grant register in the stream, registered selection at the bank, bank clock edge
     - *t* + 1
   * - bank read register
     - *t* + 3
   * - engine buffer entry, first cycle it can be sent
     - *t* + 4
   * - link register, landing register in the block
     - *t* + 5, *t* + 6
   * - credit pulse after the landing word moves into the FIFO, counted by the engine
     - one cycle after the move, usable one cycle later

Each stream registers a rank. A pattern stream's rank is the number of words
that it holds for its block (buffer, read pipeline and landing registers), at
most 3, and a capture stream's rank is 2 with a full buffer and 3 otherwise.
Each block offers the banks at most one request per cycle, so that it needs
one set of access wires to the banks and one return path from them. When both
of its streams ask with different ranks, the one of lower rank is offered.
Otherwise a read goes ahead of a write, and then the stream that was not
granted last is offered. If the stream offered in the last cycle lost its
bank, the other one is offered instead. Each bank serves the streams below
rank 3 ahead of the others and is round-robin between the streams of each
group, so after a grant to one stream of a block its sibling comes first at
that bank. At seven blocks, as in the RTL, a stream of rank 3 is also due
when a pattern stream holds three words or a capture stream has one free
buffer word; a block offers the due one of two streams of rank 3, and a bank
serves the due streams after those below rank 3 and ahead of the rest
(``--due-class auto``; ``on`` builds the class at every count and ``off`` at
none). The option ``--arbiter round-robin`` drops the ranks.

A FIFO drains or fills one byte per cycle. A pattern FIFO starts to drain in the
cycle after its first word has moved in, so an underrun counts only after the
first word has landed. A capture FIFO fills from the cycle its stream starts,
or with ``--producer partner`` from the cycle the pattern FIFO of the same block
starts to drain, as when one instruction reads F0 and pushes into F1. A case
can set its own producer and a cycle before which no pattern FIFO drains.

Command
-------

::

   python3 model/engine_cycle_model.py --jobs 3
   python3 model/engine_cycle_model.py --producer partner --jobs 3
   python3 model/engine_cycle_model.py --loop-sweep 7 --jobs 4

The cases are in ``tests/cases/engine_model_cases.json``. ``aligned`` cases
start every stream in one cycle with every base on bank 0. ``random`` cases
draw bases, start cycles (0 to 63) and directions. ``circular`` cases run
circular streams of the given lengths, all with base 0 and half of them capture
streams (lengths 1 and 2 are pattern streams only). ``one_bank`` cases start
every stream on one bank, circular pattern loops of 8 to 15 words beside
64-word capture loops, with the capture FIFOs filled from the start or as a
copy of the pattern FIFOs that starts draining after 600 cycles.
``short_capture`` cases pair short pattern and capture loops on one bank.
``first_byte_copy`` cases run 9-word pattern loops beside 10-word capture
loops on one bank at seven blocks, with each capture FIFO filled as a copy of
its pattern FIFO that may start to drain from cycle 8 or 16, as its first
bytes land.
Each case runs 4,000 cycles (2,000 for lengths 1 and 2, 4,600 for the copies),
and rates are measured from 200 cycles after the last start or the drain.
``--loop-sweep N`` runs, instead of the cases, every pair of a pattern loop
(8 to 16, 20 and 31 words) and a capture loop (the same and 64 words) on one
bank at *N* blocks, with each of the three producer timings, for 6,000 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - N
     - Expect
     - Underruns
     - Overruns
     - Longest bank wait
     - Memory bytes per cycle
   * - aligned pattern, capture, mix
     - 5
     - pass
     - 0
     - 0
     - 9, 8, 5
     - 10.00
   * - aligned pattern, capture, mix
     - 6
     - pass
     - 0
     - 0
     - 11, 10, 5
     - 12.00
   * - aligned pattern, capture, mix
     - 7
     - pass
     - 0
     - 0
     - 13, 12, 6
     - 14.00
   * - random, seeds 1 to 3
     - 5
     - pass
     - 0
     - 0
     - 1 to 5
     - 10.00
   * - random, seeds 1 to 3
     - 6
     - pass
     - 0
     - 0
     - 3 to 6
     - 12.00
   * - random, seeds 1 to 3
     - 7
     - pass
     - 0
     - 0
     - 3 to 9
     - 14.00
   * - circular lengths 8, 9, and 8 with 9
     - 5, 6, 7
     - pass
     - 0
     - 0
     - 5 to 10
     - 2 per block
   * - one bank, loops of 8 to 15 beside 64, from the start
     - 5, 6, 7
     - pass
     - 0
     - 0
     - 5 to 10, 5 to 12, 6 to 15
     - 2 per block
   * - one bank, loops of 8 to 15 beside 64, copy after 600 cycles
     - 5, 6, 7
     - pass
     - 0
     - 0
     - 6 to 12, 10 to 14, 10 to 18
     - 2 per block
   * - short capture loops
     - 5, 6
     - pass
     - 0
     - 0
     - 10 to 13, 12 to 17
     - 2 per block
   * - copy from the first byte, 9 beside 10, drain from cycle 8 and 16
     - 7
     - pass
     - 0
     - 0
     - 17
     - 2 per block
   * - circular length 1
     - 5, 6, 7
     - underrun
     - 11,619, 15,308, 18,865
     - 0
     - 1,957, 1,923, 1,893
     - 4.00
   * - circular length 2
     - 5, 6, 7
     - underrun
     - 3,864, 7,662, 11,475
     - 0
     - 23, 31, 1,913
     - 8.00

The figures above are from the model at commit 4872007. All 99 cases came
out as expected (``99 of 99 cases as expected``, exit code 0), and so did
all 99 with ``--producer partner``. With ``--due-class off`` both
``first_byte_copy`` cases underrun 3 times in 2 FIFOs. Every stream sustains one
word every four cycles, which is 2 bytes per cycle per block and 12 bytes per
cycle with all twelve streams at six blocks. A circular stream of one or two
words keeps every stream on one or two banks, which then have to serve 3 or
1.5 accesses per cycle at six blocks, so these lengths are refused at the
start. In those cases the streams that hold words for their blocks wait
behind the ranked ones for up to about 1,950 cycles.

The loop sweep (``--loop-sweep``) passes all 396 pairs at five, six and
seven blocks (at seven, 396 of 396 at commit 4872007). Without the due class
at seven blocks it passes 395: a pattern loop of 9 words beside a capture
loop of 10 words, with each capture FIFO filled as a copy of the pattern FIFO
from the start, underruns 3 times in 6,000 cycles in 2 FIFOs.

The seven-block case at the pins
--------------------------------

The case was first run at the chip's pins at commit 00ebb2f, with the bench
built at seven blocks: ``first_byte_round`` started every stream in one
write on bank 5, 9-word pattern loops at one base beside 10-word capture
loops, with gpio[0] already high, so that each block copied F0 into F1 from
the cycle after its F0 first held a byte and the copies started one cycle
apart as the first words landed. None of 16 runs (banks 0 to 7, loops of 9
beside 10 and of 10 beside 9 words) nor any of the 132 pairs of the sweep's
loop lengths raised a FIFO flag, where the model (which starts the copies at
the landing) underran.

With gpio[0] raised after the ``STREAM_START`` write instead, when most F0s
hold their first word, the blocks whose F0 holds a byte start their copies
in one cycle and the others as their first words land. At commit
5386b97 (no due class) the RTL built at seven blocks then underran: with
gpio[0] high 20 cycles after the write frame ended, F0 of blocks 0 and 1;
at 22 cycles, F0 of blocks 1 and 2; at 21 and 23 to 30 cycles, none (bank 0,
2,500 cycles of copy). A cycle trace of the round at 20 cycles showed the
cause. Every stream's loop meets bank 0 twice in a lap (pattern words 8 and
0, capture words 8 and 0), and with all fourteen streams there in one window
bank 0 served them round-robin within rank 3: a pattern stream that held
three words for its block waited behind ones that held six to eight. Ranks
stop at 3, so the bank could not tell them apart until several streams fell
to rank 2 in the same cycles; the urgent round then served them one a cycle,
and F0 of block 1 was empty, with a read, in the cycle in which its
stream's next word landed.

The due class of the model is now built in the RTL at seven blocks (commit
4872007): a pattern stream that holds three words and a capture stream with
one free buffer word register ``due``, a block offers the due one of two
streams of rank 3, and a bank serves the due streams after those below rank
3 and ahead of the rest. At five and six blocks the class is not built, and
the five-block chip synthesizes to a netlist equal byte for byte to that of
the RTL before (``runs/clean_run_13.rst``). Runs of the bench built at seven
blocks from the RTL of 4872007, with a copy of the testbench that runs these
rounds alone (bank, trigger time and loop lengths from plusargs, and a
longer watchdog), each round checking the FIFO flags, the capture count and
every word of each capture loop (the loops now lie 128 words apart):

.. list-table::
   :header-rows: 1

   * - Rounds
     - Bank
     - gpio[0] high after the write
     - Result
   * - 9 beside 10 words, 15 rounds
     - 0
     - 18 to 32 cycles
     - no FIFO flag, no word differs
   * - 9 beside 10 words, 19 rounds on each bank
     - 1 to 7
     - 16 to 34 cycles
     - no FIFO flag, no word differs
   * - every pair of the sweep's loop lengths, 132 rounds
     - 0
     - 20 to 30 cycles (by pair)
     - no FIFO flag, no word differs

``make test-blocks`` now runs, after the round with gpio[0] high first,
six rounds on bank 0 with gpio[0] high 20, 22, ... 30 cycles after the
write. Built from 5386b97's RTL with the new testbench, the workload at
seven blocks fails (``BENCH FAIL (44 errors)``: F0 underrun in blocks 0 and
1 at 20 cycles and in blocks 1 and 2 at 22). Built from 4872007 it passes at
five, six and seven blocks (550,794 cycles at seven).

Margin
------

The options ``--buffer-words``, ``--landing-words`` and ``--arbiter`` change
the depths and the rules. The results are:

.. list-table::
   :header-rows: 1

   * - Depths and rules
     - Cases as expected
     - Cases that fail
   * - three buffer words at every block count
     - 70 of 97
     - ``aligned_capture_7`` and one-bank cases at five to seven blocks
       underrun or overrun
   * - two buffer words at every block count
     - 31 of 97
     - the aligned capture cases overrun, and most circular and one-bank cases
       fail
   * - one landing word
     - 79 of 97
     - five random cases underrun once to three times, and one-bank and short
       capture cases fail at five and seven blocks
   * - round-robin arbiters, buffers by block count
     - 79 of 97
     - one-bank cases at five to seven blocks and the short capture cases at
       five blocks underrun
   * - round-robin arbiters, four buffer words at every block count
     - 67 of 97
     - the one-bank cases at six and seven blocks and every short capture case

Ranks, buffers of ``NUM_BLOCKS`` - 1 words and two landing words are the
smallest set that passes every case. Ranks alone, with four words at six and
seven blocks, fail 5 of 396 pairs of the loop sweep at six blocks and 59 at
seven.

Ranks and buffers by block count
--------------------------------

The cases before the ranks had no stream loop on one bank beside another
loop, and the engine had four buffer words at every block count and
round-robin arbiters. With every stream on one bank, pattern loops of 9 to
15 words beside 64-word capture loops, six and seven blocks underran in the
model and at the chip's pins, and in the model five blocks underran with
short capture loops. The testbench's full-load run built at six and seven
blocks (``make test-blocks``) underran in 2 or 3 of six blocks at loop lengths
9 and 10, and in 3 to 6 of seven blocks at 9, 10 and 11. With the ranks and
the deeper buffers it passes at five, six and seven blocks, every round of
lengths 8 to 15 without a FIFO flag, at 10.000, 11.999 and 14.001 bytes per
cycle in the rate window. The streams march through the banks in one convoy, since they
all read or write the same bank order, and a loop that visits one bank twice
in a lap loads it with twice the traffic. The round robin serves the convoy
one stream a cycle, and the last in the round falls behind for lap after
lap, while the streams that hold a full buffer keep taking their turns.

The ranks let a stream that runs short go first, and one more buffer word per
block beyond five covers the longer round at the banks. A search for the
lowest rank that asked cost 0.6 ns of the grant path in a timing check of the
synthesized chip with no wires. Two groups picked side by side, the streams
below rank 3 and the rest, cost 0.4 ns there and pass the same cases.

.. list-table::
   :header-rows: 1

   * - Rules
     - Model cases as expected
     - Loop sweep at 5, 6, 7 blocks (pairs that pass of 396)
   * - round-robin arbiters, four buffer words
     - 67 of 97
     - 353, 268, 167
   * - ranked arbiters, ``NUM_BLOCKS`` - 1 buffer words
     - 97 of 97
     - 396, 396, 395
   * - the same with the due class at seven blocks (the RTL)
     - 99 of 99
     - 396, 396, 396

Pipeline changes from the model
-------------------------------

The first pipeline updated the stream's state from the grant in the cycle of
the grant, and synthesis put that path, from the request through the arbiter
into the stream's counters, about 0.6 ns over the 7.5 ns period. The grant is
now registered in the stream, which asks for nothing in the following cycle, so
a stream issues at most one access every two cycles. With that change the
model gave one underrun in ``random_7_seed1``: the second read of a stream that
had just started waited longer than the first word covered. The first word of
each run is therefore held until the buffer is full (or holds the whole of a
shorter one-shot stream), after which all cases pass again.

The block's single request came with the reduction of the engine's size: one
access per block and cycle lets the two streams share the access and return
wires. Two simpler forms of it failed in the model. With a round-robin pointer
that moved by blocks, two capture streams of one block that wanted the same
bank were served once per round between them, and the aligned capture cases
overran at every block count. With the two streams offered in turn every cycle,
a stream could lose its turn at the bank in step with the round, and one stream
of each block waited close to 2,000 cycles in ``circular_1_5``. A pointer that
moves by streams, with the turn passed on only after a grant, has neither
fault.

The chip testbench then started all ten streams of five blocks in one cycle,
each block reading F0 and pushing into F1 in one instruction, and every stream
moved one word in six cycles. The streams walked the banks in one convoy, and a
block's capture write to an idle bank waited behind its own pattern read at the
busy one. The model showed the same 6.67 bytes per cycle once its capture FIFOs
filled with the pattern FIFOs (``--producer partner``), and 24 of the 33 cases
failed that way. Offering the other stream after a lost request breaks the
convoy in the first lap, and the cases pass as given above.

The option ``--buffer`` selects how a word reaches the head of the engine
buffer: ``ring`` as in the RTL, ``bubble`` for a buffer in which each word
enters at the tail and moves one entry a cycle towards the head, and ``bypass``
for the same with a word that finds the buffer empty entering at the head.
Such a buffer needs no selection at its output. Both pass every case with the
present pipeline, but the bubble buffer overran in ``aligned_capture_7`` while
the banks were still offered one request per block with a pointer that moved
by blocks.

Not covered
-----------

The model has no SPI memory accesses, no pause of a block and no stop or
restart. Those are exercised by the testbench, not by this run.
