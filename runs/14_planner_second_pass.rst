Run 14: top placement after the sixth cache cycle
=================================================

The top was placed on commit ``60669e9``, which holds the next request
register and the sixth cache cycle, and then with five changes to the
crossbar's request side. Every placement used the same flow, the
lane views of that commit, 4 threads, and the slow corner with ideal clocks.
The path list of a placement stops at 500 endpoints, so a count of 500 means
500 or more.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells synthesized / placed
     - WNS at SS
     - TNS
     - Failing endpoints
   * - 14a
     - commit ``60669e9``
     - 98,043 / 121,450
     - -203.0 ps
     - -16.3 ns
     - 366
   * - 14b
     - row bits of the residency check copied one cycle early
     - 101,468 / 129,271
     - -264.6 ps
     - -122.0 ns
     - 500
   * - 14c
     - fill entries compared with the held tags a cycle early
     - 101,772 / 126,317
     - -167.0 ps
     - -27.2 ns
     - 500
   * - 14d
     - fill entries kept in each lane, own select registers for the bottom
       rows
     - 99,543 / 126,134
     - -229.9 ps
     - -61.5 ns
     - 500
   * - 14e
     - bank address bits of the part in a register of their own
     - 99,190 / 122,443
     - -177.7 ps
     - -28.3 ns
     - 500
   * - 14f
     - 14d and 14e together
     - 100,484 / 126,302
     - -270.6 ps
     - -65.3 ns
     - 500

On 14a the 20 worst paths end at ``part_want`` (14, 12 to 16 cells from the
next request's role keys, the held tags, the part's keys and the forwarded
reads), ``tag_valid`` (3, from the fill buffer's head word), ``mode`` (the
residency lookup, 15 cells) and the fill head key (from the grant, 23
cells). A third to a half of the delay on these paths is buffers and
inverters on long wires at the start and the end::

  next_luma_select[19]/QN  SDFHx1   111.0  111.0
  rebuffer45248/Y          INVx1     60.0  171.0
  rebuffer45247/Y          INVx1     75.4  246.4
  rebuffer11521/Y          BUFx2     59.2  305.6
  ...
  mode[0]/D                          865.3  slack -203.0

Each change shortened the paths it aimed at, but the key compares into
``part_want`` grew instead. In 14b the residency lookup into ``mode`` went
from -203.0 to -103.8 ps, but its new copy from the queue output (15 cells
from ``u_queue.front`` and ``u_queue.bypass``) failed by 247 ps, and the
top grew by 3,400 cells. In 14c the fill head key path and the
tag drop passed, and the compare moved behind the fill port, 18 cells from
the fetcher's output register (-164 ps). 14d compares both entries in the
head cycle, with neither the grant nor the fill port in front, and gives the
bottom rows their own one-hot select. The tag drop went to -85.0 ps and the
residency lookup to -94.4 ps, but the key compares rose to -230 ps with 19
cells. 14e gave the part's bank address bits a register of their own, so
that the part's keys are not drawn towards the banks. The key compares
stayed at -178 ps, and the residency lookup, which 14e does not change, went
to -128.6 ps. 14f, with the changes of 14d and 14e, ended at -271 ps, with
the residency lookup at -247.8 ps from the ring copy's ok bits.

No change gained on TNS or on the depth of the 20 worst paths (mean 14.7
cells in 14a, 15.0 to 17.1 in the others), and none was kept. The key
compare into ``part_want`` leads every run between -167 and -271 ps. Its
figure moves with placement more than any change to the other paths gained.
The return path, which no change touched, shows the same spread: its worst
path ran from -47 ps (14c) to -211 ps (14f).

The bank requests were not moved into the grant cycle. That cycle is short
itself in every run, by 89 to 146 ps (14a: grant to the fill head key, 23
cells; 14c: ``part_want`` to the banks' ``granted_odd``).

Each change passed the crossbar unit bench at P = 1 (seeds 1 and 2, 14f
seed 1 only) and P = 2 (14f not run). The other unit benches, the latency
check, the four-state check and the top bench were not run on them, because
none was kept.
