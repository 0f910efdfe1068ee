Clean run 10: the chip's ECO misses setup in both modes
=======================================================

``git clone`` of main at e3a80dd, ``build`` linked to an empty folder, then
``make signoff`` with ``NUM_CORES=8`` (started 00:10 UTC). The run was
stopped during the chip's GDS step, before either sign-off, once the flow's
timing of the repaired chip showed setup missed in both modes. The block
closed as it did in the earlier builds of its RTL (+0.063 ns setup at slow,
+0.108 ns hold at fast, ``func``).

The flow's timing of the repaired chip (``timing-chip``), slow corner:

.. code-block:: text

   6_final_slow_eco:        worst slack max -0.122  u_engine.g_stream[4].u_stream.granted$_DFF_PP0_/D
   6_final_slow_shift_eco:  worst slack max -5.011  u_spi.miso$_DFF_NP0_/SCE

Shift enable of the falling-edge flops
--------------------------------------

The MISO and SPI shift registers capture on the falling edge of ``clk`` in
``shift``, so their scan enables have half the 40 ns period from the
tester's ``scan_en`` (10 ns input delay). The placement repair had buffered
the one enable net of the chip's 10,600 scan flops as a chain of about
fifty buffers, and the enable reached these registers 16.4 ns after the pad
(10.6 ns in the layout of 0eb1190, where the check met by 0.736 ns). Fix:
scan stitching splits the enable at the pad into two buffers, one for the
falling-edge flops and one for the rest, so the repair buffers the short
net apart.

Grant path of the engine
------------------------

The path runs from a stream's buffer count through its request, its block's
offer and a bank's ranked arbiter to another stream's grant register. It
met by 0.68 ns after the clock tree and missed by 0.244 ns after routing.
The function ECO repaired it, and on a fresh extraction of the ECO's layout
it met by 0.225 ns. The extracted repair that follows inserted 28 hold
buffers and routed 68 nets again, and two nets of the path grew by 0.18 and
0.19 ns, which that session timed only on estimates. Fix: the extracted
repair runs a second time, on a new extraction.

.. list-table::
   :header-rows: 1

   * - Timing of ``g_stream[1].reserved[2]`` to ``g_stream[4].granted``
     - After the function ECO (``6_1_fill``)
     - Final (``6_final``)
   * - ``_21071_`` (``sg13g2_inv_2``, fanout 8)
     - 0.423 ns
     - 0.607 ns
   * - ``remap15962`` (``sg13g2_nor2_1``, to the grant register)
     - 0.188 ns
     - 0.382 ns
   * - slack
     - +0.225 ns
     - -0.122 ns

Neither sign-off ran on this layout, so it has no sign-off figures.
