Run 36: timing ECO on the routed top
====================================

Run 35's top missed setup by 61.9 ps at SS once routed (TNS -6.7 ns). The
route stage's own repair had stopped after four rounds, since each round
had to gain 0.2% of the period. The layout tool's report of failing paths
on that layout shows two causes on the worst paths, the bank read data into
the return units' held registers:

* Skew of -60 to -85 ps. The bank's clock and the held registers' clock
  part near the root of the tree, so of the 5% derates on about 600 ps of
  insertion the reconvergence credit gives back only 8 to 33 ps.
* Wire delay of 176 to 200 ps over 200 to 250 um, about 1,150 ps/mm,
  where the best layer and repeaters would take about 330 ps/mm.

The flow now has a timing ECO stage (``5_eco``) between routing and
finish. It loads the routed top at SS and FF, extracts, and runs the
routed repair in up to six rounds that are each routed and extracted
again, and that are kept for any gain. Port buffers are held through it.
On the shift-mode hold at the link ports, see below.

Trials on run 35's routed layout
--------------------------------

Each trial started from run 35's ``5_route.odb`` (commit ``b06a293``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Hold
     - Result
   * - A: functional mode at SS and FF, 6 rounds for any gain, 4 threads
     - -31.5 ps, TNS -3.3 ns
     - +10.1 ps
     - the stage's form, kept
   * - B: every mode at SS and FF, link buffers and wires held
     - -57.1 ps
     - -27.4 ps, shift at FF
     - the link ports can't be repaired behind held buffers
   * - E: every mode, link data nets freed for hold repair
     - -36.3 ps
     - -27.4 ps, shift at FF
     - the hold repair put in no buffer on the link ports
   * - G: one pad buffer a round on every link port that missed shift hold
     - -89.4 ps, TNS -12.3 ns
     - -19.0 ps
     - the data moved up to 105 ps from their clock and broke link setup
   * - H3: pads counted from the routed timing, data within 58 ps of the
       clock
     - -33.4 ps, on the link data ports
     - -8.0 ps, shift at FF on five tx*_clk ports
     - link setup at SS broken on 128 ports
   * - H5: pads only on whole links (clock and data together) under the
       clock's ceiling
     - not repaired
     - -15.8 ps, shift at FF
     - link setup at SS -1.6 ps on lanes 1 to 3, taken out
   * - D: the route stage with wider rules for long late nets
     - -190.3 ps on the repaired global routes
     -
     - the same figure as without, not kept
   * - H4: H3 with the repair's price of period raised from 20 to 30
     - the same rounds as H3
     -
     - not kept

Run 36 is the flow of commit ``ab34675`` at the default threads (6, and 8
for detailed routing), from run 35's placement, tree and routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35 (routed)
     - Run 36 (after the ECO)
   * - Setup at SS
     - -61.9 ps, TNS -6.7 ns
     - -36.3 ps, TNS -4.9 ns
   * - Setup at FF
     - +26.5 ps
     - +26.5 ps
   * - Hold at SS / FF
     - +12.0 / +10.1 ps
     - +12.0 / +10.0 ps
   * - Cells
     - 141,236
     - 141,236
   * - DRC and antenna violations
     - 0 / 0
     - 0 / 0

The repair's rounds gave -47.4, -36.6 and -36.3 ps, and round 5 was undone
for too little gain. Trial A, the same script on 4 threads, reached
-31.5 ps, so the thread count moves the result by about 5 ps.

Shift hold at the link ports
----------------------------

In shift mode the tester samples every port on the top's mean clock, and
the locked port limits allow no positive minimum output delay. At FF the
mean register of the top takes its clock at 398.9 ps, so a link port must
switch after 407 ps. The lanes' link registers lead that. On run 35 the
data and valid ports missed by 5.1 to 27.4 ps (lanes 5 and 2), and the
forwarded clock ports, which are plain outputs in shift, by up to 24 ps.
The same ports must meet two functional limits at SS: the forwarded clock
at most 760 ps (740 ps in the flow), and the data within their window from
that clock, whose setup at SS passes by only 3 to 4 ps.

A pad buffer gave 12 ps of hold at FF for 30 to 32 ps of delay at SS. A
forwarded clock port whose path takes 1.87 times as long at SS as at FF
can't reach 407 ps at FF and stay under 740 ps at SS (740 / 1.87 = 396 ps),
so pads can't close it, and pads on the data alone break the link's setup.
The cure lies in the tree. After routing the top's registers take their
clock at 590 to 695 ps at SS and the lanes' registers at 572 to 628 ps, and
the top's registers alone set the mean that the tester's budget counts
from. The miss stays open.

Not checked by these trials: the sign-off command, which judged run 36's
layout in run 37.
