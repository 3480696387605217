Run 25: the top's routed timing
===============================

Runs 25a to 25e took the top of commit ``8cb8ee1`` (run 24's RTL and flow)
through the flow again, each with the changes below, at 6 threads (8 for
detailed routing) on a lane that is byte for byte run 24's. Slack is at SS
on extracted wires unless stated.

Three causes were found in the logs of run 24's rerun (25a).

* Setup repair after the tree and on the routed wires was asked to leave a
  clock alone once it missed by over a tenth of its period. The top's
  core_clk missed by 197 ps after the tree, so no setup repair ran on it from
  there on. Without that limit the tree stage ends at -23.6 ps instead of
  -197.4 ps, but the routed top came out the same (-225.7 ps).
* The layout tool's estimates went by the platform's wire values, not by the
  extraction rules. On the same built tree they read the registers at 590 to
  639 ps and setup at -23.5 ps, and with the rules at 538 to 619 ps and
  -195.4 ps, which is close to what extraction gives once routed. The tree
  was balanced, and the data repaired, on the optimistic figures.
* Repair priced a percent of period at 1.2% of area, although the top's core
  is 56% full. It then stopped on the routed top with 4,256 endpoints
  failing and nothing changed ("further steps gained less than they cost").

The top's stages now read the extraction rules for their estimates and
price a percent of period at 20% of area (run 25b). The clock gates of the
RTL whose loads spread over more than 160 um are copied, one for each stretch
of about 160 um, before the tree is built. The frame geometry gate's loads
ran 660 um along the lanes, and its far leaves came 75 ps later once routed
than on the estimate. The routed repair gets four rounds instead of two
(run 25c).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Routed WNS / TNS
     - Registers, routed
   * - 25a
     - run 24, setup repair whatever the miss
     - -23.6 ps
     - -225.7 ps / -173.1 ns
     - 557.1 to 708.9 ps
   * - 25b
     - 25a, estimates by the extraction rules, repair at 20% of area
     - -22.8 ps
     - -107.1 ps / -14.1 ns
     - 559.2 to 718.2 ps
   * - 25c
     - 25b, 23 gate copies, four routed repair rounds
     - -22.6 ps
     - -23.9 ps / -2.5 ns
     - 573.8 to 699.5 ps
   * - 25d
     - 25c with the noc gate and the lanes' depth derate (commit ``cb3d7a3``)
     - -12.4 ps
     - -116.6 ps / -8.5 ns
     - 563.7 to 677.5 ps
   * - 25e
     - 25d, the delay rounds again on the routed tree
     - -12.4 ps
     - -137.5 ps / -15.8 ns
     - 607.7 to 697.4 ps

Run 25d is the layout of the landed commit. Its hold is met in the flow
(+16.7 ps at SS, +7.9 ps at FF), and setup at FF (+27.4 ps). The netlist
change of the noc gate placed the top differently, and the return paths'
bank reads and descriptors in ``u_cache1`` then crossed a crowded stretch
of the array. The layout tool reports 9% of the die over the routing
supply, up to 141% near (631.6, 182.4) um, and those wires run 5 to 10
times the length of their best route:

.. code-block:: text

   -116.6  u_cache1.g_return[3] desc_data[15] -> quad_cr[2]    wire 312 ps, best 24 ps
   -100.3  u_cache1.g_return[1] quad_luma[23] -> u_lane5/tex_quad_luma[23]
    -93.3  u_pose.u_setup.rsp_coef[3] -> tile_rsp_coef[675]   buffers 442 ps over 371 um
    -84.8  u_cache1.g_bank[8] rd_out[41] -> g_return[3] held[0][9]  skew -81 ps

Run 25e ran the flow's delay rounds again after detailed routing, each
round placed, routed incrementally and extracted. Four rounds put in 64
buffers and took back 13, and held every sink within 66.2 ps. The routed
repair then spread the tree to 89.7 ps again and the bank reads lost 20 ps,
because the banks that launch them were delayed with the rest. It is not in
the flow. The layout tool's own evening of the routed tree (three rounds)
undid every round of core_clk that it tried, in runs 25c to 25e.

Not checked here: the sign-off command's own timing of these layouts (see
run 28), and whether run 25c's result holds over other placements of the
same netlist.

A placement density of 0.50 instead of 0.55 (run 25f, on the RTL of run
25d), which the router's congestion message suggests, placed the top at
-19.5 ps, -87.3 ps after the tree and -246.4 ps at global routing before
repair, each worse than run 25d. It was stopped there and is not in the
flow.
