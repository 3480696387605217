Run 34: the merged top and its sign-off groups
==============================================

This session's branches were merged into one design and taken through the
flow at the default threads (6, and 8 for detailed routing): the bank rows
11.04 um apart (run 33 kept the other trial's 17.28 um gap out, since it
broke the 12 um channel limit), the tree's window of 565 to 615 ps, the
core reset's bounds at the lane pins, the top's new supply grid (M8 pairs
on the bump rows, M9 straps every 5 um, M5 straps every 5.4 um), the link
buffers (run 31) and the equivalence check through the synthesized netlist.
The idle power gates of run 30 were merged too, and taken out again when
the mutant check failed on them (run 30). The RTL is that of run 27.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - CI run 27
     - Run 34
   * - Die
     - 962.064 x 282.960 um
     - 969.408 x 285.120 um
   * - Setup, placed / after the tree / routed
     - 0.0 / -12.4 / -116.6 ps
     - -34.0 / -17.1 / -0.0 ps
   * - Routed TNS
     - -8.5 ns
     - -0.0 ps (one endpoint, under 0.05 ps)
   * - Routed hold, SS / FF
     - +16.7 / +7.9 ps
     - +10.7 / +10.0 ps
   * - Cells, placed / final
     - 126,771 / 139,311
     - 126,932 / 138,289
   * - Latest core_clk sink (flow)
     - 677.5 ps
     - 704.5 ps
   * - SLVT share, whole design (final)
     - not measured
     - 15.4% (top 23.4%, lane 9.7%)

The run's layout was built from commit ``67f941a``. Its flow also reproduced
exactly in a dry run of CI from an empty build folder on that commit (the
same -0.0 ps and +10.0 ps).

Project's own checks on the layout: the link check passes at SS and FF
(worst offsets -17.8 ps and -9.6 ps). The clock check fails: insertion
704.5 ps against 650, skew 131.2 ps within the top and 166.9 ps across the
levels at SS (103.4 and 158.3 ps at FF), all at the tile answer registers
``tile_rsp_coef``; the forwarded clocks reach their pins at 696.9 to
732.5 ps. Flat timing misses setup by 4.1 ps at SS (6 endpoints, lane 5's
request into ``u_cache1``) and hold by 1.6 ps at FF on ``scan_in[13]``
(run 29 gives the cause), and the core reset into the lanes now passes.
The power check reads 15.5% (11.71 / 75.41 mW).

The lane's whole sign-off run on this build ended in SIGNOFF PASS, 26 of
26 checks, with ``--record`` renewing its two idle-window figures, which
the top-level testbench's slice report check had moved in run 28's
session. The run's bench carried the top RTL of run 30, whose gates
were taken out later, so the top's levels check does not count it for the
RTL of this landing.

The sign-off command's checks of the top ran in groups on the layout (a
whole run does not fit the machine's memory), with the constraints of
commit ``67f941a``:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - equiv (6 of 6), structure, crossings (11 of 11), size, gatesim (24 of
       24), rtl (7 of 7), placement, grid, macros, power (279.3 mW), ir
       (1.18% on VDD, 1.25% on VSS against 2%), parasitics, corners
   * - open
     - slack, 38 of 39 items: func setup and hold pass at every corner
       (worst setup +1.3 ps at SS in its report, worst hold +2.0 ps at FF);
       the shift-mode output hold at FF misses by 12.0 ps on the link data
       of lanes 5 and 4, which take their clock earliest (30 of 229
       endpoints)
   * - fail
     - electrical, 12 of 13 items: ``pose_valid`` meets logic with no
       buffer between (the link ports pass); levels, since the lane's
       passing run carried the top RTL of run 30 in its bench
   * - not judged
     - drc and lvs, each stopped by the project's memory watchdog beside
       the other groups and the CI dry run; routing, sdc, constrained and
       exceptions, still running when the session landed; clocks, stopped
       for memory

Lock, design, bench, coverage and mutants of both levels passed in the CI
dry run on the same commit. The exceptions check would fail this commit's
constraints as CI's early run did (below).


The CI dry run on commit ``67f941a`` passed 10 of 12 steps in 38 minutes.
Its early sign-off of the top failed the exceptions check on the bound on
the core reset's falling edge at the lane pins, which matches no path in
the sign-off timer. The next commit (``b06a293``) drops that bound, and its
early run passes (exceptions 3 of 3). Its equivalence step of the top
failed in the copy merge, which refuses ``u_fetch.u_gate.u_icg_3``, whose
enable the routed repair rebuilt from other logic than its original's; a
direct paired proof of the netlist with copied gates allowed ended
undecided after 18 s. The step is listed as open again.

Dropping the one bound changed the placement. The flow of commit
``b06a293`` (run 35, which CI rebuilds) places at -9.8 ps, -23.0 ps after
the tree, and misses routed setup by 61.9 ps at SS (TNS -6.7 ns) on bank
reads into the return units' held registers, with hold met (+12.0 ps at
SS, +10.1 ps at FF), 141,236 cells and no DRC or antenna violation. Its
layout was not judged by the sign-off command.

