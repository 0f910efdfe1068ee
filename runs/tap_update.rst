TAP update edge
===============

IEEE 1149.1 loads the instruction on the falling edge of TCK in Update-IR
and the boundary-scan update stage on the falling edge in Update-DR, and
TCK may be stopped low in any state. The TAP at commit 0eb1190 loaded both
on the rising edge that leaves the Update state (design review R37), so
with ``jtag_tck`` stopped low in Update-IR or Update-DR the pins kept their
old drivers and an MBIST start waited for the next rising edge.

Cause
-----

``udb_tap`` clocked ``instruction`` from the same gate as
``instruction_shift``, on the rising ``tck`` edge in Test-Logic-Reset and
Update-IR. The update stage of ``udb_boundary_scan`` and the MBIST start
toggle took the rising edge while ``update_dr`` stood.

Fix
---

The three registers now take ``tck_inverted``, a second test clock mux in
``udb_clock_reset`` that selects the inverse of ``jtag_tck`` in function
and ``clk`` in test mode. ``instruction`` and the update stage keep a clock
gate each, on ``tck_inverted``, and the start toggle runs ungated on it.
Synthesis puts one ``sg13g2_inv_1`` on the ``jtag_tck`` core net in front
of the mux (``u_clock_reset.u_tck_inverted_mux.u_cell``, an
``sg13g2_mux2_2``) and adds the gate ``u_tap.u_instruction_update_gate``.
The inversion stands ahead of the mux, so in scan test these registers are
rising-edge flops on ``clk`` like the rest of their chains. A falling-edge
clock behind the existing mux (``always_ff @(negedge tck)``, which
synthesis maps to an inverter and an ``sg13g2_dfrbpq``) would have put 72
more flops among the chain heads and given them half-cycle capture paths to
the pads in shift.

The bench's ``jtag`` run gained a case that preloads drivers, stops
``jtag_tck`` low for 200 ns in Update-IR after an EXTEST scan and in
Update-DR after a new EXTEST pattern, and reads the pins 10 ns after the
falling edge and 150 ns into the low phase. It also pulses ``jtag_trst_n``
in EXTEST without a ``jtag_tck`` edge, and starts MBIST with ``jtag_tck``
stopped low in Update-DR and reads ``MBIST_STATUS`` over SPI there. The
BSDL generator stops where the instruction or the update stage does not
load on the falling edge of the ``jtag_tck`` pin, and the gate-level JTAG
run reads every EXTEST pattern in Update-IR or Update-DR.

Results
-------

The present RTL in the bench, built in Verilator as the sign-off builds it
(``+test=jtag``):

.. code-block:: text

   ERROR 67893.8 ns (cycle 9052): 13 pins not on their drivers 10 ns after the falling edge in Update-IR, first gpio[5] reads 0, expected 1
   ERROR 79143.8 ns (cycle 10552): 26 pins not on their drivers 10 ns after the falling edge in Update-DR, first gpio[1] reads 0, expected 1
   ERROR 89990.1 ns (cycle 11999): MBIST_STATUS 0x000 not busy with TCK stopped low in Update-DR
   BENCH FAIL (5 errors)

The gate-level JTAG run, with the new plan, on the chip netlist synthesized
from the present RTL and a block netlist synthesized from its RTL:

.. code-block:: text

   verilator: ERROR 254261.3 ns [EXTEST all outputs enabled, inverse: the pins]: gpio[31] is 0, expected 1
   verilator: 473 errors in 216 scans

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 0eb1190
     - Fixed RTL
   * - ``+test=jtag`` in Verilator
     - fail, 5 errors
     - pass
   * - ``scripts/bsdl.py --check``
     - fail, ``instruction`` loads on the rising ``tck`` edge
     - pass, BSDL comments regenerated
   * - gate-level JTAG run on synthesized netlists
     - fail, 473 errors (Verilator)
     - pass in Verilator and Icarus
   * - ``make check-jtag-gates-bad`` on the same netlists
     - not run
     - fails as intended, 22 errors at cells 90 and 93
   * - chip synthesis
     - 20,989 cells, 4,755 registers
     - 21,292 cells, 4,755 registers
   * - flops on the falling edge in test mode, traced as the stitch does
     - 34
     - 34
   * - flops on the falling ``jtag_tck`` edge in function
     - 2 (TDO)
     - 74

Timing of the synthesized chip netlist at the slow corner, with ideal
clocks and no wires (``sta`` with the functional and shift constraints):

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Commit 0eb1190
     - Fixed RTL
   * - update stage to a GPIO pin, from the register's clock pin
     - 12 ns
     - 5.31 ns
     - 5.29 ns
   * - ``instruction`` to a GPIO pin
     - 12 ns
     - 5.92 ns
     - 5.94 ns
   * - ``instruction`` to ``irq``
     - 7.5 ns
     - 5.77 ns
     - 5.78 ns
   * - boundary cell to the update stage, slack
     - one ``tck`` period before, half of it now
     - 99.29 ns
     - 49.29 ns
   * - ``jtag_trst_n`` to the instruction's reset pins
     - 7.5 ns
     - 0.89 ns
     - 0.89 ns

No path runs from ``jtag_tms`` or ``jtag_tdi`` to a register on the falling
edge. In shift every one of the three registers is clocked by ``clk`` on its
rising edge, and the update stage has the full 40 ns to the pins.

Open
----

No layout was run. The clock tree, the scan chains, sign-off timing and the
gate-level JTAG run on the final netlists wait for the next run of the flow.
The gate simulation, mutation and coverage checks of sign-off and the
equivalence check were not run on this change.
