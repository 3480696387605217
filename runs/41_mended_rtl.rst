Runs 40 and 41: the mended RTL laid out again
=============================================

Six faults of the RTL were found in simulation of commit ``2b09caf`` and
mended, each with a test of the project's testbench that fails on that
commit and passes after the mend (Meaford-LSR verification plan, Tests).
Shift mode now times the lanes at the full 5% of on-chip variation, the
top's scan chains are simulated, and the locked limits were taken again.
The changes touch only the top's RTL, so the lane's layout, netlist and
views are those of run 38, and the top was laid out again from synthesis.
Run 40 is the flow on the RTL before the last mend (the fetcher's one
retimed noc reset, commit ``6dbdf2e``); run 41 is the flow on this
commit's RTL, constraints and flow, and everything signed off below is run
41's. Figures at SS unless noted.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test
   * - A top built with ``PIXELS`` = 2 kept its lanes at 1
     - both levels take P from the macro ``LSR_PIXELS``, and a top whose
       ``PIXELS`` differs stops at elaboration (a parameter passed to a
       hardened lane stopped the lane's own gate-level runs)
     - ``full_rate`` in ``make unit-top-pixels``
   * - The first output row read source rows beyond the ring's first 32
       substituted
     - the retire bound starts each frame at the first output row's rows,
       found from the pose sample at frame start
     - ``first_rows``
   * - A core reset alone lost the decoder's tokens
     - the newest tag and row counts of each eye are cleared only by both
       resets together
     - ``reset_tokens``
   * - Substitution ran the links at a third of their rate
     - a pipelined engine that starts one request a cycle for the eye, a
       kept result in each lane side, and the repeat count passed as rows
       a cycle
     - ``late_rows``
   * - ``axi_arvalid`` could stay high until the second edge of a power-up
       reset
     - the address valid is on the free noc clock
     - ``power_up``, and the memory model's first-edge check
   * - A reset of another domain qualified loads of state that it did not
       clear
     - each such reset is retimed by two flip-flops in the loading domain
       before it qualifies a load or opens a gate
     - ``make reset-load-check``, a structural check of both levels

Each test was seen to fail on the RTL before its mend: ``full_rate`` with
REPEATS at 584,508 and 662,354 empty link periods, ``first_rows`` with
9,294 wrong pixels, ``reset_tokens`` with every pixel 0 after the reset,
``late_rows`` with the slowest link busy for 149.2 us against 92 us,
``power_up`` at 9 of 30 random starts, and the reset load check with 111
groups of state on ``2b09caf``, among them the four loads that the fault
report names.

Checks of the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Unit benches
     - pass (coordinate generator, lane, register unit 1,363 and 419,
       cache 11, fetcher 16 at seeds 1 to 3, the P = 2 top)
   * - Four-state reset check, texel latency, copy merge self-test
     - pass (latency 8 cycles, 1,640 quads), 12 of 12
   * - Reset load check
     - pass at both levels; the top has 95 groups that only their own
       domain's reset reaches, which the check does not judge
   * - Sign-off design, bench, coverage
     - pass: 14, 17 and 3 items, twelve runs in 52 s
   * - Sign-off mutants
     - 25 of 30 over all modules against 26 with the first testbench, the
       control bar met; 26 of 30 and 16 of 20 once ``crossbar_gaps`` was
       added (commit 82f2a8c), which passes both bars

Flow
----

6 threads, 8 for detailed routing, from run 38's lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 39
     - Run 40
     - Run 41
   * - Cells synthesized
     - 101,948
     - 101,073
     - 101,417
   * - Placed
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - After the tree (SLVT share)
     - -60.5 ps
     - -26.8 ps (12.1%)
     - -37.6 ps (20.8%)
   * - Global route, repaired
     - 
     - -182.7 ps, TNS -9.35 ns
     - -236.6 ps, TNS -39.57 ns
   * - Routed and extracted
     - -93.7 ps
     - -79.6 ps, TNS -5.13 ns
     - -162.4 ps, TNS -26.48 ns
   * - After the two repair passes
     - -10.7 ps
     - -19.2 ps, TNS -0.74 ns
     - -59.1 ps, TNS -19.38 ns
   * - After the gate step and the last pass
     - 0.0 ps
     - -9.7 ps, TNS -0.06 ns
     - -59.0 ps, TNS -17.69 ns
   * - Final hold, SS and FF
     - +10.9, +10.1 ps
     - +10.1 ps
     - +11.0, +10.0 ps
   * - Final cells, SLVT share of the top
     - 141,069, 23.8%
     - 141,168, 25.8%
     - 142,728, 25.1%
   * - Overflow, router DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Run 41's misses after the ECO lie in bank reads of the cache of eye 1 into
the held registers of its return unit 3 (over 300 of the 500 worst
endpoints) and in those registers' paths into the quad registers. The
worst path leaves bank 16 at 619.8 ps on the clock, takes 239.8 ps in the
bank and about 160 ps in three inverters of a long wire, and is captured
at 543 ps on the held register's clock, which comes through the lane
side's gate and a gate of its own. Delaying that gate in the ECO's gate
step made setup worse (-59.1 to -59.4 ps), since the held registers also
launch the quad paths. Run 40's placement of the same unit met within
-9.7 ps with the same flow, and its tree stage spent 12.1% of the cells
on SLVT against run 41's 20.8%. Neither cause was tried in a run of its
own.

The final top is proved equal to its RTL in 119 s. A copy of the
fetcher's gate takes an enable that repair rebuilt, and the equivalence
checker then paired none of the twenty gate copies in the last step; the
copy merge now also writes the netlist with that enable taken from the
original's net, once it has proved the two equal, and the last step
compares that netlist (commits ``df9f09e`` and ``5f27e89``).

Project's own checks
--------------------

``make own-checks``, ``make slvt-check``, ``make scan-check`` and the
other steps of ``make ci`` on run 41's build:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - link
     - pass
     - every link within 714 +- 70 ps, worst -17.8 ps at SS and -9.6 ps at
       FF at the top's pins; the lane alone +17.3 and -8.0 ps
   * - clocks
     - fail
     - top insertion 683.2 ps against 650; skew 122.5 ps within the top
       (105.2 at FF) and 149.4 ps across levels (144.9 at FF); the lane
       passes; forwarded clocks 692.9 to 741.8 ps at SS
   * - flat timing
     - fail
     - setup -59.0 ps at SS (1,063 endpoints, TNS -17.92 ns), the flow's
       misses; hold at SS and setup and hold at FF pass, so run 39's hold
       miss on ``scan_in[13]`` is gone
   * - power
     - fail
     - idle 11.539 mW against 75.661 mW of load at TT, 15.3% against 15%
       (run 39: 14.6%)
   * - reset loads
     - pass
     - both levels and the self-tests
   * - SLVT share
     - pass
     - 16.2% of the whole design's cells, the top 25.1%
   * - scan shift
     - pass
     - the lane's four chains and the top's sixteen
   * - floorplan, copy merge self-test, flow figures
     - pass
     - the flow's setup row is listed as open
   * - equivalence
     - pass
     - the top in 119 s, the lane in 30 s

Sign-off
--------

The lane's whole run on this commit's RTL and run 41's lane ends in
SIGNOFF PASS (27 checks; mutants 2 of 2 items, in 7,385 s). The flow wrote
the lane's GDS a second time when the top was built, with the same
geometry and new time stamps (1,672 bytes differ, all in the stamps); the
copy that the lane's run judged (md5 ``aea7e13d``) was put back in its
place before the top's drc and levels ran, and the top's own GDS (md5
``ecb619f6``) holds the geometry of the other.

The top's checks ran in groups on run 41's layout (signoff 1.6d), each with
its own output folder, ordered by memory; none was stopped by the kernel.
A first try of the drc group, started beside four others, was stopped by
hand at 6 GB of free memory and run again later. The groups that had no
verdict then (sdc with constrained, exceptions and clocks, ir, drc, lvs)
and the RTL checks with the testbench of commit 82f2a8c ran in a later
session on the same build, with the lane GDS that the lane's run judged.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - slack
     - open
     - 98 min
     - 37 of 39 items. Func setup at SS -54.6 ps at 583 of 61,951
       endpoints (8.891 ns in all), worst from bank 1 of eye 1 into
       ``u_cache1.g_return[3]``'s held registers. Output hold in shift mode
       at FF -17.2 ps at 64 of 229 endpoints (0.673 ns, worst
       ``tx4_data[14]``), since the lanes now carry 5% there; the link nets
       are held against repair, so the flow did not mend it. Hold in the
       functional mode passes at every corner
   * - electrical, corners, parasitics
     - pass
     - 98 min
     - 13, 11 and 3 items, in the group of slack
   * - design, bench, coverage
     - pass
     - 14 min
     - 14, 17 and 3 items
   * - mutants
     - pass
     - 44 min
     - 26 of 30 over all modules and 16 of 20 in control logic with the
       testbench of commit 82f2a8c, whose ``crossbar_gaps`` catches a held
       quad bit inverted while lane 4's return unit is idle; the testbench
       of the first run caught 25 of 30 (83.3% against 85%)
   * - crossings, gatesim
     - pass
     - 86 min
     - 11 and 24 items
   * - routing
     - pass
     - 63 min
     - 6 items, 2.76 m of wire
   * - placement, grid, macros, equiv, structure, size, lock
     - pass
     - 22 min
     - 4, 7, 11, 6, 7, 2 and 2 items
   * - levels, goals
     - pass
     - 6 min
     - the lane's run found and passed; 30,892 busy cycles against 36,864,
       with the bench in the same run
   * - ir
     - pass
     - 76 min
     - 1.17% on VSS (8.18 mV, at bank 3 of eye 1) and 1.16% on VDD
       (8.09 mV, at bank 20 of eye 1) against 2%, from the 342 bump points
       of each rail
   * - drc
     - pass
     - 152 min
     - 3 of 3 items on 563 of the die's 2,813 windows; the GDS holds every
       wire, via, pin and cell of the database; 477,948 markers in the 17
       rules that stock blocks break too, which the check does not judge
   * - lvs
     - pass
     - 21 min
     - 7 of 7 items; the kit has no LVS deck, so metal and vias were traced
       to the cells' pins (0 opens in 150,617 nets, 0 shorts, all 624 ports
       labelled), the lanes to their pins and the banks taken as their LEF
       pins; 30 GB at its peak
   * - faults
     - not applicable
     - 
     - no fault list
   * - sdc, constrained, exceptions
     - pass
     - 225 min
     - 22, 19 and 3 items; 124,350 timed endpoints, 20 exceptions over
       2,757 endpoints, one multicycle path
   * - clocks
     - open
     - 225 min
     - 20 of 22 items. One clock pin is over the 60 ps slew limit at TT in
       both modes, 61.976 ps at ``u_cache1.g_return[2].u_return.desc_data[1]``,
       the only load of a leaf buffer that stands 54 um from it; tree
       structure and port skew pass in both modes. The group passed on run
       39's layout. Its audit of each mode took 85 and 49 min
   * - record
     - not run
     - 
     - the record of the top's figures needs a whole run
