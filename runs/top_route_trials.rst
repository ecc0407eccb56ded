.. ---------------------------------------------------------------------------
.. top_route_trials.rst
.. Global-route trials of the placed top
.. ---------------------------------------------------------------------------

=======================================
Runs G0 to G24: Top Global-Route Trials
=======================================

Placement run T9 met its estimate (WNS -20.9 ps), but a global route of it
overflowed and read -1,236 ps at SS on global-route parasitics. Before any
clock tree or detailed route of the top, the global route was tried in scratch
sessions on copies of the placed database (ideal clocks, gate latency as in
placement, signals on M2 to M7). None of these runs changed the committed
flow.

Run G0 showed the cause. The lane registers drove chains of INVx1 and INVx2
repeaters placed in the 40 um return channel, so each short segment of an M6
wire dived to the channel and back:

::

   u_group2.u_crossbar.launch_data[267] -> u_return0_lane0.ret_data[267]   -1235.9
      37.0 fF 580.0 ps  306.0  launch_data[267]/QN (SDFHx1)
      29.9 fF 395.4 ps  272.0  rebuffer39339/Y (INVx1)
      44.2 fF 552.8 ps  326.8  rebuffer39340/Y (INVx1)  ... four more

A BUFx12f driver at each lane register with repeaters placed in the upper
row's macro gaps took the overflow from 86,428 to 25,135 tracks at the same
floorplan. The main runs are listed below (overflow in tracks, WNS in ps after
the route stage's own repair where it was run).

===== ======= ============================================ ========== ============== ============
Run   Channel Change                                       Overflow   WNS            Lane slews
                                                                                     over 320 ps
===== ======= ============================================ ========== ============== ============
G0    40 um   as placed (T9)                               86,428     -1,235.9       --
G1    40 um   lane drivers, repeater past 350 um           25,135     -420.0         --
G4    60 um   lane drivers                                 5,949      -80.0          2,353
G12   60 um   M6/M7 adjustment 0.15, repeaters in gaps     148        -81.0          1,829
G18   60 um   repeater every 180 um                        842        -42.9          793
G13   80 um   adjustment 0.15, repeaters in gaps           278        -8.6           1,797
===== ======= ============================================ ========== ============== ============

No configuration reached zero overflow with the lane slews within the limit.
About 2,300 lane wires, and 130 to 470 other nets, cross each column boundary
between x = 360 and 600 um above the hub. Over the macro rows M6 is the only
horizontal layer, since the macros block M1 to M4 and M7 is vertical, and at
the platform's adjustment it holds about 2,240 tracks with a 40 um channel
and 2,460 with 60 um. The architecture's estimate of 65% of the M4 and M6
tracks counted M4 tracks that the macros block, so the return path as planned
does not fit the upper row. Trial detailed routes of G4 and of the 0.15
adjustment ended with 331,305 and 632,729 violations, most of them M6 shorts
in the return channel and upper row, and 141,000 to 178,000 in the south
strip, which no global route flagged.

The spare stations would take the lanes off the timing list but would not
reduce the wires that cross a column boundary. Carrying some lanes over the
lower macro row and the hub channel, or on M8 (which the floorplan keeps for
power), would add capacity. That choice changes the architecture and needs
its review, so it was left for the next step. Not run: clock tree of the top,
hold, the fast corner, a detailed route with the flow's own settings.
