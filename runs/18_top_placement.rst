Run 18: the top's placement with the outer planners gathered
=============================================================

The top was placed from the floorplan on commit ``8542f78`` (the design of
run 17) with 4 threads, and then with each change below. The first
placement repeated run 17, which used 6 threads, to the picosecond. Slack is at SS with ideal clocks, and a path list stops at
500 endpoints.

Cause
-----

In run 17 the planners of lane sides 1 to 3 of eye 0, and 0 to 2 of eye 1,
stand together beside the inner end of their array, next to the ring copy,
the arbiter and the fill buffer, and fail by 11 ps at most. The planner of
the side that serves the eye's outer lane (lane 0 or lane 7) lies 300 um
from there. Its registers were spread along the two thin bands that the
array leaves, the 8.9 um gap between the bank rows and the band above the
north row, from its lane's queue to the ring copy. The table gives the
registers of each planner, without its queue (719 per side).

.. list-table::
   :header-rows: 1

   * - Side
     - Centre (um), run 17
     - Spread x / y (um), run 17
     - Centre (um), 18g
     - Spread x / y (um), 18g
   * - eye 0, side 0 (lane 0)
     - 302.0, 219.8
     - 71.3 / 41.9
     - 424.2, 192.8
     - 6.4 / 10.3
   * - eye 0, side 3 (lane 3)
     - 425.6, 168.1
     - 8.7 / 32.3
     - 428.1, 165.0
     - 12.5 / 32.5
   * - eye 1, side 3 (lane 7)
     - 614.1, 206.8
     - 56.5 / 37.0
     - 538.1, 189.7
     - 6.2 / 9.7

The worst path of run 17 runs from the residency select beside the ring
copy to the middle of the array and back, and crosses the north bank row
four times, at 20 to 25 ps each (cell, x and y in um, arrival in ps)::

   55.1  SDFHx2   411.9 227.1  g_lane[0] slot_luma_bottom[0]/QN
  238.6  INVx6    254.4 183.9  (gap between the bank rows)
  263.6  INVx4    250.0 270.0  (band above the north row)
  426.0  INVx3    241.6 184.7
  507.9  INVx3    249.0 270.8
  590.3  INVx5    249.9 183.6
  758.3  SDFHx1   344.1 182.5  g_lane[0] part_want[3]/D     slack -101.6

The return paths of run 17 (-79 ps) cross the south bank row in the same
way, between the band above the lanes and the gap between the rows.

Fix
---

Hard regions were tried first. Each held a group of registers and the logic
that serves them alone, found by query. The placer keeps every cell that is
not in a region's group out of it, and its wire length grew by 7% to 19%,
so each of these runs lost more elsewhere than it gained. Run 18b, with the
planners in a column of 40 um and the return paths in the band above all
four lanes of an eye, more than doubled the wire length and was stopped
during repair at -1.5 ns.

The flow now places the design once without any region, finds the planner
of each eye's outer side (the side whose lane, found through the pin that
its quad valid drives, lies farthest from the array's inner end), and moves
its 4,300 to 4,500 cells into a box 20 um wide beside that end, sized at
half density and centred on the array's height, keeping their order. The
cells stay locked there while the scan chains are stitched and the rest is
placed again around them, and are freed before legalization and repair.
The setup repair at placement then runs at the layout tool's high effort.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
   * - 18a
     - none (run 17)
     - -101.6
     - -10.6
     - 312
     - 122,992
   * - 18c
     - all four planners of each eye in a hard region, a column of 26 um
     - -182.9
     - -22.8
     - 500
     - 122,854
   * - 18d
     - 18c with the ring copy, arbiter, substitution and fill buffer
     - -203.8
     - -86.7
     - 500
     - 120,964
   * - 18e
     - 18c with the return paths in a hard region between the array and the
       lanes
     - -347.4
     - -312.0
     - 500
     - 125,129
   * - 18f
     - only the outer planner in a hard region, 20 by 57 um
     - -560.3
     - -529.3
     - 500
     - 129,272
   * - 18g
     - outer planner gathered and held, no region
     - -60.1
     - -0.74
     - 50
     - 120,868
   * - 18h
     - 18g with the setup repair at high effort
     - -44.7
     - -1.31
     - 115
     - 121,348
   * - 18i
     - 18h with all four planners of each eye gathered, in boxes stacked
       in the order of their height
     - -68.8
     - -3.05
     - 186
     - 122,335

In 18c the planners passed, but a buffer that the placer put at the corner
of lane 0 left a 350 um wire unbuffered (-182.9 ps into the next request),
and the arbiter's and return paths lost 35 to 105 ps, because the ring
copy, the arbiter and the fill buffer could no longer stand in the column.
18e pushed the lanes' port registers out of the band above the lanes. In
18i the worst paths moved to the fetcher's table (-68.8 ps), lane 0's queue
(-57.2 ps) and the substitution engines, so 18h was kept.

In 18g and 18h no endpoint in an outer planner or a return path misses by
more than 16 ps. The bank requests of the planners still reach the far
banks' grant registers late (-45.7 ps from side 0 of eye 0 in 18g). In 18h
the worst paths are:

.. code-block:: text

   -44.7  u_cache0.g_lane[1] u_queue.front[0][1]  ->  next_luma_bottom_high[6]
   -38.8  u_cache0.g_lane[2] tag_key[38]          ->  part_want_odd[15]
   -38.3  u_lane7/scan_out[0]                     ->  scan_out[10]
   -30.4  u_cache0.g_lane[1] part_want[5]         ->  u_cache0.g_bank[5] granted[0]

Eye 0's sides 1 and 2 still spread to the west (x 298 to 443 um), and the
scan port paths run 570 um from lane 7 to the north edge against the
nominal budget of 100 ps.

After the tree
--------------

18h was taken through the tree stage once. The worst paths there end at the
enables of the clock gates, as in run 17, and the gain of the placement
holds on the other paths:

.. list-table::
   :header-rows: 1

   * - Figure after the tree (SS)
     - Run 17
     - 18h
   * - WNS, TNS
     - -325.5 ps, -48.3 ns
     - -337.8 ps, -18.0 ns
   * - Worst clock-gate enable
     - -325.5 ps
     - -337.8 ps
   * - Worst other path, without the scan ports
     - -119.3 ps (return path)
     - -76.4 ps (lane 1 into its next request)
   * - Worst scan port path
     - -155.0 ps
     - -92.4 ps
   * - Failing endpoints listed: gate enables, scan ports, others
     - 113, 8, 411
     - 62, 8, 462
   * - Worst hold
     - -7.4 ps
     - -8.0 ps
   * - core_clk sinks with the lanes' registers
     - within 104.4 ps
     - within 86.8 ps

What was not run
----------------

The placed WNS of -44.7 ps still misses the specification's -36 ps. Routing,
extraction, sign-off, the benches and the equivalence check were not run on
these layouts, and the lane was not rebuilt. The kept flow was not run at 6
threads. 18h placed twice gave the same layout to the byte, but each setting
was tried on this one netlist, so the spread that placement shows between
near-equal netlists (50 to 70 ps in run 14) was not measured for it.
