Run 13: the top's clock gates and tree
=======================================

In run 12 the top's registers landed 622.5 to 750.9 ps after the tree and
568.7 to 781.2 ps once routed. A cache register's clock went through seven
BUFx12f levels (317 ps) to the cache's single gate, then eight more levels
across the eye's whole array, then a gate that synthesis inferred. Idle
power (run 11) was 35.1% of load, because the fetcher had no gate and the
free-running part of the tree was large.

The fix came in three parts. The fetcher's core side got a gate of its own,
and so did the committed set, the core's pose sample and the lanes' frame
geometry, which synthesis does not gate because their reset comes ahead of
their load. A first attempt that folded the reset into the load changed
nothing, since synthesis took the reset out again. Each cache's gate became
nine gates with one enable, one for the shared units, one per lane side and
one per bank region. In the layout each gate of the RTL is placed at the
centre of its sinks before the tree is built, the banks stay on their
gates' nets, and the tree uses SLVT buffers and gates.

Trials at the tree stage, each from one placement and stopped after the
tree was evened out, gave these spans of the top's registers and banks
(SS, late, 5% derate):

.. list-table::
   :header-rows: 1

   * - Tree
     - Top sinks
     - All sinks with the lanes' registers
   * - LVT, banks hung on buffers (as in run 12)
     - 624.6 to 721.5 ps
     - 96.9 ps
   * - SLVT, banks hung on buffers
     - 608.3 to 692.6 ps
     - 113.4 ps
   * - SLVT, banks kept on their nets
     - 573.8 to 638.1 ps
     - 82.6 ps
   * - the same, gates left where placement put them
     - 568.0 to 638.7 ps
     - 87.7 ps
   * - the same, leaf clusters of 25 um
     - 579.8 to 640.3 ps
     - 75.8 ps

Leaf clusters of 18 um and 35 um, a cluster size of 16, a slew aim of
40 ps, ICGx4 gates and tighter skew limits were worse or changed nothing.
On the placement of the final netlist, which holds three more gates, the
same settings gave 645.9 to 793.0 ps. The builder had sized some inferred
gates down to ICGx1 and RVT cells, with a 140 ps slew at one. Building the
tree with the data paths in view gave 584.7 to 707.3 ps there and was kept.
Barring the weak gates, or holding every gate at its size, did not help.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run 12, tree
     - Run 12, final
     - Run 13 trial, tree
     - Run 13, tree
     - Run 13, final
   * - Top registers
     - 622.5 to 750.9 ps
     - 568.7 to 781.2 ps
     - 579.5 to 641.2 ps
     - 584.5 to 713.6 ps
     - 544.6 to 734.3 ps
   * - Banks
     - 639.3 to 688.7 ps
     - 644.9 to 739.4 ps
     - 591.2 to 640.6 ps
     - 601.4 to 677.7 ps
     - 597.0 to 692.9 ps
   * - Lane clock pins
     - 323.8 to 361.9 ps
     - 313.0 to 365.9 ps
     - 287.8 to 323.1 ps
     - 286.4 to 354.3 ps
     - 258.1 to 329.9 ps
   * - Lane registers
     - 595.2 to 633.7 ps
     - 584.3 to 637.3 ps
     - 564.5 to 599.9 ps
     - 559.7 to 627.0 ps
     - 531.8 to 602.3 ps
   * - All sinks within
     - 155.7 ps
     - 212.6 ps
     - 76.7 ps
     - 153.9 ps
     - 202.5 ps
   * - Forwarded clocks at the pins
     - 705.2 to 743.8 ps
     - 693.1 to 746.1 ps
     - 675.0 to 710.4 ps
     - 669.9 to 737.1 ps
     - 640.7 to 711.1 ps
   * - Setup WNS
     - -727.5 ps
     - -677.8 ps
     - -270.3 ps
     - -1004.9 ps
     - -1055.3 ps (FF -247.8 ps)
   * - Worst hold
     - -5.9 ps
     - -5.8 ps
     - -8.0 ps
     - -6.6 ps
     - -6.3 ps (FF +0.2 ps)
   * - Cells
     - 121,193
     - 132,592
     - 117,963
     - 123,931
     - 127,543

The trial column is the flow at the tree stage on the netlist before the
three new gates. Its worst paths were enables of clock gates: the cache's
enable into its lane and region gates (-270.3 ps) and a lane's
``sts_row_low_valid`` into the fetcher's gate (-233.9 ps), because a gate
placed among its sinks is clocked about 200 ps before them. In the final
netlist the worst paths are the request planner of one cache lane (-1004.9
ps, 22 cells deep), as in every run before, and the same gate enables
(-446 ps at the cache's region gates).

The links were within +-70 ps at the top already in run 12's layout: the
link check gave +17.6 ps at SS and -8.0 ps at FF there. Run 11's +108.6 to
+157.2 ps came from the layout of run 10, where hold repair had put a
BUFx6f on each of the 128 data and valid nets between the lanes and the
ports and none on the forwarded clocks. The flow has kept those nets out of
repair since run 12.

The final layout routed with no overflow, DRC or antenna violation, and
the project's own checks were run on it at SS and FF (the top, each lane read
flat with its final netlist and parasitics).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11 (run 10's layout)
     - Run 13
     - Limit
   * - core_clk insertion at the top, SS
     - 719.6 ps
     - 734.3 ps
     - 650 ps
   * - Skew within the top, SS / FF
     - 145.2 / 103.0 ps
     - 189.7 / 143.0 ps
     - 60 ps
   * - Skew across levels, SS / FF
     - 145.2 / 115.8 ps
     - 226.8 / 191.2 ps
     - 120 ps
   * - Forwarded clocks at the pins, SS
     - 768.6 to 799.0 ps
     - 640.7 to 711.1 ps
     - 760 ps
   * - Link offset at the top, SS / FF
     - +157.2 / +91.8 ps
     - +17.6 / -8.0 ps
     - +-70 ps
   * - Idle to load, standard cells
     - 23.81 / 67.84 mW = 35.1%
     - 13.76 / 59.57 mW = 23.1%
     - 15%

Routing undid most of what the tree stage showed. After routing, the
fetcher's registers came earliest (544.6 ps at ``u_fetch.u_fill``) and one
cache lane side latest (734.3 ps), so the insertion, the skew within the top
and the skew across levels still fail. The estimate at global routing read
607.9 to 840.5 ps. The tree is built on wires priced on M5, and the
builder's result moved by over 100 ps between two placements of nearly
equal netlists, so a tree that meets the skew after routing needs a
structure that does not depend on the builder's balancing: a fixed trunk
to the gates, or repair of the tree on the routed wires. Neither was tried.

In idle the fetcher still takes 2.06 mW (2.16 mW under load) and the tree
and other cells of the top itself 6.02 mW, while each cache falls to 0.02
mW. Why the fetcher stays busy in the workload's idle window was not
looked into. The flat timing check and the lanes' own clock check were not
run on this layout.

