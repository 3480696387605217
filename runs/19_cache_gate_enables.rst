Run 19: registered enables of the cache's clock gates
=====================================================

After routing, run 17's worst setup paths ended at clock-gate enables: the
cache's nine gates, which shared one OR of the busy flags of every lane side,
bank and return path across the array, and the gates that synthesis inferred
for the lane sides' registers that load on the bank grant. Each of these gates
stands at the top of its own branch of the tree and takes its clock well before
its registers (about 280 to 330 ps in the trees of this run), so an enable at
the end of a long path cannot meet it.

The fix has two parts. In the RTL, every cache gate now opens on a register of
its own that holds whether the cache was active in the cycle before, and on the
inputs that can load its registers in the same cycle (``req_valid[k]`` for a
lane side, ``fill_valid`` for the shared gate). The ring copy's ok bits, the
arbiter head, ``fill_ready`` and the activity registers run on the free clock,
each lane keeps its copy of the head fill word on the shared gate, and each
lane's return path takes the banks' grant registers as its read selects a cycle
ahead. The specification (Row-strip cache and crossbar, Clock gating and reset)
lists every register behind each gate and why an idle edge leaves it alone. In
synthesis, the lane sides' next request, head, part and tag registers and the
return path's part descriptor get no inferred gate and keep their enable
multiplexers.

The top was built through the tree, routed and extracted on commit
``aa8c7b0`` with 4 threads (4 for detailed routing), on the lane of run 16,
and the project's power check ran on that layout. The netlist of the
layout was synthesized from commit ``4d59895``. Commit ``aa8c7b0`` only removes
a bank flag that nothing read, and synthesizing it gives the same netlist byte
for byte.

.. list-table::
   :header-rows: 1

   * - Figure (top, SS)
     - Run 17
     - Run 19
   * - Cells synthesized, clock gates
     - 98,602, 2,024
     - 102,172, 1,344
   * - Setup placed, WNS / TNS
     - -101.6 ps / -10.6 ns
     - -140.4 ps / -12.4 ns
   * - Setup after the tree, WNS / TNS
     - -325.5 ps / -48.3 ns
     - -256.2 ps / -34.8 ns
   * - Hold after the tree
     - -7.4 ps
     - -6.4 ps
   * - core_clk at the top's registers after the tree
     - 571.5 to 675.9 ps
     - 573.8 to 643.6 ps
   * - All core_clk sinks with the lanes' registers after the tree
     - within 104.4 ps
     - within 95.9 ps
   * - Cells placed / after the tree / final
     - 122,992 / 134,029 / 141,454
     - 127,781 / 139,239 / 149,278
   * - Setup after global routing and repair, WNS / TNS
     - -451.5 ps / -357.6 ns
     - -509.3 ps / -716.8 ns
   * - Setup routed and extracted, SS WNS / TNS
     - -350.4 ps / -234.8 ns
     - -364.3 ps / -521.8 ns
   * - Setup routed and extracted, FF
     - +14.1 ps
     - +5.2 ps
   * - Hold routed and extracted
     - -6.5 ps
     - -6.3 ps
   * - Overflow, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - core_clk at the top's registers, routed
     - 532.8 to 674.2 ps
     - 527.2 to 660.4 ps
   * - All core_clk sinks with the lanes' registers, routed
     - within 141.3 ps
     - within 133.2 ps
   * - Standard-cell power at TT, idle / load
     - 14.01 / 66.87 mW = 21.0%
     - 14.38 / 71.59 mW = 20.1%

The RTL change alone synthesizes to 98,427 cells with 2,024 gates. Leaving the
grant-loaded registers without gates costs 3,745 cells (4,872 register bits
that keep a multiplexer) and removes 680 gates. Synthesis also dropped the gate
of the pose unit's 128-bit newest sample in that build (the count of bits that
keep a multiplexer beside a gate went from 128 to 0), which no line of this
change names.

After the tree, no path ends at an inferred gate any more, and the cache's own
gates fail only on the lane request input:

.. code-block:: text

   -256.2  u_lane0/tex_req_valid                    ->  u_cache0.g_lane_gate[0].u_gate.u_icg/ENA
   -191.8  u_lane0/sts_row_low_valid                ->  u_fetch.u_gate.u_icg/ENA
   -152.2  u_cache1.active_lane[1]                  ->  u_cache1.g_lane_gate[1].u_gate.u_icg/ENA
   -147.7  u_cache1.g_lane[3].u_lane.tag_key[47]    ->  u_cache1.g_lane[3].u_lane.part_want[1]
   -143.3  u_cache0.g_lane[3].u_lane.part_want[21]  ->  u_cache0.g_lane[1].u_lane.fill_head_key[3]

The request valid of lane 0 leaves the lane at 699 ps and crosses about
250 um to its lane gate, whose clock arrives at 318 ps. The activity register
of ``u_cache1.g_lane_gate[1]`` was placed away from its gate, and its enable
net is driven by a NAND2x1 through a slew buffer. The fetcher's gate has the
same kind of enable and was not changed here. Placed, the request planner of
the lane sides leads as before; its paths into ``part_want`` now end at an
enable multiplexer.

Routed, the lane gates' request input is still the only cache gate enable
that fails, and no other gate of the cache or inferred gate shows among the
532 worst endpoints:

.. code-block:: text

   -364.3  u_cache1.g_lane[3].u_lane.mode[0]          ->  u_cache1.g_lane[3].u_lane.part_want[1]
   -362.7  u_pose.u_setup.origin_y[11]                ->  u_pose.u_setup.tile_y[11]
   -350.0  u_cache0.g_return[2].u_return.quad_cb[30]  ->  u_lane2/tex_quad_cb[30]
   -346.1  u_lane0/tex_req_valid                      ->  u_cache0.g_lane_gate[0].u_gate.u_icg/ENA
   -339.7  u_fetch.u_bound.g_eye[1].pair[1][11]       ->  u_fetch.u_bound.g_eye[1].least[4]
   -301.3  u_lane0/sts_row_low_valid                  ->  u_fetch.u_gate.u_icg/ENA

The data paths lost far more to routing than in run 17, in units that this
change does not touch as well (the pose unit's tile setup went from -160 ps to
-363 ps). Global routing lists 211 congested cells, over capacity by up to 3
tracks (32 against 29), all at 77 to 94 um from the south edge, at the top of
the lanes and in the band above them. Run 17 listed 7, none over capacity.
The same RTL built without the synthesis list (inferred gates on the
grant-loaded registers, 98,427 cells and 2,024 gates) compares as follows:

.. list-table::
   :header-rows: 1

   * - Figure (top, SS)
     - Run 19
     - Run 19 without the list
   * - Setup placed, WNS / TNS
     - -140.4 ps / -12.4 ns
     - -99.5 ps / -9.7 ns
   * - Setup after the tree, WNS / TNS
     - -256.2 ps / -34.8 ns
     - -305.6 ps / -120.7 ns
   * - Setup after global routing and repair, WNS / TNS
     - -509.3 ps / -716.8 ns
     - -476.8 ps / -667.2 ns
   * - Setup routed and extracted, SS WNS / TNS
     - -364.3 ps / -521.8 ns
     - -410.4 ps / -510.1 ns
   * - Clock-gate enables among the 532 worst routed endpoints
     - 5 (the lane gates' request input)
     - 93 (inferred gates from ``part_want``)
   * - core_clk at the top's registers after the tree
     - 573.8 to 643.6 ps
     - 565.0 to 665.1 ps

Without the list the placed planner paths lose their enable multiplexers and
gain about 40 ps, but after the tree eleven inferred gates fail again, the
worst at -267.2 ps from ``part_want`` of lane 2, and the planner's paths into
the part register reach -305.6 ps. Routed, the inferred gates lead at -410.4
ps. The build without the list shows 160 congested cells, over capacity by up
to 3 tracks, at 90 to 91 um and at 177 to 189 um, and none at 77 to 89 um. The
multiplexers therefore crowd the top of the lanes and the band above them, but
both builds lose about as much in global routing, and their routed TNS is
about the same. Note that run 17 placed with 6 threads and routed with 8, and
these builds used 4 for both, so their layouts are not the same placement of a
similar netlist, and part of the loss against run 17 can come from that.

Idle power rose by 0.37 mW. Each cache now draws 0.12 mW in idle instead of
0.01 mW, from its 60 registers on the free clock (ring ok copy, activity
registers, arbiter head, ``fill_ready``), and the pose unit 0.21 mW instead of
0.14 mW, from its newest sample without a gate. Load power rose by 4.72 mW,
3.9 mW of it in the caches, whose grant-loaded registers now take every edge
while a lane gate is open. The ratio improved only because the load grew.

A first build of the registered enables (activity registers only, the ring
compare, the reset and ``fill_valid`` still on the enables) reached -302.0 ps
after the tree, with the reset tree at -249.4 ps into a region gate, the ring
compare at -190.8 ps into the shared gate and ``fill_valid`` at -102.8 ps into
a lane gate. Those inputs were then taken off the enables as described above.

Checks: ``make unit`` on commit ``4d59895`` (every bench passes), and on
commit ``aa8c7b0`` the cache's unit bench (11 checks, P = 1 and P = 2),
``make latency-check`` (8 cycles), ``make xcheck`` (no unknown output) and the
top bench (``signoff run --only bench``, 17 of 17 items, ``slice_cycles``
30,892 as before). Later commits change only a comment of the RTL and
documents. The cache's unit bench compares every output in every cycle with a
twin whose gates are held open. It failed on two faulty builds, one with the
arbiter head stepping in every cycle and one with the fill head copies behind
the lane gates (stale quads in the idle refill). The cache's outputs were also
compared once, cycle by cycle from reset, with the cache of commit
``8542f78`` under the unit bench's traffic (seeds 1 to 3, P = 1 and 2, and a
ring change as the first activity after reset): no difference. That
comparison is not part of the repository.
