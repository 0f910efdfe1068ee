Block synthesis
===============

The block was synthesized flat at the slow corner with the functional
constraints (``make synth-block``, effort high). A second run with the
modules kept apart (``SYNTH_BY_MODULE=1``) gives the count by module. Keeping
the modules apart costs about 6% in cells, so the flat run is the one that
goes to layout.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
   * - flat, to layout
     - 5,708
     - 1,171
     - 49
     - 102,427
   * - modules kept, for the count
     - 6,067
     - 1,171
     - 49
     - 104,542

Cells by module
---------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Area (um2)
     - Registers
   * - ``pal_arrays[0].u_pal``
     - ``udb_pal``
     - 1,408
     - 25,308
     - 300
   * - ``pal_arrays[1].u_pal``
     - ``udb_pal``
     - 1,401
     - 25,290
     - 300
   * - ``u_config``
     - ``udb_block_config``
     - 934
     - 12,190
     - 77
   * - ``u_datapath``
     - ``udb_datapath``
     - 793
     - 10,248
     - 70
   * - ``fifos[0].u_fifo``
     - ``udb_fifo``
     - 447
     - 8,471
     - 111
   * - ``fifos[1].u_fifo``
     - ``udb_fifo``
     - 446
     - 8,505
     - 111
   * - ``u_dynamic_ram``
     - ``udb_dynamic_ram``
     - 278
     - 7,906
     - 128
   * - ``u_up_link``
     - ``udb_up_link``
     - 118
     - 2,529
     - 35
   * - ``u_datapath_config``
     - ``udb_config_word``
     - 23
     - 1,112
     - 22
   * - ``u_macrocell_config``
     - ``udb_config_word``
     - 18
     - 864
     - 17
   * - ``u_run_gate``
     - ``udb_clock_gate``
     - 1
     - 31
     - 0
   * - top level
     - ``udb_block``
     - 200
     - 2,088
     - 0

Registers take 55% of the area, and the two PAL arrays half of the cells.
Every register has an asynchronous reset, so each maps to
``sg13g2_dfrbpq_1`` (49 um2), and the scan swap later adds 14.5 um2 to each.

Number of blocks
----------------

A block holds about 5,700 cells after synthesis, against the 4,000 that the
requirements estimate. With the shared logic near 9,000 instances, the chip
at synthesis would hold about 37,500 instances with five blocks, 43,200 with
six and 48,900 with seven. Five blocks bring the chip nearest 30,000, so
``NUM_BLOCKS`` should be 5 once the chip's own count by module confirms the
shared logic.

Estimate of timing
------------------

Synthesis estimates that the clock is missed by 1.29 ns, on the zero chain
from the datapath configuration to ``msb_zero_out``. The chain outputs have
2.4 ns from the clock edge (see the functional constraints), and the zero
output waits for the ALU, the shifter and the zero detector. The
placement run shows how much of this the layout recovers.
