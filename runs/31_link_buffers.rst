Run 31: buffers at the link ports
=================================

The sign-off command's run 28 failed two items on the links. Electrical
found 144 ports that meet a lane's pins with no buffer of the top between
(the eight links' clock, data and valid outputs and the eight almost-full
inputs), because the flow kept the link nets free of buffers. Slack found
the output hold of the link ports in shift mode at FF 11.7 ps short on
lane 5 (17 of 229 endpoints), where the ports are timed against the top's
mean ``core_clk`` arrival like every other port.

The flow of commit ``668f5a1`` now gives every link port a buffer of its
own. The placement rows start 1.08 um above the south edge, so the link
band under the lanes has rows, and each link's buffers stand in the band
row right under its lane, one below each lane pin, in the pins' order and
fixed. The 17 outputs of a link get the same cell (BUFx3), each almost-full
input a BUFx2 (RVT), and the buffers and the wires on either side are held
against repair. After routing, each link takes the slowest flavour of BUFx3
whose forwarded clock stays under 740 ps at SS, and all eight took RVT. The
cell was chosen from timing sessions of run 27's layout with the lanes'
models, each candidate put on every link in the session (Meaford-LSR design
specification, Links at the top). The top ran from its floorplan at 6
threads (8 for detailed routing) on a lane that is byte for byte run 27's.

.. code-block:: text

   flow: link buffers in the band row at y 2.97 um: 144
   flow: link 5: 17 buffers of BUFx3_ASAP7_75t_R, tx5_clk at 704.6 ps
   link: PASS, 8 links within 714 +- 70 ps at SS, worst offset -17.5 ps
   link: PASS, 8 links within 714 +- 70 ps at FF, worst offset -9.5 ps

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 27 / 28
     - Run 31
   * - Ports that meet a lane pin (sign-off, electrical)
     - 144
     - 0 (electrical passes)
   * - Shift output hold at FF (sign-off)
     - -11.7 ps, lane 5, 17 of 229 endpoints
     - +1.1 ps, lane 4
   * - Shift output hold at FF, an OpenSTA session with the lanes' models
     - -0.2 ps, lane 5
     - -0.5 ps, lane 5
   * - Link setup / hold at SS, the layout tool's timer with the lanes'
       models
     - +1.3 / +16.7 ps
     - +2.4 / +11.2 ps
   * - Link setup / hold at SS (sign-off)
     - not recorded
     - +2.9 / +11.7 ps
   * - Setup at SS (sign-off)
     - -113.0 ps, 290 of 60,264 endpoints, -6.06 ns
     - -96.0 ps, 891 of 60,268 endpoints, -18.24 ns
   * - Hold at FF (sign-off)
     - +0.5 ps
     - +1.3 ps
   * - Link offsets at the pins, flat, SS / FF
     - +17.6 / -8.0 ps
     - -17.5 / -9.5 ps
   * - Forwarded clocks at their pins, flat, SS
     - 679.4 to 739.1 ps
     - 715.2 to 744.6 ps
   * - Clock check: insertion, skew within the top, across levels (SS)
     - 677.5, 113.8, 131.3 ps
     - 675.7, 83.1, 119.7 ps
   * - Clock check: skew within the top, across levels (FF)
     - 85.0, 121.8 ps
     - 63.4, 99.9 ps
   * - Placed setup at SS in the flow
     - 0.0 ps
     - -11.7 ps, TNS -0.15 ns
   * - Routed setup at SS in the flow, WNS / TNS
     - -116.6 ps / -8.5 ns
     - -100.0 ps / -26.5 ns
   * - Routed hold in the flow, SS / FF
     - +16.7 / +7.9 ps
     - +11.2 / +10.1 ps
   * - Overflow, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0

The rows in the link band change the core that the placer spreads over,
and the top's placement came out different everywhere. Its placed setup
fell from 0.0 to -11.7 ps on a row fetcher path, and after routing the
worst path is 16.6 ps better and the total 18 ns worse. Nothing in this
change touches those paths, so the difference is the placement's own
spread. The clock tree came out with less skew for the same reason.

The sign-off command ran slack and electrical on this layout in 62
minutes. Electrical passes all 13 of its items, and its only failure is
the pending row that no longer has a miss behind it, which is now removed. Slack passes 38 of 39 items. The output
hold in shift mode at FF is met, by 1.1 ps on ``tx4_data[14]``, and the
links' own setup at SS by 2.9 ps. Setup at SS fails on ``u_cache1``'s
return paths as in run 28.

.. code-block:: text

   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass output_hold/shift/FF: 0.001079 ns (at least 0), u_lane4/tx_data[14] to tx4_data[14]
   pass output_setup/func/SS: 0.002873 ns (at least 0), u_lane1/tx_data[12] to tx1_data[12]
   fail setup/func/SS: -0.096032 ns (at least 0), u_cache1.g_bank[18].u_bank.u_bank.u_ram/rd_out[35]
        to u_cache1.g_return[3].u_return.held[4][3]$_DFFE_PP_/D; 891 of 60268 endpoints miss

The shift-mode hold is met with little to spare. Lanes 4 and 5, whose
clock pins the tree taps earliest (their forwarded clocks at 715.2 and
716.5 ps against 731.8 to 744.6 ps for the others), change their outputs
only just after the top's mean clock at FF. A slower link buffer that adds
10 ps more at FF adds about 25 ps at SS, which takes the links' setup with
the lanes' models below zero, so more margin needs these lanes' clock taps
later at FF, which is work for the top's clock tree. An OpenSTA session
with the flow's parasitics read this hold at -0.5 ps (lane 5), and in run
28 it read -0.2 ps where the command read -11.7 ps, because each takes
another register for the mean clock, so its figure is no forecast of the
command's.

A second run of the command on the same layout took the groups that the
link band's new rows and rails touch. Placement passes 4 of 4 items and
grid 7 of 7. The LVS group was stopped after about 55 minutes, without a
verdict, to free memory for the sign-off runs of the merged layout (run 34),
and it was not run again on this layout.

Not judged on this layout: LVS, DRC, routing, IR drop and the command's
other groups, and the project's flat timing and power checks.
