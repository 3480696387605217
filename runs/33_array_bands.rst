Run 33: room for the array's wires, the tree's window and the core reset's share
=================================================================================

The routed top missed setup by 116.6 ps at SS in CI run 27 (TNS -8.5 ns),
although placement met it and the tree left -12.4 ps. The flow's own
stages showed where the time went. Global routing read -275.6 ps, and
repair on those routes reached -11.8 ps. Routing the repaired nets again,
with nothing else changed, gave -166.5 ps, and the SLVT cap cost nothing.
The repairs priced their new wires straight, and the routes then went round
two crowded bands: the band between the lanes and the arrays (11.34 um) and
the gap between the bank rows (8.88 um). Every bank's read data crosses
them to the return logic, and the quads cross the lower band to the lanes.
Repeating repair and rerouting on the global routes three times gave -133.7,
-100.9 and -114.4 ps, so the loop did not converge.

The same layout also gave the tree's budget. Routing put the top's sinks
26.5 ps later than the placement estimate on average (standard deviation
17.4 ps, up to 75 ps), which took the latest sink from the window's 640 ps
to 677.5 ps.

Two trials ran from placement at the default threads (6, and 8 for
detailed routing) on the RTL of CI run 27:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route, repaired
     - Routed and extracted, SS
     - Latest sink
   * - CI run 27
     - -174.1 ps, TNS -27.0 ns
     - -116.6 ps, TNS -8.5 ns
     - 677.5 ps
   * - 33a: placement aims at 85% of routing supply, window 565 to 615 ps
     - -222.4 ps, TNS -83.2 ns
     - stopped
     - not routed
   * - 33b: band 18 um, row gap 17.28 um, window 565 to 615 ps
     - -35.3 ps, TNS -0.5 ns
     - -0.7 ps, TNS -1.1 ps
     - 632.3 ps

Trial 33b was kept (commit ``95dc99c``). The die grows from 962.064 x
282.960 um to 1013.904 x 298.080 um (11% more area) at the same 3.4:1, and
the top's cells fill 50.7% of its core instead of 56.5%. A further routed
repair of four rounds with a 5 ps margin on trial 33b's layout gained
nothing (-0.7 ps).

Flat timing then missed by 58.5 ps at SS on the core reset into lane 0
(run 29 gives the cause). The top now bounds the reset at each lane pin to
its 414 ps share, the release at 320 ps since the lane's model adds up to
94 ps of setup to it (Constraints, section Resets). On trial 33b's layout
the flow's repairs rebuilt the reset net and met it: release at the lane
pins 156.9 to 317.0 ps instead of up to 554.5 ps, routed setup +1.4 ps at
SS, and flat timing passed at SS and FF (commit ``0eea031``).

Not checked on these trials: the sign-off command (run 34 ran it on the
merged layout).
