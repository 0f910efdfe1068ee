Clean run 8: rebuild on a new machine
=====================================

The layout and its figures were rebuilt from committed files on a newly
installed machine of the same kind: ``git clone`` of main at e187c73,
``build`` linked to an empty folder, then ``time make signoff`` with
``NUM_CORES=6`` (started 04:02 UTC, 79.6 minutes, log kept outside the
repository). Nothing that builds either level changed since 22f4812, the
commit of ``clean_run_7``. The commits between the two add the output
budget probe (``make probe-refpin-crpr``) and documents only.

Every figure of both sign-offs equals ``clean_run_7``'s, so the build
repeats exactly from the committed files. ``make signoff`` ended with an
error because the clock tree and correlation checks fail, as in
``clean_run_7``; both sign-offs, the power report and the hand-off ran to
their end.

Sign-off
--------

Block: SIGNOFF PASS, 29 checks. Chip: SIGNOFF OPEN, 30 checks pass, none
fails, and electrical stays open on the pad load of its pending row:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 54 s
           fail capacitance/func/slow_1p08V_125C: 33 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04), ...
   PASS  slack        42 of 42 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  lvs          24 of 24 items passed, 620 s
   PASS  drc          3 of 3 items passed, 814 s
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

.. code-block:: text

   udb_block: synth_cells=5794 cell_area_um2=1.3993e+05 wire_length_um=4.1514e+05 power_mw=3.3534 setup_slack_ns=0.035377 hold_slack_ns=0.10236
   udb_chip:  synth_cells=20958 die_area_um2=6.856e+06 cell_area_um2=6.2283e+05 wire_length_um=3.3298e+06 power_mw=44.654 setup_slack_ns=0.040258 hold_slack_ns=0.13848

Both mutation checks pass their bars, but their notes name survivors that
no run catches: 13 and 28 of the block's draw (the FIFO's up-link credit
sum and its pending flag), and 8, 23, 100, 101, 102, 105 and 108 of the
chip's. The testbench work that answers them is recorded in
``runs/mutants.rst``.

The chip's exceptions check passes and notes the two multicycle paths of
the SPI pins (the constraints' section on SPI pins sampled in other
domains) as for the project to prove. Both cross clocks: the pins' input
delays count from ``spi_sck``, and the paths end in ``clk`` and ``tck``. A
timing report of this run's signed-off layout at the slow corner in
``func``, taken by hand with the same constraints and not kept as a check,
finds their only endpoints to be the first stage of the ``spi_cs_n``
synchronizer (``clk``) and boundary-scan cells 99, 100 and 104 (``tck``),
each of which samples a pin that is asynchronous to its clock.

Own checks
----------

``make -k own-checks`` in the same run gave the results of
``clean_run_7`` figure for figure:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift and flush, block and chip
     - PASS
     - 2 chains and 1,172 bits; 8 chains and 10,615 bits
   * - TopMetal2 spacing
     - PASS
     - clean
   * - antenna ratios in both GDS
     - PASS
     - no violation at either level
   * - clock slew
     - PASS
     - no clock-path limit set beyond sign-off's
   * - clock tree
     - FAIL (pending)
     - ``func`` slow: chip skew 0.359 ns, unshared 2.285 ns; GPIO sides
       0.148 to 0.168 ns and 1.875 to 2.108 ns; blocks 0.118 and 0.769 ns.
       ``func`` fast: chip 0.212 and 1.029 ns. ``shift`` passes
   * - flat timing
     - PASS
     - every mode and corner met
   * - power of the workloads
     - PASS
     - full load 41.544 mW, two blocks 18.600 mW, idle 3.286 mW
   * - utilization
     - PASS
     - 48.0% of the chip's core
   * - pinout, BSDL, JTAG gate simulation
     - PASS
     - 64 pads; ``doc/udb_chip.bsd`` as generated; every instruction on the
       final netlist
   * - correlation
     - FAIL (pending)
     - chip: 80 endpoints, largest difference 0.003 ns; block: 20 of 80
       over 0.020 ns, largest 0.095 ns (the chain ports)

The whole run took 79.6 minutes on this machine against 135.6 for
``clean_run_7`` on the previous one, with the same thread count.

Sign-off with the new testbench
-------------------------------

The testbench checks for the mutation survivors (``runs/mutants.rst``)
change no input of either layout. Both sign-offs were therefore run again,
one after the other, at commit eb73fe8 on this run's layouts
(``signoff run`` for each level, 06:10 to 06:26 UTC). The own checks were
not run again, since none reads the changed runs. Every figure is
unchanged, and so is the verdict of each level:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 13 (all): rtl/block/udb_fifo.sv:187: bit 2 of 'up_credits + 3'(up_credit)' stuck at 0, ...
           note: survivor 28 (all): rtl/block/udb_fifo.sv:169: fifos[1].u_fifo.pending stuck at 0
   SIGNOFF PASS udb_block: 29 passed; not applicable: frozen, macros, levels, goals, faults
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): rtl/engine/udb_engine_config.sv:144: '~memory_request' stuck at 1, in the logic of u_engine.u_config.memory_wait
   SIGNOFF OPEN udb_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
