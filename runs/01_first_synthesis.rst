First synthesis: cell counts at P = 2 and P = 1
===============================================

Both levels were synthesized at the slow corner at 714 ps, with every
register kept, clock gates inferred and the mix of LVT, RVT and SLVT cells.
The top reads the lane as a black box, without its timing model, so that the
counts of both values of P compare. The count at P = 1 comes from a scratch
copy of the RTL in which every ``parameter PIXELS = 2`` default was changed
to 1 by ``make counts``, which also runs P = 2.

Two snapshots of the RTL, which was still being written, were counted. The
first (taken at 07:36) had no row fetcher yet, and a stand-in that registers
its ports took its place. The second (10:16, sha256 of the sorted files'
sums ``6ea080ad...``) has the fetcher and a reworked crossbar, and decides P.

.. list-table::
   :header-rows: 1

   * - Snapshot
     - Level
     - P
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
     - SLVT
   * - 10:16
     - ``lsr_lane``
     - 2
     - 23,824
     - 10,828
     - 1,169
     - 4,780
     - 5.4%
   * - 10:16
     - ``lsr_lane``
     - 1
     - 20,451
     - 10,005
     - 1,137
     - 4,214
     - 7.0%
   * - 10:16
     - ``meaford_lsr``
     - 2
     - 121,122
     - 24,712
     - 1,519
     - 17,224
     - 9.3%
   * - 10:16
     - ``meaford_lsr``
     - 1
     - 96,020
     - 20,978
     - 1,345
     - 13,822
     - 13.5%
   * - 07:36
     - ``meaford_lsr``
     - 2
     - 206,552
     - 50,128
     - 4,189
     - 31,944
     - 7.9%
   * - 07:36
     - ``meaford_lsr``
     - 1
     - 146,307
     - 43,778
     - 4,115
     - 24,297
     - 8.6%

The lane was the same in both snapshots. With the second, eight lanes and
the top give 311,714 cells at P = 2 and 259,628 at P = 1, against the
requirement's 272,000. P = 1 comes nearer, by 12,372 cells against 39,714,
and only P = 1 keeps every level below the 110,000 synthesized cells that
one level may have (the top has 121,122 at P = 2 and 96,020 at P = 1). The
counts therefore recommend P = 1.

Where the cells are
-------------------

The lane has the planned number of cells but twice the planned area: 45% of
its cells are registers (the tile table alone holds 30 tiles of X, Y, W and
six coefficients in flip-flops, 7,000 of them in ``u_coord_gen``), and a scan
flip-flop takes about 0.37 um2. The outline that 68% utilization gives is
therefore 99.8 x 86.4 um, not 100 x 42 um.

In the first snapshot the top's cells were mostly the crossbar. Registers by
unit, from its netlist at P = 2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_cache0.g_return``, ``u_cache1.g_return``
     - 14,972 each
   * - ``u_cache0.g_lane``, ``u_cache1.g_lane``
     - 5,952 each
   * - ``u_regs``, ``u_pose``, stand-in fetcher
     - about 1,100 each

About 150,000 of those cells were logic that synthesis flattened, most of it
the return multiplexers of the two crossbars. The second snapshot's crossbar
halves the top's registers. Synthesis still reports the top's clock out of
reach, by 166 ps (FLOW-042), on the path from
``u_cache0.g_lane[3].u_lane.part_key[37]`` to the enable of an inferred clock
gate.

Not done
--------

The counts rest on RTL that was still being written, and P was not changed
in the RTL.
