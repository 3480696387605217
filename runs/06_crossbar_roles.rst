Run 06: top placement with one held word per lane and role
==========================================================

Run 05 missed 714 ps by 1,169 ps, and 480 of the 500 worst endpoints were
in the crossbar's request planner. The crossbar then kept a held word for
every lane and bank (12,288 flip-flops an eye) and chose quad bytes from all
24 of them. The held state was cut to one 32-bit quarter per lane and role
(plane, row parity and quarter parity, eight roles), each with a tag, and
each bank picks the quarter once for all four lanes.

This run is the first whole ``make ci`` from an empty build folder, on commit
``1039552``, with 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Top cells, synthesized
     - 121,122
     - 110,604
   * - Top cells, placed
     - 189,248
     - 185,332
   * - Top WNS at SS, placed
     - -1,169.4 ps
     - -880.0 ps
   * - Top TNS at SS, placed
     - -3,752.9 ns
     - -1,187.0 ns
   * - Lane WNS at SS, placed
     - 0.0 ps
     - 0.0 ps

The top is still 604 cells over 110,000 at P = 2, and the planner and
arbitration paths still set the slack. The next step is another pipeline
stage in the planner, which keeps the texel latency at 8 cycles only if the
return stage loses one, or P = 1. Hold was not repaired at placement
(-180 ps) and is left to the clock tree stage, which was not run.
