Run 38: hclk gates, and both levels signed off again on a new machine
=====================================================================

The machine was replaced after run 37, and its build folder and sign-off
outputs were gone. The flow of commit ``cc3f1f7`` (run 36's flow) rebuilt
both levels from an empty build folder in 21 minutes, since the layout tool
and synthesis answered most stages from their caches. Every figure came out
as in run 36: the lane's (setup +15.7 ps, hold +8.9 ps) and the top's at
every stage (placed -9.8 ps, after the tree -23.0 ps, routed -61.9 ps,
after the ECO -36.3 ps with TNS -4,866.1 ps, 141,236 cells). The project's
own checks on that build gave run 37's figures again: link -17.6 ps at SS
and -9.6 ps at FF, insertion 695.1 ps, skew 104.9 and 147.4 ps, flat setup
-36.3 ps, idle power 15.5% (11.690 of 75.308 mW).

The idle power check names the register unit among the largest loads of the
idle window (``u_regs`` 0.85 mW), whose ``hclk`` registers had no gate.
Run 30 had gated them, together with the lanes' tile answers, and both
were taken out when a mutant in the tile answers survived. Commit
``27c8ccc`` puts back the four ``hclk`` gates alone (register file, status
copy, pose sample and its transfer word), and leaves the tile answers on
the free tree. Only the top's RTL changed; the lane's layout, netlist and
views are those of the build above, and its GDS was merged again.

Checks of the new RTL
---------------------

* The pose and register unit benches pass (1,363 and 419 checks), as do
  the other unit benches (16 of 16 in the fetcher's), the four-state reset
  check (1,008 cycles, no unknown output), the texel latency check (1,640
  quads within 8 cycles) and the copy merge's own check (12 of 12).
* The sign-off command's design, bench and coverage checks of the top pass
  (14, 17 and 3 items), and so does its mutant check in 36 minutes: over
  all modules 26 of 30 caught (two of them by a hung run), one mutant set
  aside by the command's rule and redrawn and one proved equivalent; in
  control logic 15 of 20. The nine survivors are the ones that the
  verification plan gives a reason for (Verification, Mutants).
* The final top is proved equal to its RTL in 80 s (``make equiv-judged``).

Flow
----

Commit ``27c8ccc``'s flow, 6 threads and 8 for detailed routing, from the
lane of the build above. Figures at SS unless noted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 36
     - Run 38
   * - Cells synthesized
     - 102,606
     - 101,948
   * - Placed
     - -9.8 ps
     - 0.0 ps
   * - After the tree, insertion at the top's registers
     - -23.0 ps, 663.8 ps
     - -60.5 ps, 640.1 ps
   * - Global route, repaired
     - -190.3 ps
     - -128.7 ps
   * - Routed and extracted
     - -61.9 ps, TNS -6.7 ns
     - -93.7 ps, TNS -4.8 ns
   * - After the ECO
     - -36.3 ps, TNS -4.87 ns, 564 endpoints
     - -20.1 ps, TNS -0.12 ns, 24 endpoints
   * - Hold, SS / FF
     - +12.0 / +10.0 ps
     - +10.9 / +10.0 ps
   * - Setup at FF
     - +26.5 ps
     - +25.8 ps
   * - Final cells, SLVT share of the top
     - 141,236, 22.0%
     - 141,024, 23.7%
   * - core_clk sinks after the ECO
     - 590.1 to 695.1 ps
     - 572.3 to 670.3 ps
   * - Overflow, router DRC, antenna
     - 0, 0, 0
     - 0, 0, 0

The new RTL puts about 1,000 of the 1,060 ``hclk`` flip-flops behind
gates and takes 658 cells out of the synthesized top. That moves
placement, and the routed top is one more sample of the spread between
placements that run 30 measured (about 100 ps routed), not a gain that the
gates themselves explain. The
ECO's routed repair took this one much further than run 36's: 24 endpoints
remain, led by the fetcher's gate enable (``u_fetch.u_gate.u_icg``, -20.1
ps), a cache's luma bound into a lane side's mode (-16.5 ps) and a bank
read into a return unit's held register (-10.9 ps).

Project's own checks
--------------------

``make own-checks`` on run 38's build, one session a corner:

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
       pass (37.8 ps of skew, 576.6 to 617.5 ps in the flat top); forwarded
       clocks 698.0 to 738.9 ps at SS
   * - flat timing
     - fail
     - setup -20.1 ps at SS (34 endpoints, TNS -169.8 ps); hold at FF -21.8
       ps on one endpoint, ``scan_in[13]`` into a scan input of
       ``u_fetch.u_table``, whose nominal budget flat timing counts from a
       lane register as the mean clock; hold at SS and setup at FF pass
   * - power
     - pass
     - idle 10.915 mW against 75.000 mW of load at TT, 14.6% against 15%;
       ``u_regs`` 0.49 mW and ``u_pose`` 0.08 mW in idle, against 0.85 and
       0.21 mW in run 36
   * - SLVT share
     - pass
     - 15.6% of the whole design's cells (``make slvt-check``)

The flat hold miss is a port of the functional mode's nominal scan budget:
flat timing takes the mean clock from all registers, the lanes' earlier
ones among them, so a top register late in the tree sees the port's edge
earlier than the sign-off command's view of the top does. The flow meets
hold there (+10.0 ps at FF).

Sign-off
--------

The lane's whole run (``signoff run signoff/lsr_lane.toml -j 4``) on this
RTL and on the lane GDS that the top holds ended in SIGNOFF PASS with 27
checks in 1 h 25 min, with run 37's figures: setup +18.0 ps, hold +8.8 ps,
4.17 mW over the load window. ``runs/signoff.csv`` keeps the figures of
run 37's lane run, which was the one made with ``--record``; they are the
same.

The top's checks ran in groups on run 38's layout (signoff 1.6d), up to
three at a time beside the lane's run, the own checks and later a CI dry
run, since a whole run of the top needs more memory than the machine has.
The design, bench, coverage and mutant checks ran on the RTL alone in a
second checkout (see above), where the lock had nothing to compare.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - slack
     - open
     - 75 min
     - 38 of 39 items. Func setup at SS -14.0 ps at 7 of 60,261 endpoints
       (43.2 ps in all): the fetcher's gate enable from
       ``u_fetch.u_data_fifo.rd_gray[3]`` (-14.0 ps), bank reads into the
       return units' held registers (-10.4, -5.8 and -2.9 ps) and a cache's
       luma bound into a lane side's mode (-8.1 ps). Hold passes in every
       mode and corner, at worst +1.2 ps at FF on a scan path between two
       held registers; the links' shift-mode output hold at FF is +4.0 ps
       (``tx4_data``), where run 37 read -3.2 ps.
   * - electrical, corners, parasitics
     - pass
     - 75 min
     - 13, 11 and 3 items, in the group of slack
   * - sdc, constrained, exceptions, clocks
     - pass
     - 3 h 17 min
     - 22, 19, 3 and 22 items; the clock audit of each mode took most of
       the time, slower than run 37's 2 h 33 min beside the other groups
   * - drc
     - pass
     - 57 min
     - 3 of 3 items on 563 of the die's 2,813 windows, on 10 jobs; 467,683
       markers lie in 17 rules that stock blocks break too and are not
       judged. A first try on 3 jobs had done 122 windows after 77 minutes
       and was stopped for the second
   * - lvs
     - pass
     - 19 min
     - 7 of 7 items; the lanes are traced to their pins and the banks are
       taken as their LEF pins
   * - ir, power
     - pass
     - 64 min
     - IR drop 1.24% (8.65 mV) against 2%; 312.2 mW over the load window,
       each lane counted with the 4.174 mW of its own run
   * - routing
     - pass
     - 50 min
     - 6 of 6 items, 2.78 m of wire
   * - crossings, gatesim
     - pass
     - 40 min
     - 11 and 24 items
   * - placement, grid, macros
     - pass
     - 15 min
     - 4, 7 and 11 items; antenna is N/A, the kit has no antenna rules
   * - rtl
     - pass
     - 21 min
     - 7 of 7 items; 122 of 84,393 compare points (the tile answers' ``w``
       words) rest on 20,000 random cycles, as in run 37
   * - equiv, structure, size
     - pass
     - 4 min
     - 6, 7 and 2 items
   * - levels
     - pass
     - 2 min
     - the lane's run above, on the same GDS and RTL
   * - goals
     - open
     - 
     - the group ran without the bench, and the locked goal states the
       P = 2 figure
   * - design, bench, coverage, mutants
     - pass
     - 36 min
     - 14, 17, 3 and 2 items, on the RTL alone

Not run on the top: faults (no fault is listed) and record.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit ``5a34dd0`` (this
RTL and flow), with an empty home, passed 13 of 13 steps in 42 minutes,
beside three sign-off groups. Its flow rebuilt run 38's top (-20.1 ps
after the ECO), its floorplan check passed 9 and 16 items (lane 69.4% of
its core against 68% +- 4, no channel over 12 um at the top), and the
equivalence of each level's final netlist passed.

A second pass of the ECO
------------------------

After the sign-off run had started, the ECO stage was run again on a copy
of the build, with ``5_eco.odb`` in place of ``5_route.odb`` and the same
threads. Its first round took setup at SS from -20.1 ps to -12.4 ps, with
four new repeaters on late nets that went round, and the second to -11.0
ps (TNS -21.4 ps, hold +10.2 ps, 141,075 cells, no router or antenna
violation); its third round was undone for too little gain. A third pass
on that output gained nothing (-11.0 ps). The stage's own rounds had
stopped on too little gain as well, before the late nets were rerouted, so
a pass that starts from routed and rerouted wires finds gains that the
first pass left. The flow keeps one pass: a second one changes the layout,
which then needs every check of the top again.

.. image:: 38_meaford_lsr_final.png
   :width: 800
   :alt: final GDS of the top, metal M2 to M9: the eight lanes along the south edge, the two arrays of 24 banks above them, the request planners and return units between the arrays

The pictures ``38_meaford_lsr_final.png`` and ``38_lsr_lane_final.png``
were drawn from the final GDS of this run by ``make pictures-final``.
