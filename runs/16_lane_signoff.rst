Run 16: the lane's whole sign-off on its final layout
=====================================================

The lane was rebuilt from floorplan to GDS, views and final timing on commit
``61713b8`` (lane RTL of ``8383f3c``, P = 1) with 4 threads, which took 3 minutes
34 seconds, and then given one whole sign-off run with 4 cores. The flow's
figures are those of run 09, because only the name of one cell changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - The flow's final report
     - Sign-off
   * - Setup at SS, func
     - +15.7 ps
     - +25.6 ps at registers, +18.0 ps at outputs
   * - Hold, SS and FF
     - +25.2 ps, +8.9 ps
     - +25.2 ps, +8.8 ps
   * - core_clk at the registers, SS
     - 258.5 to 296.4 ps
     -
   * - Link data and valid against 714 ps, SS and FF
     - -15.7 to +17.3 ps, -8.0 to +6.1 ps
     -
   * - Cells
     - 24,526 final
     - 20,469 synthesized

Three faults were found and fixed on the way:

* The link's clock buffer and the net that it drives were both named
  ``link_clock_leaf``, so every check that reads the final netlist (rtl,
  structure, crossings, equiv) stopped with ``Cannot add cell
  `\link_clock_leaf' because a signal with the same name was already
  created``. The buffer is now ``link_clock_buffer``. The clash came with
  the last clock fix of run 09, after that run's whole sign-off.
* The gate-level run of ``reset_all`` from an all-ones start failed on both
  netlists with ``memory: read of fffffffff0 outside every plane`` at
  1.31 ns. That run starts with every reset released, and the resets are
  low only for the first nanosecond. A pin that is low from power-up sets
  the synchronizer only at the first noc_clk edge, so the fetcher still
  drives its power-up read address when the testbench's memory looks at it.
  The memory now holds ARREADY low and judges nothing on the read address
  channel until the pin has been low at two noc_clk edges, and it judges
  every handshake after that as before. Both netlists then passed the run
  from all ones and from a random start. A copy of the fetcher whose noc
  reset leaves ARVALID set still failed it, at 23.3 ns, the first read
  after the first real reset.
* The reason given for the unread ``ctl_src_width[11]`` named half the
  width less one, while the lane clamps CbCr columns at ``SRC_WIDTH/2 - 2``.
  The three reasons for unread lane inputs were checked against the RTL and
  hold: the lane starts a frame and counts slices from
  ``ctl_out_rows[11:5]``, its clamp limits keep bits 10:0 and 9:0 of two
  differences, and the tile setup's X, Y and W leave the pose unit with two
  zero low bits, which the tile table drops.

Verdicts of the whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or note
   * - design, size, structure, placement, grid, routing
     - pass
     - 20,469 of 46,000 planned cells, 12 unread inputs listed
   * - equiv, rtl
     - pass
     - compared with ``scan_en`` at 0; 35 of 30,136 points of the divider's
       multiplier rest on 20,000 random cycles
   * - crossings
     - pass
     - the test-mode reset bypass is listed and not verified
   * - lvs
     - pass
     - the kit has no LVS deck, so wiring was traced to the cells' pins
   * - corners, parasitics, slack, electrical
     - pass
     - see the table above
   * - clocks, sdc, constrained, exceptions
     - pass
     - the link's multicycle path rests on the testbench's
       ``link_update_phase`` assertion
   * - coverage, bench
     - pass
     - every run on the RTL
   * - power
     - pass
     - 4.13 mW over the workload's load window (2.57 internal, 1.50
       switching, 0.06 leakage)
   * - ir
     - pass
     - 0.18% on VDD and 0.17% on VSS against 1%
   * - drc
     - pass
     - 36 of 80 windows, with 18,301 markers in 13 rules that stock blocks
       also break, which are not judged
   * - antenna, macros, rebuilt, frozen
     - not applicable
     -
   * - lock
     - not applicable
     - no locked copy beside the checkout that ran

The run has no verdict. It was stopped after about two and a half hours,
before gatesim, mutants, goals and levels had ended, with 86 of its 88
gate-level runs passed and none failed. ``reset_all`` passed from all ones
on both netlists when run alone from the same builds. The lane's mutants
passed in CI afterwards (run 17, both draws at or above their bars). The
whole run has to be repeated, with ``--record``, on a machine left to it.
