Run 22: the sign-off command on the top, on run 17's layout
============================================================

The top of run 17 (RTL and flow of commit ``a498039``, built by CI at 6
threads, 8 for detailed routing) was given its GDS, and the sign-off command
ran on it from a checkout of commit ``cc5ff40``, which changes nothing
that the command reads but a longer time-out (``patience = 3``). The whole
run was stopped by the kernel after 50 minutes, when the command's own
process reached 38 GB of the machine's 47 GB, beside four layout and
equivalence runs. The remaining checks were then run in groups with
``--only``, each in a folder of its own, two or three at a time. A watchdog
stopped a group whenever less than 2.5 GB of memory was left, and the rtl,
lvs, power and ir groups and the sdc group were stopped that way, the rtl
group's process at 19.5 GB. The gatesim and drc groups and the clocks
check were stopped by hand, after 30 to 180 minutes, to free the machine
for CI and for the same checks on run 24's layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, structure, coverage, bench
     - pass
     - 14 constant outputs and 17 unread inputs are listed; bench 17 of 17
       items
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - crossings
     - pass
     - 12 of 13 items; the 13th was the stale open row, now removed
   * - equiv
     - open
     - 5 of 6 items; the 32 lane ``scan_in`` pins that the stitching
       rewires differ from the synthesized netlist
   * - slack
     - open (fails)
     - 32 of 45 items, see below
   * - electrical
     - open (fails)
     - 3 pins over the 0.32 ns slew limit by 9 ps at most, and 186 ports
       that meet logic with no buffer
   * - clocks, corners, parasitics, sdc, constrained, exceptions,
       routing, levels, rtl, lvs, power, ir, drc, gatesim, mutants
     - not judged
     - see the open list

The slack items that fail:

.. code-block:: text

   setup/func/SS   -339.3 ps  part_want[4] to clockgate$_527/ENA, 3512 of 60362 endpoints
   setup/func/TT    -49.4 ps  a bank's read_valid to its region gate, 35 endpoints
   output_setup/func/SS  -22.4 ps  u_lane3/tx_data[11] to tx3_data[11], 32 of 221
   output_hold/func/SS    -6.0 ps  u_lane3/tx_data[4] to tx3_data[4], 96 of 221
   removal/shift/SS -455.8 ps  noc_rst_n to u_noc_rst_core.stages[0]/RESETN
   hold/shift/SS   -381.8 ps  the data FIFO's write pointer into its synchronizer, 2375 endpoints
   output_hold/shift/SS -142.3 ps  a pose sample register to scan_out[14]
   (and the same three shift items at TT and FF)

The setup misses in functional mode are the flow's own (run 17). The shift
misses are the constraints': the shift SDC timed the resets, every
crossing between the three in-phase shift clocks and every scan port
against all three clocks. It now holds the resets inactive, checks no hold
between the clocks (each chain stays in one domain) and times each scan
port on its chain's clock (commit ``1d75e6c``). The 186 unbuffered ports
came from a top flow that never buffered its ports, which it now does
(commit ``641e8f9``). Neither fix has been through the command yet.
