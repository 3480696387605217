Run 26: the fetcher's noc-side clock gate
=========================================

The project's power check failed at 20.2% idle-to-load in run 24, and the
design specification (section Idle power) named two causes: the free
``core_clk`` tree above the gates of the RTL, and the fetcher's noc side,
which ran at 1 GHz with no gate. The noc side now has a gate of its own
(Row fetcher, section Clock gates). It closes once no token is offered, no
read request waits, no address is staged and no burst is outstanding, and
opens from a registered enable. The pointer synchronizers from the core
side, the enable register and the two ready flip-flops stay on the free
``noc_clk``. A token or request that reaches a closed gate waits one
``noc_clk`` cycle.

The RTL of commit ``db02d55`` went through synthesis and the flow of run 24
(6 threads, 8 for detailed routing), and the power check ran on that
layout. The noc group's split comes from a walk of the ``noc_clk`` network
outside the project's scripts, which do not report that group.

.. list-table::
   :header-rows: 1

   * - Figure (TT)
     - Run 24
     - Run 26
   * - Idle / load standard-cell power
     - 14.30 / 70.74 mW = 20.2%
     - 11.67 / 68.79 mW = 17.0%
   * - Fetcher, idle
     - 2.20 mW
     - 0.28 mW
   * - ``noc_clk`` tree and registers, idle
     - 3.08 mW (run 20)
     - 0.15 mW
   * - Clock network, idle
     - 7.96 mW
     - 7.22 mW

The unit bench passes 16 of 16 cases at seeds 1 to 3, with the new case
``noc_wake`` and a twin that holds both gates open. Two broken copies of the
RTL failed it: a ``tok_ready`` that ignores the enable lost two of 192
tokens, and a request synchronizer behind the gate never woke the fetcher.
The sign-off command's design and bench checks pass (12 runs, 113 s on a
loaded machine), as do the four-state reset check and the texel latency
check (8 cycles), and the synthesized and final netlists were proved equal
to the RTL.

The check still fails: 15% of the load window is 10.32 mW, 1.35 mW under
the idle figure, which leaves the free ``core_clk`` tree above the gates.
A mutant that drops the enable from the request FIFO's pop would survive
the top-level testbench, since only the unit bench's twin sees the cycle.

With run 24's flow the routed top of this netlist missed setup by 325.6 ps at
SS (TNS -81.2 ns) on ``u_fetch.u_bound``, a core_clk path that the gate does
not touch, behind a chain of INVx1 repeaters. The flow of run 25 took the
same RTL to -116.6 ps (run 25d).
