Run 20: the top's tree builder limit and an evened tree
=======================================================

In run 17 the top's registers landed at 571.5 to 675.9 ps after the tree
and 532.8 to 674.2 ps once routed. The latest were the bank-side registers
behind ``u_cache1.g_region_gate[1]``, whose clock took 15 buffers to reach
the gate (517.9 ps) along a path that crossed between the two bank rows
four times. The tree builder's log gave the cause. It keeps about 58 ps of
its skew limit back for what legalizing and routing may add, which took up
the whole limit of 30 ps, so it had nothing left to balance with and left
98.7 ps of skew by its own count. It named about 66 ps as a limit that
leaves it room.

The flow now gives the builder a limit of 66 ps. On the same placement
(4 threads), the tree then reached the top's registers at 531.2 to 618.0
ps, with 2,851 buffers instead of 3,138 and 110 BUFx12f cells above the
gates of the RTL instead of 181. The spread was still about 90 ps, because
the builder balances the gated branches against the free ones only
roughly. The flow then evens the built tree in rounds. Each round puts a
buffer behind the highest node whose sinks all arrive before 590 ps and stay
under 640 ps, lanes counted by their registers, and takes back any buffer
that ends its branch after 640 ps. Six rounds put in 128 buffers and took
back 5 of them. The first round put one buffer right behind the root, which moved
the lanes' taps along with everything else.

Trimming late branches was tried on the tree of the 30 ps limit and
dropped. Taking out a
buffer that drives a single load made its parent drive that load's wire
and bank pin itself, which slowed every sibling, and the top's latest sink
moved from 674.8 to 708.9 ps. Moving a late branch up to its parent's
input slowed the parent's other branches in the same way.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Run 17
     - Run 20
   * - Top's registers, after the tree
     - 571.5 to 675.9 ps
     - 590.2 to 638.5 ps
   * - Banks, after the tree
     - 578.6 to 673.0 ps
     - 596.3 to 633.1 ps
   * - Lane registers, after the tree
     - 571.5 to 602.7 ps
     - 590.5 to 605.1 ps
   * - All sinks, after the tree
     - within 104.4 ps
     - within 48.4 ps
   * - Setup after the tree
     - -325.5 ps
     - -290.5 ps
   * - Top's registers, routed
     - 532.8 to 674.2 ps
     - 553.0 to 661.7 ps
   * - Banks, routed
     - 570.0 to 667.1 ps
     - 580.9 to 638.3 ps
   * - Lane clock pins, routed
     - 275.4 to 320.5 ps
     - 296.1 to 316.0 ps
   * - Clock check: insertion at the top
     - 674.2 ps
     - 661.7 ps
   * - Clock check: skew within the top, SS / FF
     - 141.3 / 113.7 ps
     - 108.7 / 88.0 ps
   * - Clock check: skew across levels, SS / FF
     - 150.2 / 142.5 ps
     - 118.8 / 108.6 ps
   * - Forwarded clocks at the pins
     - 657.1 to 703.5 ps
     - 676.0 to 698.5 ps
   * - Setup, routed and extracted, SS / FF
     - -350.4 / +14.1 ps
     - -387.8 / +13.5 ps
   * - Hold, routed and extracted, SS / FF
     - -6.5 / +0.9 ps
     - -7.2 / +9.8 ps
   * - Cells, final
     - 141,454
     - 140,827
   * - Overflow, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0

The skew across levels now passes. The insertion and the skew within the
top still fail, because routing moved the sinks by -48.6 to +37.6 ps
against the placement estimate (-13.6 ps on average), much as in run 17.
The gates near the root came earlier, by 31 to 35 ps at
``u_regs.u_config``, ``u_pose`` and ``u_cache1.u_gate``, whose branches
carry the longest padding above them, and leaves in the arrays came later,
by up to 26 ps behind ``u_cache0.g_lane_gate[0]``:

.. code-block:: text

   clocks: FAIL insertion meaford_lsr: 661.7 ps against 650 ps, 21749 sinks
     from 553.0 (u_cache1.u_fill.select[1][20]$_DFFE_PP_/CLK) to 661.7 ps
     (u_cache0.g_lane[0].u_lane.next_luma_key[8]$_DFFE_PP_/CLK)
   clocks: pass skew across levels: 118.8 ps against 120 ps, 101789 sinks

A window of 50 ps on the estimate cannot hold a drift of 86 ps. The tree
has to be evened again on the routed wires, and the late branches need a
remedy that does not slow their siblings. A first try of the delay rounds
on run 17's routed database stopped at the first buffer, because the
tree's cells are held against repair and the layout tool then puts no
buffer behind them. That session also had both corners loaded, and the
arrivals that it read (284.5 to 408.9 ps at the top's registers) were not
the slow corner's.

A second try, outside the flow, ran the same rounds on run 20's routed
database with the tree's cells released, the slow corner timed on freshly
extracted wires after each round, and each round's buffers placed and
routed incrementally. Four rounds put in 63 buffers and took back 7, in
13.6 minutes. The top's registers then lay at 602.1 to 661.7 ps (59.6 ps
apart), the banks at 605.6 to 638.3 ps and the lanes' registers at 603.9
to 625.0 ps, all within 59.5 ps. The router ended each round with no
violation. That database was not saved, and its data timing was not checked. Delay alone cannot bring
the insertion under 650 ps, so a flow that takes this step also needs the
first window lowered by the 12 ps that routing added to the latest sinks.

Setup is 37 ps worse than in run 17. The worst path still ends at the enable
of a gate that synthesis inferred (``part_want[4]`` to ``clockgate$_495``,
-387.8 ps). The delay buffers make some launching registers later, and
these enables are the paths that registered enables will remove.

The idle-to-load check fails as before, at 13.94 against 66.68 mW (20.9%,
21.0% in run 17). Every gate of the RTL is closed in the idle window. The
idle power was split by walking each clock's tree on the routed top:

.. list-table::
   :header-rows: 1

   * - Group (idle, TT)
     - Run 17
     - Run 20
   * - ``core_clk`` buffers above the gates of the RTL
     - 288 cells, 4.10 mW
     - 302 cells, 3.89 mW
   * - ``core_clk`` registers and inferred gates behind no RTL gate
     - 0.95 mW
     - 1.03 mW
   * - ``noc_clk`` tree and registers
     - 3.11 mW
     - 3.08 mW
   * - ``hclk`` tree and registers
     - 0.77 mW
     - 0.87 mW
   * - Lanes
     - 4.56 mW
     - 4.56 mW
   * - Everything else
     - 0.52 mW
     - 0.51 mW

The tree above the gates lost 71 BUFx12f cells but gained delay buffers, so
it dropped only 0.21 mW. With the lanes as they are, 15% is reached only if
that part of the tree falls to about 1.5 mW and the fetcher's noc side,
which has no gate of its own, to about 1 mW. The plan's section on idle
power gives the budget.

The layout stages ran on 4 threads (8 and 6 in run 17), so floorplan and
placement were redone first, and placement gave the same figures. The
link check, flat timing, the testbench and sign-off were not run on this
layout. The RTL was not changed.
