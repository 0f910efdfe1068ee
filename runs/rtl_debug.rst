Chip bench failures at five blocks
==================================

The chip testbench was run in Verilator as sign-off runs it (``--only
design,bench``), and the runs that failed were traced in a build of the same
sources with waveform output. Three faults were found, in the reset of gated
and unclocked registers, in the SPI frame reset, and in the bank offers of the
transfer engine. A fourth change keeps the MBIST status read through the TAP
from showing a false pass.

Reset of registers behind clock gates
-------------------------------------

Cause
~~~~~

Sign-off simulates from a random start state. A simulator applies an
asynchronous reset only on an edge of the reset net or of the register's
clock, and the synchronized reset ``rst_n_sync`` is a register output that can
start low and never fall. Registers on the ungated ``clk`` took the reset
level at the first clock edge of the reset, but a register behind a closed
clock gate saw neither edge and kept its start value. From a zero start the
engine's pattern credits stayed at 0 instead of 2 (``down_credits``), so no
stream moved a word until a later ``rst_n`` pulse. The blocks behind their
root gates, the run and control registers of the chip units and the ``sck``
and ``tck`` registers had the same exposure.

The SPI frame logic is reset by ``spi_cs_n`` high and ``port_enabled`` low.
That reset is low from the start of the simulation and has no edge before the
first frame, so the command, bit counter and output register kept their start
values. From ``+verilator+rand+reset+2 +verilator+seed+3`` the first frame
drove ``spi_miso`` during the command bits, the scratch register read back
``0xdfdfffff`` and ``NUM_BLOCKS`` read 15. The request toggle in the ``sck``
domain could also start at 1, which the register file took for a request.

Fix
~~~

``udb_clock_reset`` now gives ``gates_open`` (``scan_en`` or reset applied),
which drives the test enable of the root gates and the ``scan_en`` ports of the
register file, control, channel, GPIO, MBIST, engine and blocks. Every
``clk`` register then sees about a dozen clock edges during the 100 ns reset.
The SPI request toggle, its acknowledge synchronizer and the TAP's MBIST start
toggle take the pad reset (``rst_n_async``, held inactive in test mode),
which always has an edge. The SPI hold-off releases the frame reset for one
cycle while ``spi_cs_n`` is high, so the frame reset falls once after every
chip reset.

Bank offers under full load
---------------------------

Cause
~~~~~

With all ten streams started in one cycle on bank 0, every stream moved one
word in six cycles. The trace shows the ten streams walking the banks in one
convoy: each bank served all ten in turn, and the next bank was idle
meanwhile. Each block offers the banks one request per cycle, with a read
ahead of a write, so the capture write of block 0 to the idle bank 1 was held
behind its pattern read waiting at the busy bank 0 (``r`` request, ``G`` grant
register, digit the bank):

.. code-block:: text

   cycle  s0  s1  s2  s3  s4  s5  s6  s7  s8  s9
   25336  r0  G0  G7  r0  r7  r0  r7  r0  r7  r0
   25337  r0  r1  r0  G0  G7  r0  r7  r0  r7  r0
   25338  r0  r1  r0  r1  r0  G0  G7  r0  r7  r0
   25339  r0  r1  r0  r1  r0  r1  r0  G0  G7  r0
   25340  r0  r1  r0  r1  r0  r1  r0  r1  r0  G0
   25341  G0  r1  r0  r1  r0  r1  r0  r1  r0  r1

The cycle model passed these cases because its capture FIFOs filled from the
stream start. In the bench a block's instruction reads F0 and pushes into F1,
so production starts when F0 first fills, at the same cycle in every block.
With that option (``--producer partner``) the model gave exactly the failing
rate, 6.67 bytes per cycle at five blocks.

Fix
~~~

In ``udb_block_link``, when the stream offered in the last cycle lost its bank
and both streams ask, the other stream is offered. A held read no longer keeps
the write from a free bank, and the convoy breaks up within its first lap. The
cycle model has the same rule, and ``runs/engine_model.rst`` gives its
results.

MBIST status through the TAP
----------------------------

The TAP reads ``done`` and ``busy`` through synchronizers and the fail bits
without one. A start cleared the fail bits in the cycle in which ``done``
fell, so a capture during the two ``tck`` cycles of synchronizer delay could
show ``done`` 1, ``busy`` 0 and no fail for a run that had not happened. The
fail bits are now cleared when the first March element ends, 256 cycles after
``done`` falls and ``busy`` rises. That element only writes, so no compare is
lost.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload``, zero start
     - 6.667 bytes per cycle, F0 underrun and F1 overrun in every block
     - 10.000 bytes per cycle, no FIFO flag
   * - ``two_blocks``, zero start
     - no word moved
     - 4.001 bytes per cycle
   * - ``idle``, zero start
     - capture count did not resume
     - pass
   * - ``two_blocks``, random start (seed 3)
     - first write read back wrong, ``NUM_BLOCKS`` read 15
     - pass
   * - sign-off ``design,bench``
     - 14 of 17 items
     - 17 of 17 items

The sign-off run gave these figures:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 75 s
   FIGURE stream_bytes_per_cycle 10.000
   FIGURE stream_blocks 5
   FIGURE stream_underruns 0

All twelve runs also passed in the debug build from the zero and all-ones
start states and from random states with seeds 3, 5 and 9. Gate-level
simulation was not run. ``gates_open`` reaches the blocks through their
``scan_en`` pins, so the chip's timing of that pin depends on the block's
timing views.
