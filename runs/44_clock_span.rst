Run 44: the top's register clock span narrowed in its timing ECO
================================================================

Run 43's layout left the top's registers 107.8 ps apart at SS (560.7 to
668.4 ps), against 98.0 ps on run 39's layout before the RTL mends and the
60 ps of the specification. Run 44 keeps run 41's RTL (commit
``6dbdf2e``), synthesis, floorplan, placement, tree and detailed routing,
and runs the top's timing ECO again on its routed database with two more
steps after the latest branches. The lane is run 38's, unchanged. Every
figure here is of run 44 unless it names another run; times at SS unless
noted.

Causes read from run 43's layout
--------------------------------

A timing session of run 43's final top at SS (the project's session
script, each lane linked to its netlist and parasitics) read:

.. list-table::
   :header-rows: 1

   * - End of the span
     - What set it
   * - Earliest registers
     - 979 of the top's 22,660 registers arrived under 575 ps, behind 124
       drivers, most of them clock gates of eight registers of
       ``u_cache1`` (``u_subst``, ``u_fill``) that the tree reaches first,
       from 560.7 ps. Their setup slack in and out was 28 to 65 ps and
       their hold slack 67 ps or more
   * - Latest registers
     - ``tile_rsp_coef[136]`` to ``[143]`` at 668.4 ps behind
       ``clockgate$_313``, an ICGx2 at LVT whose output came 78.7 ps after
       its input; then ``u_cache0.g_return[1]``'s held registers behind
       BUFx4 leaves of about 35 ps, themselves behind gates. The latest
       branch step tries buffers only, and its twelve trials ended there
   * - Banks
     - the earliest banks at 568.7 and 569.1 ps (banks 21 and 20 of eye
       1), whose reads miss setup by 15 ps: delaying their clocks would
       lose setup, so they stay where they are

Changes
-------

Two steps join ``flow/meaford_lsr/eco.tcl`` (Meaford-LSR plan, Timing ECO)
after the latest branch step. Each edit is a trial that is placed, routed
and extracted, and kept or taken back with its wires, as in the other
steps.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - Latest branches behind gates
     - tries, nearest first, the weak gates (ICGx1 to ICGx3, at ICGx4 SLVT)
       and the buffers behind a gate (at BUFx12f) above the latest
       register, up to 16 trials, kept on the same terms as the latest
       branch step. Only cells behind a gate are touched, since they
       toggle only while the gate is open and the idle window's power
       stood 0.03 mW under its bound on run 43's layout
   * - Earliest branches
     - finds each subtree whose registers all arrive under the latest
       arrival less 95 ps (run 39's 98.0 ps less 3 ps for what the checks'
       readings differ from the flow's) and that clocks no bank or lane,
       and puts a BUFx4 delay after its gate, or before its buffer where a
       gate feeds that buffer, earliest first, in passes until none is left.
       A trial is kept if the subtree's registers come later, the latest
       register does not, setup is no worse by 0.1 ps, TNS by no more than
       200 ps, and hold stays met

Flow
----

6 threads, 8 for routing, from run 41's routed database (``5_route``), in
the same order of steps as run 43 with the two above added.

.. list-table::
   :header-rows: 1

   * - Step of the ECO
     - Run 43
     - Run 44
   * - Up to the latest branch step
     - registers 560.7 to 668.4 ps, setup -58.9 ps
     - the same
   * - Latest branches behind gates
     - 
     - 3 of 11 trials kept (``clockgate$_313`` to ICGx4, two gated
       buffers to BUFx12f), then no weak cell was left above the latest
       register; registers up to 663.3 ps
   * - Earliest branches
     - 
     - 15 subtrees under 568.3 ps, 15 delays kept in one pass; registers
       567.0 to 663.3 ps; 8 registers left under the floor, the earliest
       at 567.0 ps (``u_cache1.u_subst.luma_inside[3]``)
   * - After the last repair pass and leakage recovery
     - -58.7 ps, TNS -13.04 ns
     - -58.7 ps, TNS -13.13 ns, 20,799 cells back on LVT
   * - Final hold, SS and FF
     - +11.1, +10.0 ps
     - +11.1, +10.1 ps
   * - Final cells, SLVT share of the top
     - 142,741, 10.6%
     - 142,761, 10.6%
   * - The top's registers, banks and lanes' registers at SS
     - within 107.8 ps
     - within 96.3 ps
   * - Router DRC, antenna
     - 0, 0
     - 0, 0

The stage took 687 s. Two earlier forms of the earliest branch step ran on
the same routed database and were not kept:

* The delay before the input of each gate, over run 43's latest branches
  (floor 573.4 ps, 71 subtrees). In one pass of 40 trials, 38 were kept,
  but the earliest register only moved from 560.7 to 560.1 ps, since 31
  subtrees were left untried. In passes until none was left, 101 of 114
  trials were kept and the earliest register ended at 559.6 ps: a delay
  before a gate's input moved its sibling gates on the same net up to
  1.4 ps earlier, and the 13 trials that did so were taken back. A delay
  there also runs in the idle window, since a gate's input toggles while
  the gate is shut; the form was dropped for that reason, and its power
  was not measured.
* The delay after each gate, over run 43's latest branches (latest at
  668.4 ps): 71 of 71 trials kept, registers 572.4 to 668.4 ps, but the
  own clock check then read 99.7 ps within the top at SS, from bank 21 at
  568.7 ps, since the latest register had not moved. Setup -58.7 ps, idle
  power 14.95%. The step behind the gates above was added for it.

Project's own checks
--------------------

On run 44's build:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures (run 43 in brackets)
   * - link
     - pass
     - worst -17.8 ps at SS and -9.6 ps at FF at the top's pins (the same)
   * - clocks
     - fail
     - top insertion 663.3 ps (668.4) against 650; skew 96.3 ps within
       the top (107.8) against 60, from ``u_cache1.u_subst.luma_inside[3]``
       to ``u_cache1.g_return[2].u_return.held[1][20]``; across levels
       108.2 ps (113.3) against 120, which passes; at FF 97.0 ps (97.0)
       within the top and 123.9 ps (123.9) across the levels, which
       misses by 3.9 ps: at FF the span runs from
       ``u_cache1.g_bank[15].u_bank.granted[3]`` at 367.5 ps to
       ``u_cache0.g_return[0].u_return.held[7][12]`` at 464.5 ps, neither
       of which the steps at SS move; forwarded clocks 714.2 to 741.8 ps
       at SS; the lane passes
   * - flat timing
     - fail
     - setup -58.7 ps at SS (-58.7), 884 endpoints (875), TNS -13.89 ns
       (-13.79), from bank 16 of eye 1 into
       ``u_cache1.g_return[3].u_return.held[4][18]``; hold at SS and setup
       and hold at FF pass
   * - power
     - pass
     - idle 11.282 mW (11.280) against 75.426 mW (75.409) of load at TT,
       14.96% (14.96%) against 15%
   * - SLVT share
     - pass
     - 10.1% of the whole design's cells (10.1%)
   * - equivalence of the top, scan shift of the top
     - pass
     - 56 s; 16 chains, each shifted 300 bits or more, 0 wrong
   * - routed figures
     - open
     - setup -58.7 ps, listed as ``flow.meaford_lsr.setup``; hold +10.1 ps;
       no overflow, router DRC or antenna violation

Sign-off
--------

signoff 1.6d. The lane's whole run
(``signoff run signoff/lsr_lane.toml -j 4``, with the project's build
folder) on this commit's RTL and on the lane GDS that the top holds (md5
``e1bdc7d3``) ends in SIGNOFF PASS, 27 checks in 66 min.

The top's checks ran in groups on run 44's layout, each with its own
output folder, up to four at a time, since a whole run of the top needs
more memory than the machine has. The verdict lines of every run are in
``runs/44_signoff_excerpt.txt``.


.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - slack
     - open
     - 58 min
     - 37 of 39 items. Func setup at SS -54.8 ps at 421 of 61,951
       endpoints (6.565 ns in all; run 43: -54.8 ps at 419, 6.459 ns),
       worst from bank 1 of eye 1 into ``u_cache1.g_return[3]``'s held
       registers. The links' output hold in shift mode at FF -5.5 ps at 31
       of 229 endpoints (0.066 ns in all, worst ``tx4_data[14]``; run 43:
       -5.2 ps at 22): the port budgets' reference register moved from
       ``u_fetch.u_table.row_mem[48][2]`` to
       ``u_cache0.u_subst.luma_select[24]`` once the earliest subtrees came
       later, which takes 0.3 ps. Hold in the functional mode passes at
       every corner
   * - electrical, corners, parasitics
     - pass
     - 58 min
     - 13, 11 and 3 items, in the group of slack
   * - clocks
     - pass on its own items
     - 154 min
     - 22 of 23 items: the tree in both modes, port skew at every corner
       and mode (core_clk 27.7 ps at SS against 35.7), and clock slew at TT
       35.7 ps at worst against 60 ps in both modes, no pin of 25,557
       over. The 23rd item failed only because ``signoff/pending`` still
       held the row for the clock slew miss of run 41, which nothing fails
       under now; the row is removed in this commit, and the check was not
       run again without it
   * - placement, grid, macros, equiv, structure, size, lock
     - pass
     - 12 min
     - 4, 7, 11, 6, 7, 2 and 2 items
   * - crossings, gatesim
     - pass
     - 29 min
     - 11 and 24 items
   * - levels, goals, bench
     - pass
     - 4 min
     - levels counts the lane's run above (1 item, run again once the
       levels row of ``signoff/pending`` was removed, which it asked for);
       30,892 busy cycles against 36,864; bench 17 items
   * - drc
     - pass
     - 69 min
     - 3 items, 563 windows, at 6 jobs
   * - ir, power
     - pass
     - 51 min
     - 1.17% on VSS (8.18 mV) and 1.16% on VDD (8.09 mV) against 2%;
       311.16 mW over the load window
   * - sdc, constrained, exceptions
     - pass
     - 162 min
     - 22, 19 and 3 items; 124,350 endpoints timed, 20 exceptions
   * - routing
     - pass
     - 39 min
     - 6 items: no open of 150,648 signal nets, no short, no rule
       violation, 2.76 m of wire
   * - lvs
     - pass
     - 16 min
     - 7 of 7 items (traced, no deck); 30 GB at its peak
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
