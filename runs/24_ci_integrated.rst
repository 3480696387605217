Run 24: CI of the integrated top
================================

CI (``.ci/run``, with an empty home and an empty build folder, 6 threads
and 8 for detailed routing) ran on commit ``4c67c6a``, which holds the
merges of runs 18 to 21, the planners of both outer sides gathered, the
top's port buffers, the corrected shift constraints, the substitution's
pixel index, the cache's write data in a register per region and the
fetcher's report copies on the free clock. It passed all 12 steps in 51
minutes. The project's own checks then ran on its layout.

.. list-table::
   :header-rows: 1

   * - Figure (top, SS unless noted)
     - Run 17
     - Run 24
   * - Cells synthesized / placed / final
     - 98,602 / 122,992 / 141,454
     - 102,239 / 128,688 / 150,701
   * - Setup placed, WNS / TNS
     - -101.6 ps / -10.6 ns
     - +13.4 ps / 0
   * - Setup after the tree, WNS / TNS
     - -325.5 ps / -48.3 ns
     - -197.4 ps / -2.08 ns
   * - Setup after global routing and repair
     - -451.5 ps
     - -313.3 ps
   * - Setup routed and extracted, SS / FF
     - -350.4 ps / +14.1 ps
     - -223.6 ps / +14.1 ps
   * - Hold routed and extracted, SS / FF
     - -6.5 ps / +0.9 ps
     - -6.7 ps / +4.1 ps
   * - Overflow, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - core_clk at the top's registers after the tree / routed
     - 571.5 to 675.9 / 532.8 to 674.2 ps
     - 589.8 to 638.4 / 562.1 to 698.8 ps
   * - All sinks with the lanes' registers after the tree / routed
     - within 104.4 / 141.3 ps
     - within 48.6 / 136.7 ps
   * - Flat setup / hold at SS, own check
     - -350.4 ps / met
     - -223.6 ps / met
   * - Flat hold at FF, own check
     - -10.2 ps
     - met
   * - Link offsets, own check, SS / FF
     - +17.6 / -8.0 ps
     - +17.6 / -8.0 ps
   * - Idle / load standard-cell power at TT, own check
     - 14.01 / 66.87 mW = 21.0%
     - 14.30 / 70.74 mW = 20.2%
   * - Mutants over all modules / control
     - 23 of 30 / 15 of 20
     - 24 of 30 / 15 of 20
   * - Equivalence of the final top
     - undecided after 834 s
     - proved in 61 s

The tree is within 48.6 ps once built, and routing spreads it again to
136.7 ps. The latest registers after routing are the return paths' held
quarters at the west end of eye 0 and the lanes' frame geometry, both far
ends of long gated branches. The worst routed paths are short ones across
that spread:

.. code-block:: text

   -223.6  u_cache0.g_return[3] desc_data[15]  ->  quad_cr[23]      (10 cells)
   -223.6  ctl_out_rows[8]                     ->  u_lane0/ctl_out_rows[8]
   -204.4  u_lane0/tex_req_valid               ->  clockgate$_440/ENA
   -190.6  u_lane7/sts_slice_busy[2]           ->  u_regs.u_status_core.xfer_busy[128]
   -182.2  u_frame.fetch_go                    ->  u_fetch.u_bound.g_eye[1].pair[1][2]

The lane of this run equals run 16's: its synthesized netlist is the same
byte for byte and its flow figures repeat to the picosecond. The top
bench's twelve runs took 47 s together on the loaded machine, against the
40 s that the sign-off command asks for. The sign-off command's checks of
the top were not run on this layout.

The sign-off command's power check passed on this layout (run with
``--only power,ir`` from the CI checkout; its only failing item was the open
row that this commit removes). Its ir, slack, clocks, electrical and sdc
group runs on this layout were still running when the work stopped and
gave no verdict.
