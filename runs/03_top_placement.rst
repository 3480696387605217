Top placement at 714 ps
=======================

The top was synthesized with the eight lanes as black boxes timed by the
lane's slow view (run 02), floorplanned and placed from the same snapshot of
07:36, with a stand-in for the row fetcher, which had not been written yet,
and the constraints of ``constraints/meaford_lsr.func.sdc``. Placement ran at
the slow corner with 5% derates, 21 ps of setup uncertainty and the inferred
clock gates, under ideal clocks.

Floorplan
---------

With lanes of 99.792 x 86.400 um (run 02), the lanes, the 12 um band and the
arrays need 291.4 um of height, so the die is 850.176 x 291.600 um (2.92:1)
instead of 850 x 250 um (3.4:1). Everything else holds: the lanes 6 um apart
on the south edge, each array of 282.32 x 176.64 um centered over its lanes
within 0.02 um and 12 um above them, every pair's pins facing a 12 um
channel, and no channel over 12 um (run 04 lists the check).

First run: taps under keep-outs
-------------------------------

The first placement stopped at its legality check::

    [WARNING DPL-9532] 15193 of them are fixed and lie under a placement blockage,
      first PHY_EDGE_ROW_383_2_Left_1480.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The keep-outs that thin the bank pin channels ran the full height of the
array, over the taps at the ends of every channel row and over taps of the
long rows between the two bank rows. The band under the lanes had a keep-out
over rows with taps too. Fix: the rows now start at the lanes' south edge,
row pieces under 8 um (lane gaps, banks back to back) are dropped, and each
channel keep-out covers one bank row and stops 1.35 um short of the banks,
clear of the row-end taps. The floorplan script now stops if a tap lies
under a keep-out.

Second and third runs
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run, SLVT held to 24%
   * - Cells after placement
     - 323,544
     - 327,740
   * - Cell area (um2)
     - 185,146
     - 185,474
   * - Utilization (cells, taps, macros)
     - 75.8%
     - 75.9%
   * - Setup WNS (ps)
     - -981.8
     - -961.8
   * - Setup TNS (ns)
     - -1,613.7
     - -2,314.3
   * - SLVT share
     - 52.7%
     - 24.0%
   * - Placer's estimate, most crowded 1%
     - 1.51
     - 1.51

Setup repair on the second run turned half the cells into SLVT, over the
specification's 25%. The flow now swaps SLVT cells back to their LVT twins,
those with the most slack first, until the share is 24%; that cost 700 ns of
TNS and moved the worst slack little, since the worst paths keep their SLVT
cells.

Worst paths by unit, third run (``reports/3_place.paths.tsv`` lists the 500
worst endpoints; depth counts cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing ends listed
     - Worst (ps)
     - Depth
     - Startpoint
     - Endpoint
   * - ``u_cache1``
     - 219
     - -961.8
     - 40
     - ``g_return[0].u_return.desc_data[34]``
     - ``g_return[0].u_return.quad_luma[17]``
   * - ``u_cache0``
     - 274
     - -922.7
     - 44
     - lane 0 pin ``tex_req_chroma_y[2]``
     - ``g_lane[0].u_lane.mode[0]``
   * - ``u_cache0`` (clock gate enables)
     - 4
     - -561.7
     - 35
     - ``g_lane[0].u_lane.part_last``
     - enables of inferred clock gates
   * - lane inputs
     - 4
     - -620.7
     - 19
     - ``u_cache0.g_return[3].u_return.quad_luma[22]``
     - lane 3 pin ``tex_quad_luma[22]``
   * - ``u_fetch`` (stand-in)
     - 20
     - -145.8
     - 18
     - port ``tok_data[0]``
     - ``axi_araddr[38]``
   * - lane resets
     - 4
     - -352.9
     - 23
     - port ``core_rst_n``
     - lane 7 pin ``core_rst_n``

The crossbar holds the top's timing and size. Its return path (bank read
data through the return multiplexer into ``quad_*``) and the request
planning after each lane's input (``g_lane[*].u_lane``) have 35 to 44 cells
in one 714 ps stage, where about 16 fit, and the request planning also
drives the enables of clock gates. The path from a return register to a
lane's input pin crosses up to 300 um, against the 414 ps that the lane's
input budget leaves the top. The raw reset reaches lane 7 across the die
through 23 cells against the 300 ps of its delay bound. The synthesis
estimate agreed (clock missed by 184 ps on ``u_cache1.g_lane[3].u_lane.mode[0]``
to a clock gate).

Stage times on 6 threads: synthesis 80 s, floorplan 6 s, placement 391 s
(global placement 111 s, legalization 77 s, setup repair 188 s). The sign-off
command's early run on the second run's ``3_place.def`` passed lock,
placement (taps), constrained, exceptions and sdc (SIGNOFF PARTIAL) in 786 s.

Not done
--------

The row fetcher is a stand-in, scan chains are not stitched (50,120 scan
flip-flops on ``scan_en``), there is no clock tree and nothing is routed.
The top's slack through each lane rests on the lane's placed view and
through each bank on its typical-only model, so all of it is an estimate.
