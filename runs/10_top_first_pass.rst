Run 10: the top's first pass to GDS at 3.4:1
============================================

The top was floorplanned from the lane's outline at P = 1 (99.792 x 77.22 um
at 68%). At an 850 um width the stack of lanes, bank arrays and channels
would need lanes no taller than about 45 um, so the die takes its height
from that stack and its width from 3.4 times the height: 962.064 x 282.960
um (272,226 um2), 3.40:1. It was taken through scan (16 chains with the lane
chains stitched in), clock tree, routing, fill and GDS on the RTL of 15:33
(commit ``8383f3c``) with 4 threads, 8 for detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - TNS
     - Worst hold
     - Cells
     - Minutes
   * - Placement
     - -254.7 ps
     - -92.5 ns
     - (ideal clocks)
     - 108,336
     - 6.7
   * - Clock tree
     - -386.8 ps
     - -201.8 ns
     - -3.8 ps
     - 118,274
     - 4.9
   * - Global route, repaired
     - -609.6 ps
     - -889.6 ns
     - -22.3 ps
     - 126,245
     -
   * - Detailed route
     - 
     -
     - -3.7 ps
     - 
     - 19.6 with global route
   * - Final, extracted
     - -515.4 ps (FF -0.9)
     - -739.8 ns
     - -3.7 ps (FF +7.4)
     - 126,490
     - 0.8

Detailed routing ended with 0 violations and 0 antenna violations, no
overflow in global routing, and 293 pins over slew or capacitance limits.
Of the 500 worst endpoints, 473 are in the two crossbars, about 20 cells
deep. The hold miss at SS is ``tx0_valid`` and ``tx0_data`` against
``fwd_clk0``, which the flow keeps out of repair so that buffers do not move
the link offsets.

The clock tree misses its targets. Top registers see 619 to 803 ps, banks 687
to 771 ps, the lanes' registers 652 to 675 ps, and the forwarded clocks reach
their pins at 758 to 781 ps. Insertion is 803 ps against 650, skew within
the top 185 ps against 60, and seven of eight forwarded clocks are over 760
ps. The depth comes from two levels of gating (one cache gate for each eye
drives about 900 flip-flops and 700 further gates) and a 300 ps trunk across
the 962 um die. Routing the clock on M6 and M7 only, and evening the tree
again after routing, did not help.

A static IR estimate made by hand on an earlier pass of this run (banks at 3
mW, cells at default activity, lanes not counted) gave 5.3% on VDD and 5.7%
on VSS against the top's 2%, mostly in the column between the arrays where
the north pins and the crossbar logic sit. It is an estimate, not part of
the flow, and the sign-off command's IR check has not been run on the top.

Fill adds about 3 million instances, because standard cells take 7% of the
core. Sign-off's placement check took 13 minutes and its grid check 20 on
this layout, and both passed every item.
