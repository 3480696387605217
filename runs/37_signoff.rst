Run 37: sign-off of both levels on run 36's layout
==================================================

The lane's whole sign-off run and the top's checks in groups ran on one
build folder: the lane of run 34's flow, whose GDS stayed byte for byte
the same, and the top of run 36 (commit ``ab34675``). The RTL, benches and
constraints are this commit's. The top's checks ran in groups, up to four
at once, since a whole run of the top needs more memory than the machine
has. A watchdog stopped any group that took the free memory under 1.5 to
2.5 GB; it stopped lvs and routing once each, and both ran again alone.

Lane
----

The whole run ended in SIGNOFF PASS with 26 checks in 1 h 17 min on 4
jobs (``signoff run signoff/lsr_lane.toml -j 4 --record``). Its figures are
those of run 34: setup +18.0 ps and hold +8.8 ps, 4.17 mW over the load
window, 20,475 synthesized cells. Its bench carries this commit's top RTL,
so the top's levels check now counts it.

Top
---

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - slack
     - open
     - 60 min
     - 37 of 39 items. Func setup at SS -24.0 ps, 182 of 60,261 endpoints
       (TNS -1.15 ns), worst from lane 7's texel request into
       ``u_cache1``'s lane side. Shift-mode output hold at FF -3.2 ps on
       lane 2's link data, 12 of 229 endpoints. Func hold and every other
       mode and corner pass.
   * - electrical
     - pass (the check fails only on its old pending row)
     - 60 min
     - 13 of 14 items; ``pose_valid`` now has its buffer
   * - corners, parasitics
     - pass
     - 60 min
     - 11 and 3 items
   * - sdc, constrained, exceptions
     - pass
     - 2 h 33 min
     - 22, 19 and 3 items, in the same group as slack, whose clock audit
       of each mode at SS took most of the time
   * - clocks
     - pass
     - 2 h 33 min
     - 22 of 22 items
   * - drc
     - pass
     - 41 min
     - 3 of 3 items on 563 of the die's 2,813 windows; 475,378 markers lie
       in 17 rules that stock blocks break too and are not judged
   * - lvs
     - pass
     - 14 min
     - 7 of 7 items; a first try beside three other groups was stopped by
       the watchdog
   * - ir, power
     - pass
     - 41 min
     - IR drop 1.16% (8.1 mV) against 2%; 312.6 mW over the load window,
       of which 283.9 mW in the banks and lanes by their views
   * - equiv, structure, size
     - pass
     - 3 min
     - 6, 7 and 2 items
   * - crossings, gatesim
     - pass
     - 6 and 12 min
     - 11 and 24 items
   * - levels
     - pass (the check fails only on its old pending row)
     - 1 min
     - the lane's run of this session on the same GDS and RTL
   * - goals
     - open
     -
     - the locked goal states the P = 2 figure
   * - placement, grid, macros
     - pass
     - 5 to 18 min
     - 4, 7 and 11 items; antenna is N/A, the kit has no antenna rules
   * - routing
     - not run to its end
     -
     - a first try was stopped by the watchdog, and the machine was
       replaced during the second; the same layout, rebuilt, was stopped
       again once run 38 replaced it
   * - rtl
     - pass
     - 12 min
     - 7 of 7 items; 122 of 84,393 compare points (the tile answers' ``w``
       words) rest on 20,000 random cycles

Sign-off reads the top better than the flow's own timing (-36.3 ps setup
at SS and -27.4 ps shift hold at FF in the ECO's timing of every mode). It
extracts the layout again and takes another register for the shift mode's
mean clock.

Project's own checks
--------------------

``make link-check clock-check flat-timing power-check`` ran on the same
build:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - link
     - pass
     - every link within 714 +- 70 ps, worst -17.6 ps at SS and -9.6 ps
       at FF at the top's pins, -15.7 to +17.3 ps in the lane alone
   * - clocks
     - fail
     - top insertion 695.1 ps against 650, skew 104.9 ps within the top
       (100.0 at FF) and 147.4 ps across levels (145.2 at FF); the lanes
       pass (insertion 585.5 to 641.3 ps in the flat top, 37.8 ps skew);
       forwarded clocks 706.8 to 751.4 ps at SS
   * - flat timing
     - fail
     - setup -36.3 ps at SS (564 endpoints, TNS -5.25 ns), -32.6 ps out of
       lane 7 and -24.6 ps into lane 2; hold met at SS and FF (+4.2 ps at
       FF), setup met at FF
   * - power
     - fail
     - idle 11.69 mW against 75.31 mW of load at TT, 15.5% against 15%
   * - SLVT share
     - pass
     - 14.8% of the whole design (top 22.0%, lane 9.7%)

CI
--

A dry run of ``.ci/run`` on a clean clone of commit ``ab34675``, with an
empty home, passed 13 of 13 steps in 31 minutes. The flow reproduced run
36 (-36.3 ps after the ECO), and the equivalence of the final top passed in
55 s.

Not run on this layout: the sign-off command's lock, design, bench,
coverage and mutant checks (CI runs them on every landing and passed them
on commit ``ab34675``), faults and record.
