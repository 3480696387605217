Run 28: the sign-off command on the top, in groups
==================================================

The top of run 25d, which CI run 27 repeated to the picosecond, was given
its GDS, and the sign-off command ran on it in groups with ``--only``, each
in a folder of its own, from a checkout of commit ``cb3d7a3`` (the RTL,
constraints, flow and sign-off configuration of run 25d). A watchdog
stopped a group whenever less than 2.6 GB of memory was left, and stopped
none. A whole run was not tried: it needs more memory than the machine has
beside other work (run 22), and its groups in sequence take over four hours.
The bench, coverage and mutant checks ran on commit ``513960f``, which adds
the slice report check to the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - lock, design, bench, coverage
     - pass
     - 6 to 7 min
     - bench 17 of 17 items, coverage 3 of 3
   * - mutants
     - pass
     - 29 min
     - both bars; survivors 6, 21, 22 and 29 of the draw over all modules,
       five of the control draw
   * - size, structure
     - pass
     - 2 min each
     - 14 constant outputs and 17 unread inputs, all listed
   * - equiv
     - pass
     - 3 min
     - 6 of 6 items, with the lanes' rewired scan inputs held at 0 in the
       comparison
   * - crossings
     - pass
     - 6 min
     - 11 of 11 items
   * - rtl
     - pass
     - 15 min
     - 7 of 7 items; 122 of 84,396 compare points (the tile answers'
       ``w`` words) rest on 20,000 random cycles
   * - gatesim
     - pass
     - 16 min
     - 24 of 24 items, on the testbench of ``cb3d7a3``
   * - lvs
     - pass
     - 16 min
     - 7 of 7 items; the kit has no LVS deck, so metal and vias are traced
       to the cells' pins, and the lanes are traced to their pins only
   * - drc
     - pass
     - 53 min
     - 3 of 3 items on 563 of the die's 2,813 windows; 285,627 markers lie
       in 16 rules that stock blocks break too and are not judged
   * - placement, macros, grid
     - pass
     - 14 to 17 min
     - 4, 11 and 7 items
   * - routing
     - pass
     - 42 min
     - 6 of 6 items; wire 2.90 m, cell area 20,868 um2 of a core of
       267,030 um2
   * - antenna
     - N/A
     -
     - the kit has no antenna rules

The timing group (slack, clocks, electrical, sdc, constrained, exceptions,
corners and parasitics together) finished its six timing sessions, one for
each mode and corner, in 85 minutes, and then ran the clocks audit, which
had not ended when the work stopped two hours later. The same group
without clocks, started again with ``-j 3``, ran its sessions one after the
other and had not ended either. So these checks have no verdict. What the
finished sessions report:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - func SS
     - -113.0 ps (5 paths listed fail)
     - +14.8 ps
   * - func TT
     - +19.5 ps
     - +12.5 ps
   * - func FF
     - +28.1 ps
     - +0.5 ps
   * - shift SS
     - +2,050 ps
     - +14.8 ps
   * - shift TT
     - +2,362 ps
     - +11.5 ps
   * - shift FF
     - +2,529 ps
     - -11.7 ps

.. code-block:: text

   func SS   -113.0 ps  u_cache1.g_return[3] desc_data[15] -> quad_cr[2]
   func SS    -91.5 ps  u_cache0.g_bank[13] read -> g_return[0] held[1][29]
   shift FF   -11.7 ps  u_lane5 -> tx5_data[14], timed against core_clk

In shift mode the forwarded clocks are not defined, so the link ports are
timed against ``core_clk`` with the budget of every port in shift, and the
flow keeps the link nets out of hold repair. The worst slew is 0.311 ns
against 0.32 ns and the worst load 12.8 fF against 23.0 fF, both met.
