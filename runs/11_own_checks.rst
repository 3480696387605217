Run 11: the project's own checks on the first routed layouts
============================================================

``make own-checks`` ran the link, clock, flat timing and power checks on the
lane's final layout of run 09 and the top's of run 10, one corner a session,
from the final netlists and each level's extracted parasitics (each lane's
read with ``read_spef -path`` at the top). It took 5 minutes 52 seconds.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Limit
     - Verdict
   * - Link offset, lane alone
     - -12.6 ps
     - -4.5 ps
     - +-70 ps
     - pass
   * - Link offset, top, worst lane (lane 6)
     - +157.2 ps
     - +91.8 ps
     - +-70 ps
     - fail at every lane at SS
   * - core_clk insertion, lane / top
     - 302.9 / 719.6 ps
     - 165.4 / 460.1 ps
     - 650 ps
     - fail at the top
   * - Skew within the lane / the top
     - 43.8 / 145.2 ps
     - 23.6 / 103.0 ps
     - 60 ps
     - fail at the top
   * - Skew across levels
     - 145.2 ps
     - 115.8 ps
     - 120 ps
     - fail at SS
   * - Forwarded clocks at the top's pins
     - 768.6 to 799.0 ps
     - 426.4 to 449.9 ps
     - 760 ps
     - fail at SS
   * - Flat setup, top with lanes
     - -495.5 ps, 4,907 endpoints
     - -56.0 ps, 123 endpoints
     - 0
     - fail
   * - Flat hold
     - +24.9 ps
     - -10.6 ps, 8 endpoints
     - 0
     - fail at FF
   * - Idle-to-load power, top
     - 23.81 / 67.84 mW = 35.1%
     -
     - 15%
     - fail
   * - Idle-to-load power, lane alone
     - 0.568 / 4.719 mW = 12.0%
     -
     - 15%
     - reported

The flat figures agree with the top's own final report (-495.5 ps, -10.6 ps,
``tx0_clk`` at 796.5 ps). The lane alone keeps its link within 20 ps, so the
extra offset at the top comes from the top's wires between the lane pins and
the ports and the tree's arrival there. The worst flat paths across a lane
boundary are a lane's ``tex_req_luma_x`` into the crossbar planner (-433 ps),
``core_rst_n`` to a lane's reset synchronizer (-165 ps against its 714 ps
bound) and a crossbar return word into a lane (-87.6 ps). The FF hold
misses are the cache's write data into the banks.

Power comes from the workload's windows (load 11,508 to 88,308 ns, idle
94,813 to 97,921 ns) as SAIF from an RTL simulation under a dump wrapper,
annotated on register outputs, the cells that the RTL instantiates and the
inputs, and propagated by the timer elsewhere. That includes the enables of
about 1,900 clock gates that synthesis inferred, so their gating is an
estimate. The RTL had changed after this top was synthesized, so 2,043
register outputs were not found in the dump and were propagated instead. In
idle the top's clock buffers take 9.6 mW and the fetcher's flip-flops 6.85
mW, which have no clock gate, and each lane falls to 0.51 mW.

Each check was seen to fail on a bad input: a lane SPEF with the
``tx_valid`` wire's resistance times 1,000 (link offset +383.8 ps), one with
a clock leaf net's resistance times 150 (skew 118.3 ps), the idle window
replaced by the load window (100%), and an empty lane folder (flat timing
stops with no parasitics).
