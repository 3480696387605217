Run 27: CI of the top's timing work
===================================

CI (``.ci/run``, with an empty home and an empty build folder, 6 threads
and 8 for detailed routing) ran on commit ``9eb185d``, which holds the noc
gate (run 26), the lanes' depth derate and the flow of run 25d. Its flow
repeated run 25d to the picosecond. It passed 11 of 12 steps in 53
minutes. The equivalence check of the final top ended undecided after
1,101 s, and the project's own checks then ran on the layout.

The checker paired no registers of the final top. The flow copies 27 clock
gates of the RTL after synthesis, and the inner stages that synthesis
writes to guide the checker do not know them. The same netlist with every
copy merged back into its gate was proved in 37 s. The checker's option
for copied gates did not help (undecided after 808 s). The row
``equiv.meaford_lsr`` now lists the check as open, and the sign-off
command's rtl check of the same netlist passes (run 28).

.. list-table::
   :header-rows: 1

   * - Figure (top, SS unless noted)
     - Run 24
     - Run 27
   * - Cells synthesized / placed / final
     - 102,239 / 128,688 / 150,701
     - 102,610 / 126,771 / 139,311
   * - Setup placed / after the tree
     - +13.4 / -197.4 ps
     - 0.0 / -12.4 ps
   * - Setup routed and extracted, SS / FF
     - -223.6 / +14.1 ps
     - -116.6 / +27.4 ps
   * - TNS routed at SS
     - -173.4 ns
     - -8.5 ns
   * - Hold routed, SS / FF
     - -6.7 / +4.1 ps
     - +16.7 / +7.9 ps
   * - Overflow, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - Clock check: insertion at the top
     - 698.8 ps
     - 677.5 ps
   * - Clock check: skew within the top, SS / FF
     - 136.7 / 110.6 ps
     - 113.8 / 85.0 ps
   * - Clock check: skew across levels, SS / FF
     - 136.7 / 131.5 ps
     - 131.3 / 121.8 ps
   * - Link offsets at the top's pins, SS / FF
     - +17.6 / -8.0 ps
     - +17.6 / -8.0 ps (pass)
   * - Flat setup at SS
     - -223.6 ps
     - -134.5 ps, 449 endpoints
   * - Flat hold at SS and FF
     - met
     - met
   * - Idle / load standard-cell power at TT
     - 14.30 / 70.74 mW = 20.2%
     - 11.77 / 76.90 mW = 15.3%
   * - Equivalence of the final top
     - proved in 61 s
     - undecided after 1,101 s

The worst flat paths are the core reset into the lanes' reset
synchronizers (-134.5 ps into lane 0, against the 714 ps bound of the
reset crossing), lane 5's quads (-100.3 ps) and lane 5's request into the
cache (-64.7 ps). The model of the lane gives the reset pin 187 to 262 ps of
slack, so only flat timing sees the first of these. The power of the
load window grew with the repairs of run 25 (68.79 mW in run 26), and the
idle window still misses by 0.23 mW, of which the top's own cells and free
tree take 5.52 mW.

.. image:: 27_meaford_lsr_placed.png
   :width: 600
   :alt: placed top of run 27

Not run in CI: the sign-off command's checks other than lock, design,
bench, coverage and mutants (see run 28).
