Run 08: top placement at P = 1, and the crossbar planner
========================================================

At P = 1 the top was placed 15 times while long paths were taken out of the
RTL. The first runs (08a) used the flow of commit ``8383f3c``, which kept the
850 um die. The later ones (08b) used the 962 um die and scan stitching of
the first full pass (run 10), which moved placement-only results by 50 to 90
ps between otherwise equal runs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS at SS
     - TNS
     - Failing endpoints
     - Cells synthesized / placed
   * - 08a, first
     - commit ``8383f3c``
     - -448.6 ps
     - -355.4 ns
     - 3,301
     - 87,790 / 151,210
   * - 08a, best
     - pose, fetcher and crossbar changes
     - -216.0 ps
     - -63.8 ns
     - 892
     - 93,056 / 114,753
   * - 08b, baseline
     - commit ``8383f3c``
     - -177.3 ps
     - -52.4 ns
     - 989
     - 87,919 / 108,514
   * - 08b, kept
     - commit ``81a3a3f``
     - -233.9 ps
     - -43.7 ns
     - 700
     - 87,445 / 110,887

The pose unit's rotating pick (20 levels, with adders in the loop), the
fetcher's table pick (bound, compare, rotate and pick in one cycle), the
retire bound, the OR of eight slice pulses and the repeat count add were
each on the failing list. They were rebuilt as one-hot picks over masks, or
given a register ahead of the pick, and all left the list. These changes
were kept (commit ``81a3a3f``).

The 20 worst paths of every run are in the crossbar's request planner
(``row_cache_lane``, 20 to 24 cells from the source register, the queue
entries or the lane inputs to ``part_want`` and the bank address). A
restructured crossbar was tried: a queue output register, banks driven
straight from the grant, quarters and pair compares worked out a cycle
early. It passed the crossbar unit bench and the latency check, and gained
85 ps on the 850 um die, but lost 91 ps against the baseline on the wider die
because the grant-to-bank wire became the limit (-238 ps against -109 ps
with the bank's address register). It was not kept.

What remains needs a two-stage planner with lookahead inside the five top
cycles of the texel latency. A sixth cycle would break the specification's
8-cycle limit. The top's setup stays open in ``signoff/pending``.

Two further observations, not acted on in this run: the repair leaves
INVx1 and BUFx2 cells driving 13 to 24 fF with 150 to 290 ps of slew on the
worst paths, and ``scan_in`` to the lanes' first scan flip-flops is timed in
functional mode, where ``scan_en`` is 0 (-122 ps).
