Run 43: the top's timing ECO extended on run 41's routed layout
=================================================================

Run 41's layout of the mended RTL missed targets that run 39's met or came
closer to: idle power (15.3% against 15%), one register's clock slew at TT
(61.976 ps against 60 ps), the top's insertion (683.2 ps), its skew within
the top and across the levels (122.5 and 149.4 ps) and setup (-59.0 ps in
the flow, -54.6 ps in sign-off). Run 43 keeps run 41's RTL (commit
``6dbdf2e``), synthesis, floorplan, placement, tree and detailed routing,
and runs the top's timing ECO again on its routed database, with the steps
below added after the clock gate step. The lane is run 38's, unchanged.
Every figure here is of run 43 unless it names another run; times at SS
unless noted.

Causes found on run 41's layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause read from the layout
   * - Idle power
     - The idle window's standard-cell power is 7.37 mW of clock, 3.06 mW
       of registers and 1.11 mW of logic, of which 1.18 mW is leakage.
       Repair had put 35,846 of the top's cells on SLVT (25.1%), whose
       0.63 mW of leakage at TT is most of the top's; 18,045 of the
       32,147 SLVT cells that repair may touch had 40 ps of setup slack
       or more.
       The top's free tree, which runs in both windows, takes 4.54 mW
   * - Clock slew at TT
     - Leaf buffer ``clkbuf_leaf_4__033707_`` (BUFx12f) drives one register
       54 um away: 67.4 ps at SS, 62.0 ps at TT. The tree's cells are held
       against repair after the tree stage, and nothing measured clock
       slew after it
   * - Insertion, skew within the top
     - Routing took whole leaves of the tree up to 60 ps later than the
       placement estimate that the tree was balanced on: the top's
       registers at 565.5 to 623.1 ps after the tree, 560.6 to 682.6 ps
       routed. The latest registers hung from BUFx4 leaves
   * - Skew across the levels
     - The tree taps the lanes of eye 1 about 30 ps before those of eye 0:
       their registers at 533.7 to 582.5 ps against 562.4 to 620.4 ps in
       the clock check
   * - Setup
     - The worst path leaves bank 16 of eye 1 through a BUFx4 of the banks'
       branch that drives eight leaves at 74 ps of slew and 70 ps of delay,
       takes 239.8 ps in the bank and about 400 ps of gather logic over a
       long wire, and is captured at 517.5 ps on a branch of its own behind
       two gates; the launch and capture branches part at the third level
       of the tree, so 5% OCV applies to about 500 ps of each. 414 of the
       failing endpoints start at a bank, and the banks' own address paths
       have little room (13 endpoints under 20 ps), so the banks' clock
       can't simply come earlier

Changes
-------

The ECO stage (``flow/meaford_lsr/eco.tcl``, Meaford-LSR plan, Timing ECO)
gains five steps after the clock gate step. Each edit is a trial that is
placed, routed and extracted, and kept or taken back with its wires.

.. list-table::
   :header-rows: 1

   * - Step
     - For
     - What it does
   * - Launch branches
     - setup
     - tries each weak buffer behind a gate on the launch branch alone of
       the 500 worst missed endpoints at BUFx12f (20 trials), kept if setup
       gets better, hold stays met and the top's registers stay within the
       arrivals that they spanned
   * - Latest branches
     - insertion, skew within the top
     - tries the weak buffers above the latest register at BUFx12f, nearest
       first (12 trials), kept if the latest arrival comes earlier, the
       earliest does not, setup is no worse by 0.5 ps, TNS by 200 ps, and
       hold stays met
   * - Lanes of eye 1
     - skew across the levels, shift-mode link hold
     - puts a BUFx4 before the clock pin of each lane whose registers
       arrive under 590 ps at SS, kept if setup is no worse by 0.5 ps, TNS
       by 500 ps, and hold stays met
   * - Clock slew
     - clock slew at TT
     - moves the driver of each clock pin over 60 ps at SS next to its
       sinks, or upsizes it
   * - Leakage recovery
     - idle power
     - after the last repair pass, gives each SLVT cell outside the tree
       with over 100, 70, 50, 40, 30, 20 and then 15 ps of setup slack its
       LVT twin, and takes back each whose slack falls under 5 ps or whose
       nets reach over 300 ps of slew at SS

Flow
----

6 threads, 8 for routing, from run 41's routed database (``5_route``).

.. list-table::
   :header-rows: 1

   * - Step of the ECO
     - Run 41
     - Run 43
   * - Routed and extracted
     - -162.4 ps, TNS -26.48 ns
     - the same
   * - After the two repair passes and the gate step (14 gates delayed)
     - -59.1 ps, TNS -19.38 ns
     - the same
   * - After the launch step
     - 
     - -59.0 ps, TNS -14.11 ns, 14 of 20 buffers kept
   * - After the latest branches
     - 
     - registers 560.7 to 668.4 ps against 560.7 to 682.9 ps, 7 of 12
       buffers kept
   * - After the lanes of eye 1 and the clock slew step
     - 
     - -58.8 ps, TNS -14.53 ns, 4 lane delays, the far leaf moved 54 um
       (67.4 to 11.5 ps at SS)
   * - After the last repair pass and leakage recovery
     - -59.0 ps, TNS -17.69 ns
     - -58.7 ps, TNS -13.04 ns, 20,776 cells back on LVT (28 of them
       taken back again for slew)
   * - Final hold, SS and FF
     - +11.0, +10.0 ps
     - +11.1, +10.0 ps
   * - Final cells, SLVT share of the top
     - 142,728, 25.1%
     - 142,741, 10.6%
   * - Router DRC, antenna
     - 0, 0
     - 0, 0

The stage took 843 s. Three earlier forms of the steps ran on the same
routed database and were not kept:

* The launch step without the bound on the registers' arrivals and over
  the free tree as well, with leakage recovery down to 30 ps: the last
  repair pass then reached -49.0 ps (TNS -10.15 ns), but the upsized
  buffers near the root put the earliest register at 544.6 ps, 16 ps
  earlier, and widened the top's registers to 131.3 ps.
* With the bound, the latest branches ranked by their count of late
  registers (one kept) and delays for every lane under 600 ps (seven,
  two of them in eye 0 and two on lane 5): -58.9 ps in the flow, but flat
  setup read -61.7 ps from lane 5 into the cache of eye 1, insertion
  675.9 ps, skew 115.2 ps within the top and 120.8 ps across the levels,
  and idle power 15.06%.
* The steps as kept, but without the slew bound in leakage recovery: the
  flow's figures above, and sign-off's electrical check read three pins
  over the libraries' 320 ps slew limit at SS (up to 335.8 ps at
  ``load_slew61800/A``), behind two INVx1 that had gone to LVT. Its
  sign-off slack group read func setup at SS at -54.8 ps and the links'
  shift-mode hold at FF at -5.2 ps; its other groups were stopped for the
  layout with the bound.

Project's own checks
--------------------

``make own-checks``, ``make scan-check``, ``make slvt-check``, the top's
equivalence and ``make check-routed`` on run 43's build:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures (run 41 in brackets)
   * - link
     - pass
     - worst -17.8 ps at SS and -9.6 ps at FF at the top's pins (the same)
   * - clocks
     - fail
     - top insertion 668.4 ps (683.2) against 650; skew 107.8 ps within
       the top (122.5) against 60 and 113.3 ps across levels (149.4)
       against 120, which passes at SS; at FF 97.0 ps (105.2) and 123.9 ps
       (144.9), so the skew across levels misses there by 3.9 ps;
       forwarded clocks 714.3 to 741.8 ps at SS; the lane passes
   * - flat timing
     - fail
     - setup -58.7 ps at SS (-59.0), 875 endpoints (1,063), TNS
       -13.79 ns (-17.92); hold at SS and setup and hold at FF pass
   * - power
     - pass
     - idle 11.280 mW (11.539) against 75.409 mW (75.661) of load at TT,
       14.96% (15.25%) against 15%
   * - reset loads, scan shift, SLVT share
     - pass
     - SLVT 10.1% of the whole design's cells (16.2%)
   * - equivalence of the top
     - pass
     - 99 s
   * - routed figures
     - open
     - setup -58.7 ps, listed as ``flow.meaford_lsr.setup``; hold +10.0 ps

Sign-off
--------

signoff 1.6d. The lane's whole run on this commit's RTL and the lane GDS
that the top holds (md5 ``e1bdc7d3``, the same geometry as run 41's lane
GDS, now written without time stamps) ends in SIGNOFF PASS, 27 checks in
6,322 s. It was given the build folder by its absolute path, so its record
lists none of the layout's files, and the top's levels check finds no lane
run that judged this GDS (below).

The top's checks ran in groups on run 43's layout (GDS md5 ``92c1d7da``),
each with its own output folder. A first start of the groups, at 14:14,
ended when the disk filled (the output of the sign-off runs and a CI dry
run beside them), and every group then running was lost and started
again.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - slack
     - open
     - 61 min
     - 37 of 39 items. Func setup at SS -54.8 ps at 419 of 61,951
       endpoints (6.459 ns in all; run 41: -54.6 ps at 583, 8.891 ns),
       worst from bank 1 of eye 1 into ``u_cache1.g_return[3]``'s held
       registers. The links' output hold in shift mode at FF -5.2 ps at 22
       of 229 endpoints (0.058 ns in all, worst ``tx4_data[14]``; run 41:
       -17.2 ps at 64). Hold in the functional mode passes at every corner
   * - electrical, corners, parasitics
     - pass
     - 61 min
     - 13, 11 and 3 items, in the group of slack
   * - placement, grid, macros, equiv, structure, size, lock
     - pass
     - 13 min
     - 4, 7, 11, 6, 7, 2 and 2 items
   * - routing
     - pass
     - 46 min
     - 6 items, 2.76 m of wire, 0 router violations
   * - crossings, gatesim
     - pass
     - 56 min
     - 11 and 24 items
   * - goals, bench
     - pass
     - 3 min
     - 30,892 busy cycles against 36,864, with the bench (17 items) in the
       same run
   * - levels
     - fail
     - 1 min
     - no run of the lane's own has judged this GDS: the lane's run above
       does not record it
   * - lvs
     - pass
     - 14 min
     - 7 of 7 items (traced, no deck); 30 GB at its peak
   * - clocks, sdc, constrained, exceptions, drc, ir, power
     - not run
     - 
     - not started again after the disk filled, for want of time in the
       session; each takes over an hour
   * - design, coverage, mutants
     - not run on this layout
     - 
     - they read the RTL and the testbench alone, which are those of the
       run in the session of commit ``82f2a8c`` (pass; mutants 26 of 30
       and 16 of 20)
   * - faults, record
     - not applicable, not run
     - 
     - no fault list; the record needs a whole run

The first layout of the run, without the slew bound in leakage recovery,
ran the slack group to its end: func setup at SS -54.8 ps at 419 of 61,951
endpoints (6.459 ns in all, run 41: -54.6 ps at 583, 8.891 ns), the
links' shift-mode output hold at FF -5.2 ps at 22 of 229 endpoints
(0.058 ns, worst ``tx4_data[14]``; run 41: -17.2 ps at 64), corners and
parasitics pass, and electrical failed on three pins over 320 ps of slew
at SS, which the bound mends.
