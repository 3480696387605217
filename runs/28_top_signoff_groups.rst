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
corners and parasitics together) took 3 hours 15 minutes: 85 minutes for
the six timing sessions, one for each mode and corner, and then the clocks
audit of each mode at SS (68 and 40 minutes). The IR and power group took
40 minutes and the levels check one.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     - the lanes' depth derate is taken with its reason; the exception
       that needs the project's proof is the links' hold multicycle, which
       the testbench assertion ``link_update_phase`` covers
   * - power
     - pass
     - 278.5 mW over the load window, banks and lanes by their views
   * - slack
     - fail (open)
     - 37 of 39 items, see below
   * - electrical
     - fail (open)
     - 144 ports meet a lane's pins with no buffer of the top between
   * - ir
     - fail (open)
     - 5.91% on VDD (41.3 mV) and 4.95% on VSS against 2%, worst at
       (759.2, 177.9) um between the bank rows of ``u_cache1``
   * - levels
     - open
     - no run of the lane's own has judged this build's lane GDS

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - func SS
     - -113.0 ps (290 of 60,264 endpoints, -6.06 ns in all)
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
     - -11.7 ps (17 of 229 output endpoints)

.. code-block:: text

   fail setup/func/SS: -0.113 ns, u_cache1.g_return[3].u_return.desc_data[15]
        to quad_cr[2]; 290 of 60264 endpoints miss, by 6.056 ns in all
   fail output_hold/shift/FF: -0.011667 ns, u_lane5/tx_data[14] to tx5_data[14];
        17 of 229 endpoints miss
   fail port_buffers: 144 ports meet logic with no buffer or pad between:
        tx0_afull, tx0_clk, tx0_data[0] and 141 more
   fail drop/VDD: 5.9059 % (at most 2), 41.3 mV at clock_delay71873 (759.159, 177.93)

In shift mode the forwarded clocks are not defined, so the link ports are
timed against ``core_clk`` with the budget of every port in shift, and the
flow keeps the link nets out of hold repair. The unbuffered ports are the
eight links and the eight almost-full inputs, which meet each lane's own
link cells directly, since a buffer on one net of a link and not on its
clock moves the data edge. The levels check needs a run of the lane's own on
the GDS of this build. Run 23 judged a lane with the same netlist and flow
figures, but its report is not on this machine, and a new run of the lane
(over three hours in run 23) was started and stopped for the landing.

Not judged: the IR drop's cause, and every check against the testbench of
``513960f`` other than bench, coverage and mutants.
