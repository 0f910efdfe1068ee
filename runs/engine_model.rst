Transfer engine cycle model
===========================

The cycle model of the transfer engine was run to confirm the buffer depths
before the RTL was fixed: four words of engine buffer per stream and two
landing words per FIFO. The model follows the RTL pipeline cycle by cycle:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - request and round-robin grant at the bank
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

A FIFO drains or fills one byte per cycle. A pattern FIFO starts to drain in the
cycle after its first word has moved in, so an underrun counts only after the
first word has landed. A capture FIFO fills from the cycle its stream starts.

Command
-------

::

   python3 model/engine_cycle_model.py

The cases are in ``tests/cases/engine_model_cases.json``. ``aligned`` cases
start every stream in one cycle with every base on bank 0. ``random`` cases
draw bases, start cycles (0 to 63) and directions. ``circular`` cases run
circular streams of the given lengths, all with base 0 and half of them capture
streams (lengths 1 and 2 are pattern streams only). Each case runs 4,000 cycles
(2,000 for lengths 1 and 2), and rates are measured from 200 cycles after the
last start.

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
     - 9, 8, 4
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
     - 1 to 3
     - 10.00
   * - random, seeds 1 to 3
     - 6
     - pass
     - 0
     - 0
     - 2 to 4
     - 12.00
   * - random, seeds 1 to 3
     - 7
     - pass
     - 0
     - 0
     - 2 to 5
     - 14.00
   * - circular lengths 8, 9, and 8 with 9
     - 5, 6, 7
     - pass
     - 0
     - 0
     - 4 to 6
     - 2 per block
   * - circular length 1
     - 5, 6, 7
     - underrun
     - 11,619, 15,452, 19,257
     - 0
     - 9, 11, 13
     - 4.00
   * - circular length 2
     - 5, 6, 7
     - underrun
     - 3,849, 7,766, 11,671
     - 0
     - 9, 11, 13
     - 8.00

All 33 cases came out as expected (``33 of 33 cases as expected``, exit code 0).
Every stream sustains one word every four cycles, which is 2 bytes per cycle
per block and 12 bytes per cycle with all twelve streams at six blocks. The
aligned start makes the last of 2 *N* streams wait 2 *N* - 1 cycles for bank 0,
after which the streams stay spread one cycle apart. A circular stream of one
or two words keeps every stream on one or two banks, which then have to serve
3 or 1.5 accesses per cycle at six blocks, so these lengths are refused at the
start.

Margin
------

The options ``--buffer-words`` and ``--landing-words`` change the depths. With
three buffer words, or with one landing word, ``aligned_capture_7`` overruns
once. With two buffer words, the aligned capture cases overrun at every block
count and two random cases underrun. Four buffer words and two landing words
are the smallest depths that pass every case.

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
shorter one-shot stream), after which all cases pass again. The depths did not
change.

Not covered
-----------

The model has no SPI memory accesses, no pause of a block and no stop or
restart. Those are exercised by the testbench, not by this run.
