Run 15: first whole sign-off run of the top, stopped by memory
==============================================================

The top was rebuilt to GDS from an empty build folder on commit ``02c891b``
(RTL of ``81a3a3f``, 4 threads, 4 for detailed routing). Its figures match
run 12 exactly: placed -233.9 ps, routed and extracted -677.8 ps at SS, hold
-5.8 ps, registers 568.7 to 781.2 ps. The GDS took 7 minutes. The sign-off
command then ran whole on it with 3 cores. It was stopped after 89 minutes
by a watchdog of the project's run, when the machine had less than 2.5 GB
free: the command's own process held 20 GB and the typical corner's timing
another 11 GB, beside two layout runs and the lane's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
     - What it found
   * - lock, size, design
     - pass
     - 0 to 182 s
     -
   * - structure
     - open
     - 216 s
     - 14 constant outputs and 17 unread inputs not listed
   * - antenna
     - pass
     - 376 s
     - the kit has no antenna rules; the pending row was stale
   * - equiv
     - open
     - 844 s
     - 22 of 9,464 macro inputs differ from the synthesized netlist, all
       lane ``scan_in`` pins
   * - bench
     - pass
     - 1,941 s
     - 16 of 16 items
   * - coverage
     - pass
     - 3,644 s
     -
   * - crossings
     - fail
     - 3,719 s
     - ``scan_out[14]`` and ``scan_out[15]`` take the last flip-flops of the
       ``hclk`` and ``noc_clk`` chains against ``core_clk``

The checks that were not reached are gatesim, mutants, rtl, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and levels.

What followed, each on the same layout:

* The constant outputs (``ahb_hresp``, the low address bits and the fixed
  ARLEN, ARSIZE and ARBURST bits) and the unread inputs (``ahb_haddr[1:0]``,
  ``ahb_hsize``, ``ahb_htrans[0]``, the reserved token bits 19:12 and 31:30,
  ``axi_rresp[0]``) are listed under ``[[allow]]`` with the interface's
  reason. ``--only structure`` then passes 7 of 8 items, the eighth being the
  stale pending row.
* Each scan port is now budgeted on the clock of its chain (chains 14 and 15
  are on ``hclk`` and ``noc_clk``). An early run on the placed top passes
  sdc, constrained and exceptions with these constraints. Crossings was not
  run again.
* The stitching rewires the lanes' ``scan_in`` pins after placement, and the
  command's ``[[inserted]]`` takes only top ports: ``u_lane*/scan_in*`` is
  refused with "matches no port of the final netlist". The project's own
  equivalence check, which leaves those pins open in both netlists, stands
  in and runs in CI.

A whole run of the top needs the machine to itself, and more memory than
the 36 GB measured at 90,000 cells, because the top now synthesizes to about
98,000 cells.
