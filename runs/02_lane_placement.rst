Lane placement at 714 ps
========================

The lane was synthesized, floorplanned, placed and given its views from a
snapshot of the working tree taken at 07:36 (sha256 of the sorted files'
sums ``8e6b7201...``), with the constraints of ``constraints/lsr_lane.func.sdc``.
Placement ran at the slow corner with 5% derates, 21 ps of setup uncertainty
and the inferred clock gates, under ideal clocks.

Outline
-------

The cells that enter placement, every flip-flop counted as its scan twin,
take 5,569.5 um2. At 68% of the core and with the width fixed at 99.792 um,
the lane is 99.792 x 86.400 um (8,622 um2), twice the 42 um of height that
the plan assumed. The plan took 0.12 um2 a cell; this lane averages 0.20 um2
before scan and 0.23 um2 after, because 45% of its cells are registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan
     - Placed
   * - Cells
     - 23,824
     - 26,120
   * - Cell area (um2)
     - 5,569.5
     - 5,745.1
   * - Utilization (cells and taps over the core)
     - 67.7%
     - 69.9%
   * - SLVT share
     - 5.4%
     - 6.7%

Timing
------

Setup is met: the worst slack is +13.3 ps, from
``g_filter[0].u_filter.g_channel[0].bottom_rows[1]`` to
``g_filter[1].u_filter.g_channel[0].bottom[11]``, and no endpoint fails. The
worst hold figure (-5.5 ps) is under ideal clocks and means nothing until the
tree is built. The placer's estimate puts the most crowded 1% of the lane at
0.76 of its routing target.

Stage times on 6 threads: synthesis 8 s, floorplan 2 s, placement 12 s, and
each of the three timing views 2 s.

Views
-----

The views for the top were written from the placed lane, one corner to a
session, from a copy of the SDC without ``set_driving_cell``:
``build/lsr_lane/lsr_lane.lef`` and ``lsr_lane_ss.lib``, ``_ff.lib`` and
``_tt.lib``. They rest on estimated wires and ideal clocks, so the top's
slack through a lane is an estimate until the lane is routed. A rerun after a
change of the flow scripts that left the lane's steps as they were wrote a
byte-identical slow view.

The sign-off command's early run on ``3_place.def`` passed lock, placement
(taps), constrained, exceptions and sdc (SIGNOFF PARTIAL, 84 s).

The second snapshot of the RTL (10:16, runs 01 and 05) gives the same lane
netlist, so these figures hold for it too.

Not done
--------

Scan chains are not stitched (10,826 scan flip-flops with their enables on
``scan_en``), there is no clock tree, and nothing is routed.
