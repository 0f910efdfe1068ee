Flow against sign-off timing
============================

Cause
-----

Until commit 08bf364 the flow read one extraction, made by the router's own
extractor at nominal RC, at every corner. Sign-off extracts in openroad
with the kit's rules and takes the slow corner at maximum RC and the fast
corner at minimum RC (12% more and 12% less capacitance). The difference
was patched with margins by group: 0.6 ns more setup into the banks,
0.5 ns into the GPIO group gates, 0.35 ns in the chip's ECO and 0.15 ns
in a last session that read sign-off's own SPEF, fed back by a stage that
ran sign-off to build the layout. The chip's run ``chip_signoff_3`` still
missed by 0.488 ns on a channel line into GPIO group 3's gate that the
flow had read on time.

Fix
---

* Every routed stage is written as DEF and extracted in openroad with the
  kit's rules (``flow/extract.tcl``). The slow and fast copies of the SPEF
  carry the 12% spread in their capacitance unit, as sign-off's do.
* The block's ECO, the chip's three ECO sessions, the timing reports and
  the block's views read each corner's own extraction. Each view is still
  written in a session of its own.
* The sessions read the extraction ahead of the constraints. The port
  budgets count from the register nearest the mean clock arrival, and
  with the extraction in place that is the same register that sign-off
  picks. Before, the block's input budgets counted from another register
  and read hold 24 ps apart from sign-off.
* The per-group margins and the stage that ran sign-off are retired. The
  chip's ECO keeps 0.1 ns of setup for the nets that it routes again and
  0.1 ns of hold, the block's ECO 0.1 and 0.05 ns. One margin has a cause
  outside the extraction: the block's views carry no derate of the paths
  inside the block, which flat timing applies, so setup into a block is
  repaired with 0.4 ns more at the blocks' clock pins (review finding R33).

Result
------

``scripts/correlate_timing.py`` (``make check-correlation``) takes the ten
worst setup and hold endpoints of each mode and corner from sign-off's
timing tables and reads the flow's slack at the same endpoints from the
flow's final timing reports. ``make check-correlation-bad`` shows it failing
on a flow report with one endpoint moved by 50 ps.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Endpoints
     - Within 20 ps
     - Largest difference elsewhere
   * - block, ``block_signoff_4`` (layout of commit 0de9076)
     - 80
     - 60, every register endpoint within 1 ps
     - 95 ps at slow, 39 ps at fast, on the chain ports
   * - chip, ``chip_signoff_8`` (layout of commit 80ef3cf)
     - 80
     - 79, within 6 ps
     - 37 ps on ``spi_miso``

Excerpts of the tables (slack in ns):

.. code-block:: text

   mode   corner check   flow_ns signoff_ns  diff_ns  endpoint
   block
   func   slow   setup    -0.059      0.035   -0.095  msb_zero_out *
   func   slow   setup     0.229      0.229    0.000  pal_arrays[0].u_pal.macrocells[3]$_DFF_PN0_/D
   func   fast   hold      0.090      0.090   -0.000  u_up_link.xfr_up_data[15]$_DFF_PN0_/SCD
   chip
   func   slow   setup    -0.003     -0.041    0.037  spi_miso *
   func   slow   setup     0.050      0.050   -0.000  u_gpio.g_sync[23].u_sync.first_stage$_DFF_PP0_/D
   shift  slow   hold      0.346      0.346    0.000  u_gpio.g_sync[17].u_sync.q$_DFF_PP0_/SCD
   func   fast   hold      0.138      0.138   -0.000  u_spi.u_cs_sync.q$_DFF_P_/SCD

Two differences remain, both in the timers rather than the wires.

* At the block's ports the flow's timer derates the reference register's
  clock arrival on both sides of a path, late at the launch and early at
  the capture, while sign-off takes the same arrival on both. Every path
  from an input port to an output port (the chains) and every output
  budget lose 5% of the block's 0.97 ns latency twice in the flow: 95 ps
  at slow and 39 ps at fast, always on the pessimistic side. The flow
  therefore reads the chain outputs 0.06 ns short where sign-off meets
  them by 0.035 ns, and the block's repair cannot close a miss that sign-off
  does not see.
* On ``spi_miso`` the flow's timer puts a sharper edge on the MISO
  register's clock pin (0.10 against 0.18 ns) behind its ``a22oi`` clock
  select, because it does not carry the ``spi_sck`` port's input transition
  through the pad. Its clock-to-output then comes 34 to 37 ps early.

Neither has a setting in the flow's timer. Both stay open in the
correlation check, and the target of 20 ps is met only on register
endpoints.

Correction on ``spi_miso``
--------------------------

The explanation of the ``spi_miso`` difference above was wrong. The
slow edge that sign-off puts on the MISO register's clock pin does not
come through the pad from ``spi_sck``: it comes from the clock select's
select inputs, which hang on ``test_mode``'s long fan-out net (a 0.68 ns
edge at the typical corner in a clean build). Sign-off carries that edge
through the select's arcs to the register's clock pin, and the flow's
timer gives a net held by case analysis no edge at all. Since commit
ff957cb a buffer beside the select drives both select inputs (review
finding R41). In the release run the correlation check finds every chip
endpoint within 9 ps of sign-off, ``spi_miso`` at -0.024 ns in the flow
against -0.033 ns in sign-off (``runs/release_1_0.rst``). The block's
chain ports stay the one difference.

Cause of the chain-port difference
----------------------------------

The explanation of the chain ports above ("derates the reference
register's clock arrival on both sides") was read off the block's reports
and was not exact. A probe separates the cases: ``make probe-refpin-crpr``
times ``tests/cases/refpin_crpr.v`` (four ``sg13g2_buf_1`` clock stages,
three registers) with port budgets that count from one reference register,
as the block's constraints write them, at the slow corner of the
platform's Liberty with the block's 5% derates, once in sign-off's timer
(``sta``, OpenSTA 3.1.0) and once in the flow's timer (``laypnr`` 0.25.0),
and prints both slacks (``scripts/refpin_crpr.tcl``,
``scripts/refpin_crpr.py``). Its table, in ns:

.. code-block:: text

   path                     check    sta_ns laypnr_ns   diff_ns   sta_crpr laypnr_crpr
   input_to_output          max       7.932     7.773    -0.159      0.000      0.000
   input_to_output          min       2.057     1.898    -0.159      0.000      0.000
   input_to_register        max       8.726     8.726     0.000      0.000      0.000
   input_to_register        min       0.779     0.779     0.000      0.000      0.000
   register_to_output       max       8.445     8.445     0.000      0.000      0.159
   register_to_output_part  max       9.364     9.278    -0.086      0.000      0.073

* Input budgets agree: both timers launch from the reference register's
  late arrival for setup and its early arrival for hold.
* At an output budget sign-off's timer takes the reference register's
  late arrival as the capture time and credits nothing. The flow's timer
  takes its early arrival and credits the clock path that the launching
  register shares with the reference register. Where the launching
  register shares the whole path, the two agree (``register_to_output``).
  Where it shares only the first two stages, the flow reads the derate on
  the rest, 0.086 ns here (``register_to_output_part``).
* On a path from an input port to an output port, the block's chains,
  the flow's timer finds no launching register and credits nothing, so it
  reads the whole derate of the reference register's clock path, 0.159 ns
  here, and 5% on each side of the block's 0.97 ns latency (95 ps at slow,
  39 ps at fast) in the block.

So the flow's timer is the one that applies the derate on the capture side
as it does between registers, and sign-off's reading of an output budget
is the lenient one, by up to the derate on the part of the reference
register's clock path that the launching register does not share. In the
block that part lies below the point where the block's registers part
(0.769 ns unshared at slow in ``clean_run_7``, Clock tree insertion
delay and skew), so an
output budget of the block may read up to about 0.08 ns more lenient in
sign-off than in the flow. The paths behind the block's port budgets run
between registers at the chip level, where both the chip's sign-off on the
block's views and the flat check across both levels time them, and where
the flat check passes (Flat timing against sign-off: the standard cells'
Liberty).

Two settings of the flow's timer were tried by hand on the probe netlist.
``align_virtual_clocks -follow -no_port_clock_derates`` applies only to
ports timed from a virtual clock: it warned "LPN-0101 No virtual clock of
port delays is aligned" and left the chain path at 7.773 ns. And
``set_max_delay -ignore_clock_latency`` from ``e`` to ``p`` kept the
reference register's 1.655 ns in the arrival and read 6.277 ns. Neither
takes the reference's latency out of a path between two ports. The difference stays
open in the correlation check, on the flow's side of caution.

Port budgets as the mean arrival
--------------------------------

The sign-off command offers two forms of a port budget that counts from the
mean clock arrival at the registers (its help on timing): the words that
``at_mean_arrival`` gives, which name the register nearest the mean as the
reference, and the number that ``mean_clock_arrival`` gives, which a budget
adds to the clock's edge at the port. Sign-off times each mode and corner
in a session of its own, where the number is that corner's mean. The
chain-port difference lies wholly in the reference register: with the
number, no clock path of the reference is timed, so neither timer derates
one, and both read a path from an input port to an output port from the
same two edges.

Since commit 6894da7 the block's two SDC files ask for the number, and add
it to every input delay and take it from every output delay. A session
that holds both corners, as the flow's clock tree and ECO repairs do, gets
an error from ``mean_clock_arrival`` (it names no corner); the SDC catches
that error alone and counts from the reference register there, as before.
Synthesis and the flow's stages before the tree read a mean of 0 ns, the
same delays as before. So the layout is unchanged: the synthesized netlist
came out byte for byte the same, and the repair sessions read the same
constraints. Only sessions of one corner read the number: the flow's
timing reports of the final block, and sign-off. The block's views are
written from the ECO's own SDC, with the reference register, and do not
change.

The flow's timing reports (``make timing-block``) and sign-off's timing
group (``signoff run signoff/udb_block.toml --only timing``) were run again
with the new SDC on the block layout of ``clean_run_8``, and the
correlation check compared them (``scripts/correlate_timing.py``):

.. list-table::
   :header-rows: 1

   * - Block, ``clean_run_8`` layout
     - Reference register (before)
     - Mean as a number
   * - endpoints within 20 ps
     - 60 of 80
     - 80 of 80
   * - largest difference
     - 95 ps at slow, 39 ps at fast, on the chain ports
     - 1 ps
   * - ``msb_zero_out``, ``func``, slow: flow against sign-off
     - -0.059 against +0.035 ns
     - +0.035 against +0.035 ns
   * - sign-off's worst setup, ``func`` slow and fast
     - +0.035, +0.384 ns
     - +0.035, +0.384 ns
   * - sign-off's worst hold, ``func`` slow and fast
     - +0.335, +0.102 ns
     - +0.353, +0.120 ns

The number moves sign-off's own reading too, by the derate on the
reference register's clock path that it had taken at one side. At an
output it now captures at the mean, not at the reference register's late
arrival, so every register-to-output path reads up to 47 ps less slack at
slow and 20 ps less at fast. At an input it now launches at the mean, not
at the reference register's late (setup) or early (hold) arrival, so every
input-to-register path reads up to the same amounts more. The chain paths,
from input to output, keep sign-off's slack: both ends moved alike. The
form follows the budgets as the specification writes them, from the mean
arrival, and the paths behind them are still timed register to register
at the chip, through the views and flat.

The repairs of the flow still read the reference register, on the
cautious side of sign-off by up to 5% of the block's latency on each side
of a port path. A repair session cannot hold a number for each corner in
one SDC. The slow corner's mean in both corners would have loosened the
inputs' hold and tightened the outputs' hold at the fast corner by the
difference of the two means, 0.56 ns (0.946 ns at slow, 0.390 ns at fast
in the block of ``clean_run_8``).
