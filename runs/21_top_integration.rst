Run 21: the merged top, and the planners of both outer sides gathered
=====================================================================

Runs 18 to 20 were made on branches from the same commit. Their merge
(commit ``bf4e464``: gathered outer planner, registered cache gate enables,
evened tree, the substitution's pixel index) was taken through the whole
flow at 6 threads (8 for detailed routing) on a lane that matches run 16
byte for byte, and then placed again with each change below. Slack is at SS
under ideal clocks until the tree is built.

The merge lost the placement of run 18. The planner boxes of run 18 stood
right against the array's inner end, and with the cache's new enable
multiplexers one of the two inner planners of each eye no longer found room
there. Its registers spread over 250 um along the bank rows, as the outer
planner's did in run 17 (10th to 90th percentile of the registers' x):

.. list-table::
   :header-rows: 1

   * - Lane side
     - 21a
     - 21e
   * - eye 0, side 1
     - 162 to 414 um
     - 433 to 453 um
   * - eye 1, side 2
     - 548 to 711 um
     - 511 to 531 um
   * - every other side
     - within 36 um
     - within 25 um

The flow now gathers the planners of the two sides that serve each eye's
outer lanes, the outermost lane's against the array and the next one's in
a second box beside it, and buffers the top's ports (the sign-off run on
run 17's layout found 186 ports that meet logic directly). Both orders of
the two boxes were tried once.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - 21a
     - the merge, outer planner against the array
     - -143.3
     - -5.21
   * - 21b
     - the same netlist without the synthesis list of ungated registers
     - -148.8
     - -7.35
   * - 21c
     - 21a with the outer box 20 um away from the array
     - -12.3
     - -0.09
   * - 21d
     - 21c with the port buffers
     - -116.9
     - -8.54
   * - 21e
     - port buffers, both outer sides gathered, outermost against the array
     - -20.0
     - -0.37
   * - 21f
     - as 21e, the two boxes swapped
     - -31.4
     - -0.28

21c met the placed goal, but the port buffers alone undid it (21d), which
showed that one gathered planner leaves the layout at the placer's mercy.
21e is kept: 41 endpoints fail, the worst in the fetcher's retire bound
(-20.0 ps) and the fill head copies (-19.0 ps).

21a was also taken to the end. After the tree the worst paths are the
wake-up inputs of the fetcher's gate and of a lane gate, which are now
taken off the enables (commit ``15306d0`` for the fetcher); the tree itself
held all sinks within 47.6 ps. Routing then moved the registers to 548.5
to 734.8 ps, the latest behind the frame geometry gate, whose subtree runs
300 um from the die's middle to the west lanes.

.. code-block:: text

   4_cts at SS: WNS -276.2 ps, TNS -16446.3 ps, worst hold -7.9 ps
   5_global at SS: WNS -660.2 ps, TNS -840267.0 ps, worst hold -73.3 ps
   5_global_repaired at SS: WNS -421.8 ps, TNS -609076.4 ps, worst hold -70.2 ps
   6_final at SS: WNS -331.7 ps, TNS -487146.8 ps, worst hold -6.9 ps
   6_final at FF: worst setup 13.9 ps, TNS 0.0 ps, worst hold 10.2 ps
   6_final core_clk sinks: registers 548.5 to 734.8 ps, banks 621.5 to 665.9 ps,
     lane pins 290.9 to 344.5 ps, lane registers 565.0 to 615.9 ps

The worst routed paths have few cells (7 to 13) and lose to the spread of
the routed tree and to long wires: the return path's descriptor into its
quad (-331.7 ps), bank data into the held quarters (-292.4 ps), the
fetcher's gate (-301.0 ps), the lanes' requests (-270.0 ps).

Not run on these layouts: sign-off, the own checks, the benches on the
netlists. 21b to 21f were placed only, each once.
