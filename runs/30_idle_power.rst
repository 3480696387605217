Run 30: clock gates for the idle power check
============================================

The project's power check failed on run 27's layout at 15.3% idle-to-load
(11.771 / 76.904 mW of standard-cell power at TT). The check was repeated on
a copy of that layout with the same figures, and the idle window was then
split by where each cell hangs on the clock network: every cell that a
walk from each clock pin reaches before any gate is on a free tree. The
lanes took 4.53 mW, and of the top's own share the free ``core_clk`` tree
took 4.13 mW in 345 SLVT buffers (BUFx4 to BUFx12f), 0.32 mW in the 321
gates that stood on it, and 1.14 mW in 666 registers behind no gate. The
``hclk`` tree and its 1,060 registers took 0.79 mW, since no ``hclk``
register was behind a gate. The data nets hardly toggle in the idle
window, so nearly all of this is clock.

Of the 321 gates on the free tree, 272 were gates that synthesis inferred
for registers behind no gate of the RTL: the lanes' tile answers (192 gates
for 1,536 flip-flops), the fetcher's request FIFO (56) and the pose unit's
request origins (24). Each such gate draws the free tree out to it. Synthesis
also left 1,787 register bits ungated ("no gate for ... 1787 with a late or
untimed enable"), among them the status words sent to hclk, which load once
a transfer. Their enable reads ``cross_rst_n``, which the timing exceptions
of the reset ports reach, and synthesis gates no such enable. The same holds
for the ``hclk`` register file, the status copy and the pose sample.

The fix is in the RTL. Each lane's answers sit behind a gate of the RTL that
opens with the pose unit's answer valid for that lane (``g_answer[k]``). The
request FIFO's write side runs on the fetcher's gated clock, because the
issue unit pushes only from a state that holds the gate open. The status
words have a gate opened by the start of a transfer (run 30a). On ``hclk``
the shadow and held sets open on a write, the status copy on its take, and
the newest pose sample and its transfer word on their own loads (run 30b).
Both runs took the RTL through run 27's flow (6 threads, 8 for detailed
routing). The lane was rebuilt by the same flow and its netlist and timing
model came out byte for byte those of run 27.

.. list-table::
   :header-rows: 1

   * - Figure (TT, idle window)
     - Run 27
     - Run 30a
     - Run 30b
   * - Lanes (8)
     - 4.53 mW
     - 4.53 mW
     - 4.53 mW
   * - ``core_clk`` buffers above every gate
     - 345, 4.13 mW
     - 264, 3.23 mW
     - 268, 3.16 mW
   * - Clock gates on the free ``core_clk`` tree
     - 321, 0.32 mW
     - 78, 0.08 mW
     - 78, 0.08 mW
   * - ``core_clk`` registers behind no gate
     - 666, 1.14 mW
     - 447, 0.77 mW
     - 447, 0.76 mW
   * - ``noc_clk`` tree and registers
     - 0.15 mW
     - 0.15 mW
     - 0.15 mW
   * - ``hclk`` tree and registers
     - 0.79 mW
     - 0.81 mW
     - 0.10 mW
   * - Everything else
     - 0.72 mW
     - 0.78 mW
     - 0.62 mW
   * - Idle / load
     - 11.77 / 76.90 mW
     - 10.34 / 73.68 mW
     - 9.40 / 74.03 mW
   * - Idle to load
     - 15.3%
     - 14.0%
     - 12.7%

.. code-block:: none

   power: idle at TT, Sequential 2.681 mW, Combinational 1.028 mW, Clock 5.688 mW, Macro 6.189 mW, Pad 0.000 mW, Total 15.585 mW
   power_cells_mw_idle 9.3967
   power_idle_to_load_pct 12.69
   power: PASS, idle 9.397 mW against load 74.029 mW of standard-cell power, 12.7% against 15%

The load window fell by 2.9 mW as well, because the 160 gates that synthesis
no longer infers and the smaller tree toggled in every cycle of it too. The
workload and its windows are unchanged (``FIGURE slice_cycles 30892``, the
same windows). Synthesis now gives 1,198 gates (1,345 before) and leaves
1,448 bits ungated.

.. list-table::
   :header-rows: 1

   * - Figure (top, SS unless noted)
     - Run 27
     - Run 30a
     - Run 30b
   * - Cells synthesized / final
     - 102,610 / 139,311
     - 101,375 / 139,175
     - 101,137 / 141,005
   * - Setup routed and extracted, WNS / TNS
     - -116.6 ps / -8.5 ns
     - -18.9 ps / -0.2 ns
     - -139.5 ps / -15.5 ns
   * - Hold routed, SS / FF
     - +16.7 / +7.9 ps
     - +16.9 / +10.0 ps
     - +17.3 / +10.4 ps
   * - Clock check: insertion at the top
     - 677.5 ps
     - 659.0 ps (flow's report)
     - 697.9 ps
   * - Clock check: skew within the top, SS / FF
     - 113.8 / 85.0 ps
     - not run
     - 113.9 / 98.7 ps
   * - Clock check: skew across levels, SS / FF
     - 131.3 / 121.8 ps
     - not run
     - 127.1 / 129.9 ps
   * - SLVT share of the final top
     - 26.5%
     - 25.9%
     - 22.1%
   * - Overflow, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Setup and insertion moved by more than the change can explain. The worst
paths of run 30b are on the cache's return side, as in run 27, from the
banks into ``u_cache0.g_return[0].u_return.held`` (-139.5 ps), which none of
these gates touch, and its latest sink is a return register of ``u_cache1``
at 697.9 ps. Run 30b differs from run 30a only in the ``hclk`` domain, yet
its setup is 120 ps worse. In run 30b one lane's tap also came late once
globally routed (lane pins 317.7 to 345.1 ps after the tree, 323.7 to 380.4
ps routed), which puts lane 2 at 665.0 ps and its forwarded clock at 760.4
ps, both over their limits. Run 27 shows the same spread of the lane taps
after global routing (317.6 to 333.5 ps, then 298.2 to 353.9 ps). The routed
figures of the top thus vary by about 100 ps from one placement to the next,
and the two runs here are two samples of that spread.

A flow change was tried on run 30b's tree as run 30c. Power recovery
(``repair_timing -recover_power 100``, without size changes, 15 ps of setup
margin) after the repair on global routes took idle to 9.358 mW and load to
73.994 mW (12.6%), 0.04 mW less in idle, and the final SLVT share stayed at
22.1%. Setup got worse, -276.7 ps against -206.5 ps before detailed routing
and -186.1 ps against -139.5 ps routed, so the change was dropped.

The fetcher's unit bench passes 16 of 16 cases, the pose bench 1,363 of
1,363 checks and the register bench 419 of 419, each at seeds 1 to 3 on the
RTL of run 30b. The register bench had not built since the committed set got
its gate, for want of the gate cell's model, and the unit target passed on
the pose bench's count alone. Its build now reads the model, and a unit run
fails on its bench's exit code. Broken copies of the new gates were run
against the register and pose benches. A closed status gate, a write gate
that stays closed in reset and a closed sample gate each failed them. A
status copy gate without its reset term passed, because the core sends the
status again soon after the reset, so the register bench now checks that the
copy reads 0 before ``hrst_n`` rises. The sign-off command's design and
bench checks pass on both commits (12 runs of the top bench), as do the
four-state reset check and the texel latency check (8 cycles). The sign-off
command's crossings check passes on the final netlist of run 30b (11 of 11
items). The clock check of run 30a was not run before its layout was
replaced. Not run: flat timing, the link check, the equivalence check of the
final top (open since run 27) and the sign-off groups other than design,
bench and crossings.

The gates were merged with the rest of the session's work and then taken
out again. On the merged design the sign-off command's mutant check drew a
new mutant in the gated tile answers, bit 7 of lane 0's ``answer_w`` stuck
at 0, which the top-level testbench did not catch: 25 of 30 caught (83.3%,
under the 85% bar), where the RTL without the gates passes at 26 of 30
(run 28). No test that sees the bit through the lane's pixels was written in
time, so the design keeps the RTL of run 27 and the power check stays open.
The register bench's build fix and its reset check stay, since they pass on
that RTL too.
