Run 09: the lane's first pass to GDS and its first whole sign-off
=================================================================

The lane was re-sized for P = 1 from its synthesized area at 68%
(99.792 x 77.220 um) and taken through scan, clock tree, routing, fill,
extraction, GDS and its views for the top, on the RTL of commit
``8383f3c`` with 4 threads (8 for detailed routing). The whole flow takes
3 minutes 21 seconds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Cells
     - Utilization
   * - Placement
     - 0 ps (worst +13.6)
     - (ideal clocks)
     - 21,671
     - 69.4%
   * - Clock tree
     - +20.1 ps
     - +24.3 ps SS, +10.0 ps FF
     - 23,968
     - 73.0%
   * - Global route, repaired
     - +15.2 ps
     - +15.7 ps SS, +10.0 ps FF
     - 24,526
     - 73.6%
   * - Final, extracted (func)
     - +15.7 ps (FF +36.0)
     - +25.2 ps SS, +8.9 ps FF
     - 24,571
     - 73.6%

Global routing had no overflow, and detailed routing ended with 0
violations and 0 antenna violations. Four scan chains of 2,500 and 2,501
flip-flops stay in core_clk and never end on a synchronizer's first stage.
core_clk reaches the registers at 258.5 to 296.4 ps at SS (37.8 ps of skew),
``tx_clk`` its pin at 390.7 ps, and the link's data and valid lie -15.7 to
+17.3 ps from 714 ps at SS and -8.0 to +6.1 ps at FF.

Four faults were found on the way and fixed in the flow: synthesis tied the
test enable of 1,136 inferred clock gates low, which stops their registers in
shift (now on ``scan_en``); hold in shift mode was never repaired (the later
stages now time both modes at both corners); the link's flip-flops were
late against ``tx_clk`` on a shared leaf, which failed the port skew by 0.9
ps (they now sit on a twin leaf of their own); and the GDS merge read the
DEF at the wrong database unit, so the layout was a quarter size.

The whole sign-off run was made on the build before the last clock fix.
Its figures: IR drop 0.18% against 1%, power 4.13 mW, DRC 0, LVS 0 opens and
0 shorts in 25,913 nets, and crossings pass, including the reset crossing
with the rebuilt test bypass. What failed, apart from pending rows that had
nothing left under them: the port skew of the link (passes on the final
layout in a run of ``--only clocks,slack``, setup +18.1 ps, hold +8.8 ps),
mutants (25 of 30 against 26), gatesim of ``reset_all`` from an all-ones
start (an AXI address of all ones seen before the noc reset acts), 12
unread lane inputs (now allowed with reasons) and the missing record row.
The whole run was not repeated on the final layout.

``make scan-check`` shifts patterns through the four chains of the final
netlist and compares 2,802 bits a chain, with 0 wrong. With one scan input
tied low in a copy of the netlist it reported 1,418 wrong bits on chain 3.
