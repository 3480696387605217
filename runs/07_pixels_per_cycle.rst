Run 07: cell counts at both values of P, and the choice of P = 1
================================================================

``make counts`` synthesized both levels at P = 1 and, from a copy of the RTL
with every ``PIXELS`` default set to 2, at P = 2. The RTL is that of commit
``8383f3c``, which holds the frame sequencing and register changes of this
round.

.. list-table::
   :header-rows: 1

   * - Level
     - P = 1 cells
     - P = 2 cells
     - P = 1 area
     - P = 2 area
   * - ``lsr_lane``
     - 20,475
     - 23,638
     - 4,219 um2
     - 4,762 um2
   * - ``meaford_lsr`` (lanes and banks as macros)
     - 92,047
     - 117,266
     - 13,665 um2
     - 17,015 um2
   * - Whole design, eight lanes and the top
     - 255,847
     - 306,370
     -
     -

At P = 2 the top is 7,266 cells over the 110,000 that one level may have, and
the whole design is 34,000 cells further from 272,000 than at P = 1. The RTL
is therefore set to P = 1. The placed counts of run 06 (the top grew from
110,604 to 185,332 cells with taps, fill of the repair and buffers) show that
both totals will rise at placement, which does not change the choice.

At P = 1 a lane needs 30,720 busy cycles for a slice without conflicts. The
throughput goal of 18,432 cycles is the P = 2 figure (15,360 plus 20%), so
it is listed as open in ``signoff/pending`` with the reason that it states the
P = 2 goal. The equivalent goal at P = 1 is 36,864 cycles.
