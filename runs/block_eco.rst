Block chain budgets and routed ECO
==================================

The block was placed and routed again with the outline of 336 x 706.86 um,
the zero detector that works on the operands, and chain budgets split by
chain (carry, shift, zero and compare). The routed database then went
through the ECO stage (``make eco-block``, ``flow/block/eco.tcl``), which
repairs setup and hold on the extracted wires, routes the touched nets
again and refills the rows.

Cause
-----

In the first routed runs only the chain outputs missed. The zero output
waited for the full sum, the shifter and an 8-input zero test, and every
chain pin pair spent about 0.29 ns in its port buffers alone, against a
pin-to-pin share of 0.4 ns:

.. code-block:: text

   msb_zero_out (output)     2.400    3.528   -0.244 (VIOLATED)
   msb_shift_out (output)    2.400    3.485   -0.221 (VIOLATED)
   msb_carry_out (output)    2.400    3.341   -0.077 (VIOLATED)

Fix
---

The zero test now compares each half sum with the carry that the bit below
would pass on if the sum were zero there, so it needs no carry
propagation; a SAT proof in Yosys showed it equal to the shifted sum
compared with zero. The chain shares were derived again so that every
four-block chain still closes within 5.75 ns: 0.6 ns pin to pin, the
carry due 2.4 ns after the edge, the shifts 2.6 ns, and the zero and
compare outputs 2.9 ns, whose inputs then have 1.0 ns to their flags.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router violations
   * - block_route_5
     - routed, flow's report
     - -0.244
     - 0.058
     - 0
   * - block_route_6
     - routed, flow's report
     - -0.08
     - 0.09
     - 0
   * - block_eco_1
     - ECO, flow's report at the slow and fast corners
     - -0.035
     - 0.079
     - 0
   * - block_eco_1
     - sign-off ``--only slack,clocks,electrical,grid,routing,antenna,placement,sdc,constrained,exceptions``
     - 0.031
     - 0.092
     - 0

Sign-off's own extraction met setup and hold in both modes at every corner
(42 of 42 slack items). DRC, LVS, power, IR drop, equivalence and the
testbench at the block were not part of this run.
