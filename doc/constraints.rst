Meaford-LSR timing constraints
==============================

Meaford-LSR is timed at two levels, the top ``meaford_lsr`` and the lane
partition ``lsr_lane``, each in two modes: ``func`` (functional operation)
and ``shift`` (scan shift). Each level and mode has its own SDC file in
``constraints/``, named ``LEVEL.MODE.sdc``. The files are written in ps and
fF, the units of the ASAP7 libraries, and use only OpenROAD and SDC commands
and the port-budget helper of the sign-off tool. Within a file the
constraints are arranged by clock and then by interface.

The lane is timed alone against its own port budgets. The top is timed with
each lane as a macro, by the lane's timing views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Mode
     - Period (ps)
     - Defined on
   * - ``core_clk``
     - both
     - func
     - 714
     - port ``core_clk``
   * - ``noc_clk``
     - top
     - func
     - 1,000
     - port ``noc_clk``
   * - ``hclk``
     - top
     - func
     - 2,500
     - port ``hclk``
   * - ``fwd_clk``
     - lane
     - func
     - 2,856
     - port ``tx_clk``, generated from ``core_clk`` divided by four
   * - ``fwd_clk0`` to ``fwd_clk7``
     - top
     - func
     - 2,856
     - ports ``tx0_clk`` to ``tx7_clk``, generated from ``core_clk``
       divided by four
   * - ``core_clk``, ``noc_clk``, ``hclk``
     - as above
     - shift
     - 5,000
     - their ports, in phase

``core_clk``, ``noc_clk`` and ``hclk`` are asynchronous to each other in
functional operation. The forwarded clocks belong to ``core_clk``.

A forwarded clock is made by a register in the lane's link transmitter. It is
defined on the output port and not on that register's output, because the
clock tree builder stops on a generated clock at a divider's own output. Its
latency is then measured from the ``core_clk`` port through the register to
the pin, which is the edge that the display sees.

Every clock has an uncertainty of 21 ps for setup and 8 ps for hold. Cells
and nets are derated by 5% early and late. The row-strip cache banks
(``fakeram_256x128``) have a typical timing view only, so their cells are
derated by 10% each way.

At the top each lane is timed by its timing model, and every arc of the
model runs through the lane's own clock tree (about 270 to 320 ps at SS) and
at least ten cells. The forwarded clock and its data share that tree, which
flat timing credits as a common path and the model cannot. At 5% the model
put the links 42 ps under flat timing on both setup and hold (-23.6 and
-7.0 ps against +18.6 and +34.3 ps on the top of run 25d). The lanes are
therefore derated by 5% over the square root of ten stages, 1.6% each way,
in ``func``, and the sign-off configuration gives this reason. In ``shift``
the ``tx*_clk`` ports carry no clock, so the reason does not hold and the
lanes keep 5% like every other cell. The project's flat timing
of the top keeps 5% on every cell of the lanes. Note that the depth derate
also reads the lanes' other outputs up to about 13 ps better than flat
timing does, so flat timing is the check for those paths.

Port budgets
------------

A port delay counts from the mean arrival of its clock at the registers of
the level, as the sign-off helper ``at_mean_arrival`` gives it. Before the
clock tree the helper gives the clock edge itself.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``axi_*``, ``tok_*``
     - ``noc_clk``
     - 0 to 450
     - 0 to 450
   * - ``ahb_*``, ``pose_*``, ``irq``
     - ``hclk``
     - 0 to 1,350
     - 0 to 1,350
   * - ``txN_data``, ``txN_valid``
     - ``fwd_clkN`` at the pin, both edges
     -
     - -644 to 644
   * - ``scan_in``, ``scan_out``
     - the clock of the chain
     - 0 to 100
     - 0 to 100
   * - ``tx*_afull``, resets
     - asynchronous
     - bounded, see below
     -

The scan ports are idle in functional operation. They keep a nominal
100 ps budget on the clock of their chain so that they stay timed without an
exception. At the top, chains 0 to 13 are on ``core_clk``, chain 14 on
``hclk`` and chain 15 on ``noc_clk``, because the stitching shares the chains
out by domain in the order of the clock names. A budget on another clock
would make the chain's last flip-flop a crossing into ``scan_out``.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries
5 fF, at both levels and in both modes.

Lane
~~~~

Every lane port is registered inside the lane, and the top drives every lane
input from a register and captures every lane output in a register. A path
across the boundary is therefore one ``core_clk`` cycle of 714 ps, less the
21 ps setup uncertainty, shared between the two levels. The lane budgets
below give the top's share, and they stand in the lane's sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Direction
     - Top's share (ps)
     - Lane's share (ps)
   * - ``ctl_*``, ``tile_rsp_*``, ``tex_credit``, ``tex_quad_*``,
       ``scan_in``
     - in
     - 300
     - 393
   * - ``tile_req_*``, ``tex_req_*``, ``sts_*``, ``scan_out``
     - out
     - 400
     - 293
   * - ``tx_data``, ``tx_valid``
     - out
     - -644 to 644 against ``fwd_clk`` at the lane's pin, both edges
     -

The split follows where the wire is. The top registers that drive lane
inputs (the lane input registers and the cache's return registers) sit in
the band just above the lanes, while a lane's texel request travels up to
250 um to the request register at the middle of its eye's array. The
estimates below are for the slow corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Input (ps)
     - Output (ps)
   * - Top register clock-to-output or setup
     - 50
     - 20
   * - Top wire: 50 um in, 250 um out, at about 0.5 ps/um with repeaters
     - 25
     - 130
   * - Skew between the levels (the requirement's limit)
     - 120
     - 120
   * - Margin
     - 105
     - 130
   * - Top's share
     - 300
     - 400
   * - Lane wire, up to 100 um across the lane
     - 50
     - 50
   * - Lane register setup or clock-to-output
     - 20
     - 50
   * - Port register offset from the mean arrival (sign-off limit)
     - 36
     - 36
   * - Lane margin
     - 287
     - 157
   * - Lane's share
     - 393
     - 293

The minimum delays are 0. An input therefore holds inside the lane without
help from the top's clock-to-output, and an output never changes before the
mean clock edge. Hold at the top's own registers is repaired at the top.

The link
--------

``tx_clk`` is high for two core cycles and low for two, so its edges are
1,428 ps apart. The data and valid registers load in the core cycle after
each ``tx_clk`` edge, so each data edge leaves 714 ps after a clock edge, in
the middle between two clock edges. The requirement is that every data and
valid edge lands within 714 +- 70 ps of the nearest clock edge at the pins.

Let d be the delay from ``core_clk`` to a data pin less the delay from
``core_clk`` to the ``tx_clk`` pin. A data edge then lands 714 + d after the
clock edge before it and 714 - d before the next one, and the requirement is
-70 <= d <= 70 ps. Against the forwarded clock at the pin:

* Setup is checked against the next clock edge, 714 ps after the launch:
  714 + d + 644 <= 1,428, so d <= 70 ps. This gives ``-max 644``.
* Hold is checked against the clock edge before the launch, 714 ps earlier:
  714 + d >= 644, so d >= -70 ps. This gives ``-min -644``.

Both are set for the rising and the falling edge (``-clock_fall
-add_delay``). With the uncertainty the checks close at -62 <= d <= 49 ps.

The timer launches data on every ``core_clk`` edge. For setup it pairs the
launch 714 ps before each clock edge with that edge, which is the real
pair, so setup needs no multicycle path. For hold it pairs the clock edge
with the launch at the same instant, which would mean data changing
together with ``tx_clk``. ``set_multicycle_path -hold 1 -start`` from
``core_clk`` to the link ports moves the hold launch one core cycle later,
so each launch is checked against the clock edge 714 ps before it. The
testbench assertion ``link_update_phase`` proves the premise: in every core
cycle of every run it checks that ``tx_data`` and ``tx_valid`` change only
in the core cycle after a ``tx_clk`` edge, never together with one.

At the top the forwarded clock and its data both pass through the lane's
timing view, then through a buffer of the top under the lane's pin and the
wire to the port below it. The top's check is the same as the lane's, so
every net of a link has the same buffer cell and equal wires
(Meaford-LSR design specification, Links at the top).

Asynchronous inputs and crossings
---------------------------------

Each asynchronous input and each crossing between clocks has a
``set_max_delay -ignore_clock_latency`` bound and no hold check
(``set_false_path -hold``). The sign-off configurations list each crossing
with its scheme, and the sign-off tool checks the structure.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ps)
     - Carried by
   * - ``tx_afull`` (lane)
     - ``core_clk``
     - 300
     - two-flop synchronizer in the link transmitter
   * - ``core_rst_n`` (lane)
     - ``core_clk``
     - 300
     - the lane's reset synchronizer
   * - ``tx0_afull`` to ``tx7_afull`` (top)
     - each lane
     - 714
     - the lane's synchronizer, 300 ps of it inside the lane
   * - ``core_rst_n``, ``noc_rst_n``, ``hrst_n`` (top)
     - every domain they clear
     - 714
     - a reset synchronizer in each domain, and for ``core_rst_n`` the
       lane's, 300 ps of it inside the lane
   * - ``core_rst_n`` (top)
     - each lane's ``core_rst_n`` pin
     - 414
     - the lane's reset synchronizer, 300 ps of the 714 ps inside the lane
   * - ``noc_clk``
     - ``core_clk``
     - 714
     - token and read data FIFOs (Gray pointers), ``noc_rst_n``
   * - ``core_clk``
     - ``noc_clk``
     - 714
     - read request FIFO (Gray pointers), ``core_rst_n``
   * - ``hclk``
     - ``core_clk``
     - 714
     - pose and configuration handshakes, ``hrst_n``
   * - ``core_clk``
     - ``hclk``
     - 714
     - status handshake, acknowledges, ``core_rst_n``

``noc_clk`` and ``hclk`` never meet, because the configuration reaches the
fetcher through ``core_clk``, so they have no bound of their own. Each
crossing is bounded by the shorter period of its two clocks. A
Gray-coded pointer stays a valid code when all its bits arrive within one
period of its source clock, and the handshakes hold their data for at least
two cycles of the receiving clock, so this bound suffices for both.

A reset is asserted asynchronously, and its assertion needs no bound beyond
the reset's minimum length. Where a reset of another domain qualifies a load
of state that it does not clear, a two-stage ``lsr_sync`` retimes its
assertion first (Meaford-LSR design specification, Resets). The release is
what the bound times. Every domain
must leave reset two or three of its own cycles after the pin rises
(Meaford-LSR interface, Resets), so the release must reach both flip-flops of
each of its synchronizers within one period of the domain's clock, less their
recovery time. The bound takes 714 ps, the shortest of these periods, for
every domain. The top's bound runs from the pin to the synchronizer in each
lane as well as to the top's own, and the lane's 300 ps bound is its share
inside the lane, as for ``tx*_afull``. The bound ignores clock latency, so
that it does not depend on either level's clock tree.

The core reset of each lane is synchronized inside the lane, and the 714 ps
bound runs from the top's port to the lane's synchronizer. The lane's own
constraints give the reset 300 ps from its pin, so the top must deliver it to
every lane pin within 414 ps. The top cannot see this share through the
lane's timing model alone. The model times the reset pin as a setup check
against ``core_clk``, and the setup is negative because it counts the lane's
clock insertion as time for the reset. A bound to the pin is read with that
setup added, which is -78 to -94 ps at the slews of a buffered net (20 to
31 ps on the lane's clock pin and 10 to 46 ps on its reset pin). The top
therefore bounds the release (the rising edge) at the lane pins to
414 - 94 = 320 ps, so that the bound as the model reads it stays within
414 ps. The model has no check on the assertion, and a bound on the falling
edge at the pin matches no path in the sign-off timer, so the assertion is
left to flat timing. The top's timing repair meets the bound with a buffered
net, and no layout step of its own is needed.

The two bounds at the lane pins are set only where the lane enters as its
timing model. Flat timing reads the lanes' netlists, where a lane's pin is
not an endpoint, and times each path from the port to the synchronizer's
flip-flops and its test-mode select input against the 714 ps bound. Flat
timing is therefore the check of the whole path.

The synchronizer's output select passes the raw reset on its second input
(``u_select/A2``) in test mode only. In ``func`` the case analysis of
``test_mode`` disables that input, so each reset path also ends there and is
held to the bound without a recovery margin. Both levels and flat timing
time these pins in the same way. They carry no requirement in ``func``, and
they need about 45 ps more than the synchronizer's flip-flops.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
     - Proof
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - both levels, func
     - Functional operation: the scan multiplexers take the functional
       data and the reset synchronizers are in use.
     - The mode's definition
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - both levels, shift
     - Shift: the scan multiplexers take the chain, the clock gates are
       open and the reset synchronizers are bypassed.
     - The mode's definition
   * - ``set_multicycle_path -hold 1 -start`` from ``core_clk`` to the link
       ports
     - both levels, func
     - The link registers load only in the core cycle after a ``tx_clk``
       edge.
     - Testbench assertion ``link_update_phase``
   * - Bound and no hold from ``tx_afull``, ``tx*_afull``
     - both levels, func
     - Asynchronous flag into a synchronizer
     - Synchronizer entry of the sign-off configuration
   * - Bound and no hold from the reset ports
     - both levels, func
     - Asserted asynchronously, released through a synchronizer
     - Reset entries of the sign-off configuration
   * - Release bound of 320 ps (the 414 ps share less the model's setup)
       from ``core_rst_n`` to the lanes' ``core_rst_n`` pins
     - top, func, lanes as timing models
     - The top's share of the reset bound, the lane holding 300 ps of it
     - The lane's own reset bound, and flat timing of the whole path
   * - Bound and no hold between ``core_clk``, ``noc_clk`` and ``hclk``
     - top, func
     - Gray-coded FIFOs, handshakes and reset synchronizers
     - Crossing entries of the sign-off configuration

There is no false path for setup, no clock group and no exception that
covers every path of a clock.

Scan shift
----------

In ``shift`` every clock port runs at 5 ns, ``scan_en`` and ``test_mode``
are held at 1 and the forwarded clocks are not defined, so each ``tx*_clk``
is an ordinary output of its lane. The tester drives the three clocks in
phase, so the domains are timed together in this mode and no crossing
exception applies. Every port has a budget of 0 to 2.0 ns against the clock
of its domain: ``core_clk`` for the links, ``tx*_afull`` and ``core_rst_n``,
``noc_clk`` for ``axi_*``, ``tok_*`` and ``noc_rst_n``, and ``hclk`` for
``ahb_*``, ``pose_*``, ``irq`` and ``hrst_n``. A scan chain stays in one
domain, but a chain's port does not say which, so ``scan_in`` and
``scan_out`` are timed against all three clocks. In the lane every port is
timed against ``core_clk``.

The link outputs, ``tx*_clk`` included, must therefore hold past the mean
``core_clk`` arrival at the top's registers at FF. A lane's link registers
are clocked near the mean arrival of the lane's own tree. The top's tree,
balanced at SS, taps some lanes so early that at FF their outputs would
change before the top's mean without a delay behind them. Lane 5 missed by
11.7 ps without link buffers (run 28), and lane 4 met it by 1.1 ps behind
the RVT link buffers (run 31). The link buffers carry what margin the
links' other budgets leave (Meaford-LSR design specification, Links at the
top), and more margin needs those lanes' clock taps nearer the top's mean
at FF.

Using the constraints in the flow
---------------------------------

Read the functional SDC of the level before placement, and read it again
after clock tree synthesis and before timing repair, with
``::clock_tree_built`` set to 1::

   set ::clock_tree_built 1
   read_sdc constraints/lsr_lane.func.sdc

The second reading moves every port budget to the mean arrival of the built
tree and removes the forwarded clocks' estimates described below. The file
can be read any number of times in one session.

Before the tree the clocks are ideal, and a forwarded clock would start at
the ``core_clk`` edge without the delays that its data also carry. Until
``::clock_tree_built`` is set, ``fwd_clk`` therefore takes a source latency
of 60 ps, the clock-to-output and pin wire of the register that makes it,
and ``fwd_clk0`` to ``fwd_clk7`` take 300 ps, the planned insertion of a
lane's tree and the same register. Without these, placement would chase a
miss on the link that the tree removes.

Write the lane's timing views from a copy of its SDC without the
``set_driving_cell`` line, because the view writer counts the clock port's
driver into every arc and the top would then read hold from the lane about
25 ps better than it is. Write each corner's view in a session that holds
that corner alone.

Sign-off configuration
----------------------

The sign-off configurations name both modes with their SDC files. Besides
the specification's limits they hold:

* the lane's port budgets above, and the driver and load of every port
  that the specification's budgets leave out (clocks, resets, ``tx*_afull``,
  ``tx*_clk`` and the scan ports);
* a crossing entry for every asynchronous input and crossing of the
  specification: the Gray pointers of the token, read request and read data
  FIFOs and the request and acknowledge of the pose, configuration and
  status handshakes as synchronizers, the FIFO words and handshake data as
  qualified by them, and the resets. At the top, ``tx*_afull`` and the core
  reset into the lanes are taken as synchronized inside each lane, which the
  lane's own configuration checks. The reset entries apply to ``func``, and
  ``shift``, in which test mode bypasses the reset synchronizers, has its
  own. The three clocks are declared related, which applies only where the
  constraints time them together, in ``shift``;
* the scan ports, added by layout, with ``scan_en`` held at 0 when the
  netlist is compared with the RTL;
* at the top, the lane as a macro with its layout and timing views, the
  bank macro with the testbench's model of it, and the power feed points.

The top's supply is fed from bumps on a regular grid over the die, and the
sign-off tool takes three points on the M9 strap under each bump. The points
are generated for the die of the floorplan (969.408 x 285.120 um) by
``scripts/bump_sources.py``:

.. list-table::
   :header-rows: 1

   * - Net
     - Bump columns (x, um)
     - Bump rows (y, um)
     - Points on the strap (y, um)
   * - ``VDD``
     - 25 to 925, every 50
     - 25 to 275, every 50
     - bump row -6, 0 and +6
   * - ``VSS``
     - 50 to 950, every 50
     - 25 to 275, every 50
     - bump row -6, 0 and +6

The top's M9 straps of each net must therefore run under these columns.
