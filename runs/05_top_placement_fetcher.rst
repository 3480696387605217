Top placement with the row fetcher
==================================

The top was placed again from the second snapshot of the RTL (10:16, the
one that decides P in run 01), which has the row fetcher and a reworked
crossbar, with the same scripts as run 03. The lane's netlist, placement and
views were unchanged, byte for byte, so only the top was redone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (first snapshot)
     - This run
   * - Synthesized cells
     - 198,303
     - 115,188
   * - Registers (scan flip-flops after the swap)
     - 50,128
     - 24,712
   * - Cells after placement
     - 327,740
     - 189,248
   * - Utilization (cells, taps, macros)
     - 75.9%
     - 67.1%
   * - Setup WNS (ps)
     - -961.8
     - -1,169.4
   * - Setup TNS (ns)
     - -2,314.3
     - -3,752.9
   * - SLVT share (held to 24%)
     - 24.0%
     - 24.0%
   * - Placer's estimate, most crowded 1%
     - 1.51
     - 1.41
   * - Placement time (6 threads)
     - 391 s
     - 547 s

The top has half the registers of run 03 but is no faster: repair added
74,000 cells (7,240 buffers for slew and load, 15,275 for timing, the rest
sizing and tie cells) and could not close the request planning of the
crossbar. The 500 worst endpoints by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing ends listed
     - Worst (ps)
     - Depth
     - Startpoint
     - Endpoint
   * - ``u_cache0``
     - 480
     - -1,169.4
     - 41
     - ``g_lane[1].u_lane.u_queue.empty``
     - ``g_lane[1].u_lane.part_capture[1]``
   * - ``u_cache1``
     - 20
     - -989.8
     - 49
     - lane 7 pin ``tex_req_chroma_y[0]``
     - ``g_lane[3].u_lane.part_last``
   * - lane resets
     - 2
     - -62.7
     - 13
     - port ``core_rst_n``
     - lane 7 pin ``core_rst_n``

Both crossbar paths run through the planning of a request's parts
(``part_*``) in the same cycle in which the request or the queue's state
arrives, with 41 to 49 cells where about 16 fit in 714 ps. They need another
pipeline stage in ``row_cache_lane``, or the planning split over two
cycles, before placement can say more about wires. Synthesis agreed: it
missed the clock by 166 ps on ``g_lane[3].u_lane.part_key[37]``.

A second run of the final scripts (the layout tool's effort pinned, no
change to the steps) gave the same figures to the last digit, in 741 s on a
busier machine. The floorplan check gave 13 passes and one failure, the aspect ratio
(2.92:1), as in run 03. ``05_meaford_lsr_placed.png`` shows the placed top:
the cells' density over the die, the banks and the lanes.

Not done
--------

Neither the sign-off command's early run nor any run beyond placement was
made on this netlist. Scan chains are not stitched (24,698 scan flip-flops),
there is no clock tree and nothing is routed. Slack through the lanes and
banks rests on the lane's placed view and the bank's typical-only model, so
it is an estimate.
