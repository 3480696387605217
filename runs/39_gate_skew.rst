Run 39: two ECO passes and useful skew at clock gates
====================================================

Run 38 left the top at -20.1 ps after its timing ECO and -14.0 ps in
sign-off, led by the fetcher's clock gate enable. This run changes only the
ECO stage (commits ``086572d`` and ``616eff6``): two passes of routed
repair, a step that delays the clock of a gate whose enable or whose
register misses setup, and a last pass of repair. The RTL, the
constraints and every stage before the ECO are run 38's, so the lane, its
views and its GDS are those of run 38 (GDS md5 ``b704f31d``), and the top
is rebuilt from run 38's routed database. Figures at SS unless noted.

Trials on copies of run 38's build
----------------------------------

Each trial ran the ECO stage, or a script of the same steps, on a copy of
the build folder, 6 threads and 8 for detailed routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after the ECO
     - Kept
   * - Run 38's stage, one pass of up to six rounds
     - -20.1 ps, TNS -120.6 ps
     - 
   * - One pass with the repair's extra rounds for closing misses
     - -20.1 ps, the same layout
     - no
   * - Two passes in one stage
     - -10.7 ps, TNS -21.5 ps, hold +10.1 ps
     - yes
   * - The layout tool's own useful skew on the routed tree (30 ps, skew
       bound 100 ps) before one pass
     - -98.3 ps after the tree repair, -20.7 ps after the pass, the top's
       registers up to 700.9 ps
     - no
   * - A strong buffer before the fetcher's gate enable, midway or three
       quarters along its wire, after two passes
     - -19.6 to -27.2 ps
     - no
   * - The fastest flavour of the same cell for the registers that start
       or end a failing path, after two passes
     - -10.7 ps, TNS from -21.7 to -16.3 ps
     - no
   * - One delay buffer before the clock pin of each gate on a failing
       path, kept where setup gains and hold stays met, then one pass
     - 0.0 ps, hold +10.1 ps
     - yes
   * - As kept, with the last pass aiming at 8 ps of setup margin (tried
       after sign-off had read the kept layout at -5.8 ps)
     - +2.4 ps at worst, 141,080 cells
     - no

The fetcher's gate (``u_fetch.u_gate.u_icg``) took its clock at 336.8 ps
on run 38's layout and its 597 sinks at 577.9 to 640.2 ps. After the two
passes its worst enable path starts at ``u_fetch.u_table.s1_valid``,
clocked at 609.4 ps behind a copy of the same gate, and runs over ten
cells and a last net of 27 fF to the gate, whose setup time at that
edge's 67.6 ps slew is 42.6 ps. A buffer on that net made it worse in
every place tried. A delay before the gate's clock pin moves the gate's
whole subtree later by the buffer's delay, which the enable gains and the
paths launched from the subtree lose; hold into the subtree fell to +0.7
ps, and the last repair pass brings it back to its margin.

The layout tool's own setting for foretelling sign-off, given with its
defaults after the constraints on the kept layout, read the top at
-1,021.0 ps and hold at -94.0 ps, nowhere near the sign-off command's
figures, and was not used.

Flow
----

Commit ``616eff6``'s flow on run 38's build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 38
     - Run 39
   * - Routed and extracted (same database)
     - -93.7 ps, TNS -4.81 ns
     - -93.7 ps, TNS -4.81 ns
   * - After the repair passes
     - -20.1 ps (one pass)
     - -10.7 ps, TNS -21.5 ps (two passes)
   * - Gate step
     - 
     - ``u_fetch.u_gate.u_icg``: -10.7 to -9.8 ps, hold +10.1 to +0.7 ps;
       ``clockgate$_484`` (``u_cache0.g_return[1]``'s held registers):
       -9.8 to -0.6 ps; both kept
   * - After the last pass
     - 
     - 0.0 ps, TNS 0.0, hold +10.1 ps
   * - Final, SS
     - -20.1 ps, hold +10.9 ps
     - +0.3 ps worst, hold +10.9 ps
   * - Final, FF
     - setup +25.8 ps, hold +10.0 ps
     - setup +25.8 ps, hold +10.1 ps
   * - Final cells, SLVT share of the top
     - 141,024, 23.7%
     - 141,069, 23.8%
   * - core_clk sinks after the ECO
     - 572.3 to 670.3 ps
     - 572.3 to 670.3 ps
   * - Overflow, router DRC, antenna
     - 0, 0, 0
     - 0, 0, 0

The ECO stage took 246 s. The final top is proved equal to its RTL in 72
s (``make equiv-judged LEVEL=meaford_lsr``), the lane in 20 s, and
``make check-routed`` passes both levels with no pending row.

Project's own checks
--------------------

``make own-checks``, ``make slvt-check`` and ``make latency-check`` on
run 39's build, one session a corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - link
     - pass
     - every link within 714 +- 70 ps, worst -17.8 ps at SS and -9.6 ps at
       FF at the top's pins; the lane alone +17.3 ps and -8.0 ps
   * - clocks
     - fail
     - top insertion 670.3 ps against 650; skew 98.0 ps within the top
       (82.3 at FF) and 131.5 ps across levels (121.9 at FF); the lanes
       pass (37.8 ps of skew); forwarded clocks 698.1 to 738.9 ps at SS
   * - flat timing
     - fail
     - setup -7.9 ps at SS (10 endpoints, TNS -47.0 ps), every one on a
       path out of lane 5 or 7, a texel request register into a cache's
       lane side (``u_cache1.g_lane[1]`` and ``[3]``); hold at FF -21.4 ps
       on ``scan_in[13]`` into a scan input of ``u_fetch.u_table``, as in
       run 38; hold at SS and setup at FF pass
   * - power
     - pass
     - idle 10.920 mW against 75.010 mW of load at TT, 14.6% against 15%
   * - SLVT share
     - pass
     - 15.6% of the whole design's cells (top 23.8%, lane 9.7%)
   * - texel latency
     - pass
     - 1,640 quads within 8 cycles

The flat setup misses lie on paths that the sign-off view of the top
reads through the lanes' timing models, which carry a depth derate of
1.6% where flat timing puts 5% on every cell (Meaford-LSR timing
constraints, Clocks).

Sign-off
--------

The lane's whole run of run 38 (SIGNOFF PASS, 27 checks) stands for this
run: the lane's RTL, netlist, views and GDS are the same files. The top's
checks ran in groups on run 39's layout (signoff 1.6d), each with its own
output folder. Memory bound the order. Four groups and a trial of the ECO
stage beside them took the machine over its 47 GB twice between 10:00
and 10:15, and the kernel stopped a process of the sdc group and one of
the routing group, which were run again; the second try of the sdc group
lost another process at 11:20, beside three other groups, and was started
a third time with fewer beside it. A CI dry run started beside the groups
was stopped to keep memory for them. The design, bench, coverage and
mutant checks depend on the RTL alone, which is run 38's; they passed
there and in the CI dry run below.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - slack
     - open
     - 73 min
     - 38 of 39 items. Func setup at SS -5.8 ps at 4 of 60,261 endpoints
       (9.7 ps in all), every one a bank read into a return unit's held
       register: ``u_cache1.g_return[3]`` -5.8 and -0.8 ps,
       ``u_cache1.g_return[0]`` -2.9 ps, ``u_cache0.g_return[1]`` -0.2 ps.
       Setup at FF +26.4 ps, at TT +18.1 ps; the shift mode meets setup
       by over 2 ns. Hold passes in every mode and corner, at worst +1.2 ps
       at FF on a scan path between two held registers; the links'
       shift-mode output hold at FF is +3.7 ps (``tx4_data``)
   * - electrical, corners, parasitics
     - pass
     - 73 min
     - 13, 11 and 3 items, in the group of slack
   * - drc
     - pass
     - 71 min
     - 3 of 3 items on 563 of the die's 2,813 windows, on 8 jobs
   * - ir, power
     - pass
     - 52 min
     - IR drop 1.24% (8.65 mV) against 2%; 312.16 mW over the load
       window, each lane counted with the 4.174 mW of its own run
   * - routing
     - pass
     - 47 min
     - 6 of 6 items, 2.78 m of wire (second try; the first lost a process
       to memory)
   * - crossings, gatesim
     - pass
     - 54 min
     - 11 and 24 items
   * - placement, grid, macros
     - pass
     - 14 min
     - 4, 7 and 11 items
   * - rtl
     - pass
     - 14 min
     - 7 of 7 items; 122 of 84,393 compare points (the tile answers' ``w``
       words) rest on 20,000 random cycles, as in run 38
   * - equiv, structure, size
     - pass
     - 3 min
     - 6, 7 and 2 items
   * - levels
     - pass
     - 1 min
     - the lane's run of run 38, on the same GDS and RTL
   * - goals
     - open
     - 
     - the group ran without the bench, and the locked goal states the
       P = 2 figure
   * - lvs
     - pass
     - 15 min
     - 7 of 7 items, run alone beside the sdc group; the lanes are traced
       to their pins and the banks are taken as their LEF pins
   * - sdc, constrained, exceptions, clocks
     - pass
     - 2 h 44 min
     - 22, 19, 3 and 22 items, on the third try; the clock audit of each
       mode took an hour of it

Not run on the top: faults (no fault is listed) and record.

Against run 38's sign-off, the fetcher's gate enable (-14.0 ps there) and
the cache's luma bound into a lane side's mode (-8.1 ps) no longer miss.
The four misses left are bank reads that the flow reads as met. On the
worst (``u_cache1.g_bank[4]`` into
``u_cache1.g_return[3].u_return.held[1][17]``), sign-off takes the bank's
clock 6.9 ps later than the flow does (626.5 against 619.6 ps) and the
register's clock 7.8 ps earlier (516.2 against 524.0 ps after the period),
and the data path 8.0 ps faster (582.6 against 590.6 ps), which leaves it
7.1 ps under the flow. The two part on the clock paths, which the flow
times 14.7 ps more kindly to this path than sign-off does, more than on the
data path, which it times 8.0 ps more harshly.

To find which side parts them, the flow's timer read the final top with
the SPEF that the sign-off command's slack group had extracted, in place
of its own extraction: it then read the worst path at -6.1 ps and found
the same four failing endpoints (-6.1, -2.2, -1.1 and -0.9 ps). With the
flow's own extraction the same timer reads +1.3 ps. The gap is the
extraction, not the timer. The cut layers' resistances, which the sign-off
command sets before its extraction, are already set in the flow (from the
platform's RC script) but for V9, which carries no signal here. By its
log, the flow's extraction prices a part of the nets exactly and reads the
others quickly, with their couplings counted as ground; the sign-off
command's is a different extractor with the same rules file. Pricing
every net exactly in the flow's extraction gave the same +1.3 ps. Closing the
last picoseconds needs the flow to time its last repair on an extraction
that agrees with sign-off's, or margin on these paths.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit ``c312bf2`` (this
flow), with an empty home, passed 13 of 13 steps in 34 minutes beside the
sdc group. Its flow rebuilt the top exactly: the same two gates delayed
with the same figures, 0.0 ps after the ECO, +0.3 ps at worst in the final
timing and 141,069 cells. A first dry run beside four sign-off groups was
stopped when memory ran low, and left no verdict.
