Run 23: the lane's whole sign-off, recorded
===========================================

The sign-off command ran whole on the lane with ``--record`` and 3 cores,
from a checkout of commit ``0307871``, on the lane built by CI for commit
``ce72d8f`` (run 17's build folder, given its GDS). The lane's RTL, flow and
constraints did not change between those commits, and the lane that CI
built again for run 24 has the same synthesized netlist byte for byte and
the same flow figures. The run took 3 hours 9 minutes beside other work,
most of it in gatesim and mutants.

.. code-block:: text

   SIGNOFF PASS lsr_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (written to ``runs/signoff.csv``)
     - Value
   * - Setup slack, SS
     - +18.0 ps
   * - Hold slack
     - +8.8 ps
   * - Power
     - 4.17 mW
   * - Die / core / cell area
     - 7,705.9 / 7,328.3 / 5,368.6 um2
   * - Synthesized cells
     - 20,475
   * - Wire length
     - 105,438 um
   * - ``slice_cycles``
     - 30,892

Every check that the command makes on a block passed: design, size,
structure, placement, grid, routing, equiv, rtl, crossings, lvs, corners,
parasitics, slack (39 items), electrical, clocks, sdc, constrained,
exceptions, bench, coverage, gatesim (22 items), mutants (both bars), power,
ir and drc. The kit has no antenna rules, and LVS traces metal and vias to
the cells' pins because the kit has no LVS deck, which the command notes.
The equiv check notes that 32 of 30,136 compare points rest on 20,000
random cycles, in the perspective divide's multiplier, rather than on a
full proof.
