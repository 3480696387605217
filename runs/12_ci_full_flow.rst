Run 12: CI through detailed routing at both levels
==================================================

The first ``make ci`` that routes both levels ran from an empty build folder
on commit ``541816d`` (RTL of ``81a3a3f``), with 6 threads for the layout
stages, 8 for detailed routing and 3 for each sign-off run beside them. It
took 40 minutes 51 seconds and ended with 8 steps passed and 2 failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup at SS, placed
     - 0 ps
     - -233.9 ps
   * - Setup at SS, routed and extracted
     - 0 ps
     - -677.8 ps (FF -82.8 ps)
   * - Worst hold, SS and FF
     - +8.9 ps
     - -5.8 ps
   * - Overflow, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - Cells, final
     -
     - 132,592
   * - core_clk at the top's registers
     -
     - 568.7 to 781.2 ps
   * - Forwarded clocks at the top's pins
     -
     - 693.1 to 746.1 ps
   * - Mutants, all modules
     - 26 of 30 (16 caught, 10 hung)
     - 22 of 30

The top came out 162 ps worse after routing than run 10 on the older RTL,
although it was 21 ps better at placement. The forwarded clocks now reach
their pins within 760 ps, but the registers span 212.6 ps.

The two failed steps: the routed-layout check read the top's summary line
``registers_arrival_ps 568.7 781.2`` as unparsed, so it now reads lines with
several figures and still requires a single figure for what it judges; and
the lane's mutants passed at the bar, so their pending row, which had
nothing left under it, was removed. The check was run again on this run's
build and passed with the top's setup and hold open as pending.
