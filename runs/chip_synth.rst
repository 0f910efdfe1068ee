Chip synthesis
==============

The chip was synthesized flat at the slow corner with the functional
constraints (``make synth-chip``, effort high), with ``udb_block`` taken as
a macro from the block's views. The pads, the eight banks and the six
blocks are counted apart from the standard cells. A second run keeps the
units of the top apart, once for each allowed ``NUM_BLOCKS``, to give the
count by module (``tools/chip_count.tcl``). Keeping the units apart costs
about 1% in cells.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Registers
     - Clock gates
     - Area (um2)
   * - flat, to layout (``NUM_BLOCKS`` 6)
     - 33,722
     - 6,117
     - 194
     - 560,920
   * - flat, to layout (``NUM_BLOCKS`` 5, smaller engine)
     - 20,609
     - 4,745
     - 217
     - 435,073

The area is that of the standard cells alone. At six blocks the estimate
of synthesis missed the clock by 1.48 ns, in the engine's bank arbiters
(from the fill count of stream 1 to the priority mask of banks 4 to 6).
With five blocks and the smaller engine the worst estimate is -1.36 ns, on
the 1.5 ns bound from a GPIO pad to its first synchronizer stage, which
synthesis cannot place. The layout puts those stages in front of their
pads (chip floorplan run record).

Cells by module
---------------

Counts are standard cells, with the banks taken out of the engine and the
pads and blocks out of the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, 5 blocks
     - Cells, 6 blocks
     - Cells, 7 blocks
     - Area at 6 blocks (um2)
   * - ``udb_engine`` (with the bank wrappers)
     - 21,022
     - 25,673
     - 28,998
     - 424,378
   * - ``udb_gpio``
     - 4,386
     - 4,359
     - 4,396
     - 63,090
   * - ``udb_channel``
     - 1,465
     - 1,378
     - 1,361
     - 20,745
   * - ``udb_regfile``
     - 593
     - 587
     - 614
     - 11,174
   * - ``udb_mbist``
     - 553
     - 549
     - 553
     - 7,106
   * - ``udb_boundary_scan``
     - 483
     - 483
     - 483
     - 12,460
   * - ``udb_spi``
     - 408
     - 408
     - 408
     - 9,403
   * - ``udb_tap``
     - 277
     - 277
     - 277
     - 4,933
   * - ``udb_control``
     - 202
     - 223
     - 262
     - 3,689
   * - ``udb_config_port``
     - 140
     - 141
     - 140
     - 2,610
   * - ``udb_clock_reset``
     - 43
     - 50
     - 57
     - 1,403
   * - ``udb_chip`` (glue)
     - 117
     - 85
     - 98
     - 624
   * - total
     - 29,689
     - 34,213
     - 37,647
     - 561,614

Number of blocks
----------------

The whole chip counts its own standard cells and ``NUM_BLOCKS`` copies of
the block, whose flat synthesis gives 5,708 cells (block synthesis run
record).

.. list-table::
   :header-rows: 1

   * - ``NUM_BLOCKS``
     - Chip cells
     - Block cells
     - Whole chip
   * - 5
     - 29,689
     - 28,540
     - 58,229
   * - 6
     - 34,213
     - 34,248
     - 68,461
   * - 7
     - 37,647
     - 39,956
     - 77,603

Five blocks bring the chip nearest the planned 30,000 instances, but every
choice is about twice that size. The engine alone holds 21,000 to 29,000
cells, three quarters of the shared logic, and 4,666 of its 6,117 registers
at six blocks. Its stream buffers, configuration and bank arbiters grow with
the number of streams, which is why each block adds about 4,600 cells to the
chip besides its own 5,708. The layout takes the RTL's default of five blocks.
