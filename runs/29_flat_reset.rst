Run 29: the core reset in flat timing
=====================================

Flat timing (``make flat-timing``) ran at SS and FF on a copy of the build
of commit ``b7b5962``, whose top and lane are the layout of CI run 27. Each
corner took 27 s on 3 threads. Further sessions on the same build timed the
lane alone and the top with the lanes' timing models, to see where the two
levels put the reset. A second run of flat timing on commit ``780eca8``, which
changes only documents, gave the same figures.

::

   flat: setup at SS: WNS -134.5 ps, TNS -9408.3 ps, 449 failing endpoints, worst path -134.5 ps from core_rst_n to u_lane0/u_reset_sync.u_select/A2
   flat: hold at SS: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat: setup at FF: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat: hold at FF: WNS -16.2 ps, TNS -23.2 ps, 2 failing endpoints, worst path -16.2 ps from scan_in[4] to ctl_out_rows[24]$_SDFFE_PP0P_/SI

What flat timing times
----------------------

Flat timing reads the top's constraints only, so every path from
``core_rst_n`` takes the top's bound of 714 ps, with clock latency ignored,
to whatever it reaches. It reaches 33 endpoints. On 22 of them, the reset
pins of the two flip-flops of each of the eleven synchronizers that it
feeds, the bound ends in a recovery check (required 743.2 ps, the flip-flop's
recovery time being -29.2 ps). The other 11 are the second input of each
synchronizer's output select (``u_select/A2``), which passes the raw reset
in test mode only. The case analysis of ``test_mode`` disables that input in
``func``, so the pin has no fanout, and the timer ends the reset's paths
there without a check margin (required 714.0 ps). The lane alone times its
own select input against its 300 ps bound in the same way (+106.4 ps).

The nine reset endpoints that fail are in lanes 0, 1 and 7, the lanes
farthest from the port at (476, 283) um. The pins of lanes 0 and 7 are 596
and 548 um away along the axes. The top's reset to lane 0 passes 14 cells
of timing repair, among them an ``INVx1``, a ``BUFx2`` of 88 ps and two
``INVx2`` of 70 to 74 ps, and reaches the lane's pin at 642 ps, about
1.1 ps/um. Inside the lane the reset crosses five hold buffers and an input
buffer (200 ps) to the synchronizer.

.. list-table::
   :header-rows: 1

   * - Lane
     - Release at the lane pin (ps)
     - Flat slack, synchronizer (ps)
     - Flat slack, select input (ps)
     - Slack at the pin, top with models (ps)
   * - 0
     - 642.0
     - -90.2
     - -134.5
     - +138.1
   * - 1
     - 617.0
     - -53.1
     - -103.9
     - +172.9
   * - 2
     - 382.8
     - +172.8
     - +119.5
     - +404.2
   * - 3
     - 260.2
     - +290.0
     - +237.8
     - +521.5
   * - 4
     - 215.5
     - +351.9
     - +293.2
     - +584.2
   * - 5
     - 290.8
     - +264.9
     - +207.9
     - +492.9
   * - 6
     - 468.7
     - +80.8
     - +38.7
     - +310.5
   * - 7
     - 638.5
     - -86.8
     - -131.8
     - +146.1

The top's own synchronizers pass with 468 to 689 ps to spare.

Diagnosis
---------

The miss is real. Every domain must leave reset two or three of its own
cycles after the pin rises (Meaford-LSR interface, Resets), which needs the
release at both flip-flops of each synchronizer within one core cycle. The
lane's synchronizer is the core domain's synchronizer for that lane, and the
top's bound is meant to reach it, with 300 ps of it inside the lane as for
``tx*_afull`` (Meaford-LSR timing constraints, Asynchronous inputs and
crossings). Flat timing applies the reset bounds of both levels as they are
meant, so it stays as it is.

The top alone passes because the lane's model holds the lane's bound as a
setup check against ``core_clk`` (about -66 ps at lane 0's slews), which
counts the lane's clock insertion at the synchronizer (234.5 to 274.7 ps
at SS in the lane alone) as time for the reset. That credit is the 228.3 ps
between the model's +138.1 ps and flat timing's -90.2 ps at lane 0. The
top's timing repair therefore never worked on this net.

The select inputs carry no requirement in ``func``, but both levels time
them, so they stay in the check. They need 44 ps more than the flip-flops.

Fix
---

The fix is in the top's layout: buffer ``core_rst_n`` to the lanes as a
repeated wire of strong buffers rather than the chain that repair left.
Lane 0 needs its release 134.5 ps earlier, lane 7 131.8 ps and lane 1
103.9 ps, to meet every endpoint as timed. To leave the lane its whole
300 ps, every lane pin needs the release by 414 ps, which takes 228 ps off
lane 0 and 55 ps off lane 6. At the 0.5 ps/um of the lane budget estimate,
596 um take about 300 ps. The top's own timing cannot see the need through
the lane's model, so the buffering must come either from a bound on the
top's share at the lanes' reset pins in the top's constraints, with its
reason, or from the top's layout scripts. Flat timing judges either. The
lane is not changed. Neither the fix nor a layout run was made here.

Other flat results
------------------

The other 440 failing setup endpoints at SS are data paths, led by lane 5's
quads (-100.3 ps) and lane 5's request into the cache (-64.7 ps), which
``signoff/pending`` lists with the top's routed timing.

The FF hold miss is on two scan inputs in ``func``, which are idle there. The
scan ports' budgets count from the mean arrival of ``core_clk`` at the
registers of the level. Flat timing takes the lanes' registers into that
mean, so the budgets start at a lane register (u_lane3, 324.0 ps at FF)
instead of the top's own reference (u_cache0, 358.6 ps at FF). The top with
the lanes' models gives the same two paths +18.4 and +27.6 ps. Flat
timing's port budgets thus differ from the top's by 34.6 ps at FF, and this
was not corrected here.

Not run
-------

No layout flow, sign-off run or TT corner. The fix above is an estimate
until a top flow with it has run and flat timing has passed on its result.
