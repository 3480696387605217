Floorplan check fails on a mirrored bank
========================================

``scripts/check_floorplan.tcl`` holds a placed DEF and the level's flow
settings to the floorplan and scan targets. To see it fail, the placed top of
run 03 was checked twice: as placed, and with one bank turned the wrong way.
The bad copy was made from the placed DEF by changing the orientation of
``u_cache0.g_bank[0]`` (the west bank of the first pair, which must be MY,
``FN`` in DEF) to R0 (``N``), at the same place::

    sed 's/^\(    - u_cache0.g_bank\\\[0\\\].u_bank.u_bank.u_ram fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' \
        3_place.def > 3_place.bank0_r0.def

Each copy was checked with ``CHECK_LEVEL=meaford_lsr``, its ``CHECK_DEF`` and
the bank's and the lane's LEF in ``CHECK_LEFS``, by
``openroad -exit scripts/check_floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Input
     - ``bank_orientation``
     - Other items
     - Exit code
   * - placed DEF
     - pass: 48 banks, west MY and east R0, pins facing across 12 um
     - 12 passed, ``aspect_ratio`` failed (2.92:1)
     - 1
   * - bank 0 turned to R0
     - FAIL: banks 0 and 1 face no bank across a 12 um channel
     - as above
     - 1

The report of the bad copy names both banks of the broken pair::

    check: FAIL bank_orientation: 48 banks, west MY and east R0, pins facing across 12.0 um:
      {u_cache0.g_bank\[0\].u_bank.u_bank.u_ram R0 faces no bank across a 12.0 um channel}
      {u_cache0.g_bank\[1\].u_bank.u_bank.u_ram R0 faces no bank across a 12.0 um channel}
    check_floorplan meaford_lsr: 12 passed, 2 failed, 0 open

The good copy fails too, on its aspect ratio, which is a real miss of this
trial floorplan (run 03). The check leaves a failed item open, and passes,
only where ``signoff/pending`` lists its key, here
``floorplan.meaford_lsr.aspect_ratio``.

What the check covers
---------------------

At both levels: every link pin on the south edge and every other port on the
north edge, signal pins at or below the top routing layer, no plain
flip-flop left, every scan enable driven from ``scan_en`` through buffers or
pairs of inverters, and the chains once they are stitched (their count from
the settings, every scan flip-flop on one). At the lane: the outline width,
the utilization within 4 points of 68%, and the supply and routing layers
(M6). At the top: the aspect ratio, eight lanes in order, R0, 6 um apart on
the south edge with each lane's link pins under it, every bank MY or R0 and
facing its partner across the pin channel, each eye's 24 banks in two rows of
twelve centered over its lanes within 1 um and at most 12 um above them, no
channel over 12 um between banks, rows, lanes and arrays, the hard keep-outs
in the lane gaps and the 24 thinned pin channel pieces, and supply on M8 and
M9 with both rails on M9.

Taps are judged by the sign-off command's early run, not by this check.
