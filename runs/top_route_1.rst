.. ---------------------------------------------------------------------------
.. top_route_1.rst
.. First routes of the top level
.. ---------------------------------------------------------------------------

==========================================
Runs H1 to T14: First Routes of the Top
==========================================

The global-route trials G0 to G24 showed that the return lanes do not fit the
M6 tracks over the upper macro row (review finding R18). These runs split the
lanes between the two macro rows and took the top through its clock tree,
global and detailed routing. The RTL was that of 836a403 throughout (78,948
synthesized cells), and the engine views were written from the engine's
routed database after its hold ECO (run F2), one corner per session.

1 Split Return Path
===================

The lane of engine E whose near group stands under it, lane E mod 2, launches
and merges in the top 16 um of the hub channel, and its long hop crosses over
the lower macro row. The other lane stays in the return channel and crosses
over the upper row. Each hop is driven by a BUFx12f beside its register, with
a BUFx12f repeater about every 180 um in a macro gap of the row that it
crosses, placed from the channel's edge down to 120 um into the row. The hub
channel grew from 30 to 40 um. Runs H1 to H3 were scratch sessions on the
placed database (ideal clocks, global route on M2 to M7, no repair after the
route); T11, T13 and T14 ran through make.

===== ======================================================= ========== ======== ==========================
Run   Change                                                  Overflow   GR WNS   Detailed route
                                                              (tracks)   (ps)
===== ======================================================= ========== ======== ==========================
H1    hub lanes, repeaters of the return lanes 3 to 30 um     5,845      -261.4   not run
      into the upper row, those of the hub lanes in the hub
H2    repeaters 3 to 120 um into the row, the hub lanes'      6,892      -251.1   not run
      in the lower row
H3    H2, trial detailed route                                6,892      -251.1   314,190 after 3 passes
T11   south strip 40 um, fill buses on M4 to M7, clock tree   6,010      -84.9    0 after 7 passes, 12 min
      with gate copies, repair after the tree and the route
T13   T11 with the lane hops on M4 to M7                      4,209      -70.7    stopped: equivalence fault
T14   T13 with the lane polarity mended                       1,731      -71.2    24 markers after 4 min
===== ======================================================= ========== ======== ==========================

Overflow here is counted against the router's adjusted capacity. Every gcell
edge over it still had free tracks (GRT-9010), and the router's own forecast
said that the design would route (GRT-9041, nothing above 115%).

2 Causes and Fixes
==================

In H1 the overflow sat in two bands, y = 200 to 250 um at the hub and
y = 370 to 420 um under the return channel, and the middle of each macro row
stayed empty. The global router keeps a wire near its ends, so the repeater
heights set the rows that the lanes use. From H2 on the repeaters step down
into the row, and the hub lanes' repeaters stand in the lower row.

The trial detailed route of H3 left 190,535 of its 314,190 violations in the
south strip, 162,239 of them M6 shorts, with up to 411 nets through one place
at y = 13 to 16 um:

::

   225 at ( 501.16 12.96 ) - ( 531.06 13.71 ): more nets than tracks
   220 at ( 286.90 14.52 ) - ( 315.69 15.78 ): more nets than tracks

The fill distribution sends 636 bits to each side of the centre, and as a
bus of over 350 um it was held to M6 and M7, about 430 M6 tracks in a 30 um
strip. From T11 the strip is 40 um and bus nets that stay inside it may use
M4 (review finding R22).

The first clock tree (run T11 before gate copies) read -169.9 ps at SS. The
clock gates of whole units were clocked a subtree ahead of their registers, so
enables from far registers and ports lost that time:

::

   u_group0.u_crossbar.launch_valid[3] -> u_return3_lane0.u_gate.u_icg   -169.9
   u_request.group_req_valid[3]        -> u_group0.u_gate.u_icg          -102.8
   mesh2_valid                         -> u_mesh2.u_gate.u_icg            -99.4

With gate copies (one for each cluster of registers) the tree read -94.9 ps,
and after the global route's repair -84.9 ps with 69 failing endpoints: the
same three kinds of gate enable, and the fill station hops
(``u_fill.input_words`` to ``u_fill.g_station[3]``, -51.6 ps). These are RTL
items and stand in signoff/pending (review finding R23).

In T11 the router's violations in the last sampled pass lay in the launch
and merge bands of the two middle columns, in the return channel (y = 420 to
440 um) and the hub (y = 220 to 240 um), and were M6 shorts between lane
nets. T13 lets the lane hops leave their stations on M4 as well, which cut
the global route's overflow from 6,010 to 4,209 tracks and moved its WNS from
-84.9 to -70.7 ps.

T11 stopped in the final report, whose drop analysis found no resistance on
M8 and M9 (PSM-0021). From T13 the final stage sets the extraction rules'
values for both layers first.

The equivalence check of the placed netlist of T13 found 139 points that
differ from the RTL. Twenty engine inputs had lost an inversion:

::

   before   u_return0_lane0.ret_data[3]/QN -> INVx1 -> u_engine0/ret0_data[3]
   after    u_return0_lane0.ret_data[3]/QN -> BUFx12f -> BUFx12f -> BUFx12f -> u_engine0/ret0_data[3]

The lane script counted the inversions of the repeater chain that it removes
by cell name, and placement repair had used clock inverters (CKINVDC), whose
names do not start with INV. The polarity now comes from the library, T13
was stopped before its final stage, and the placed and routed netlists of
T14 prove equal to the RTL.

3 Run T14
=========

Run T14 is the top of commit e8ab14a, with the engine views and GDS of the
engine's ECO database. Its figures are listed below. Setup is at SS and hold
at FF unless a corner is named, and the clock is propagated from the tree on.

=============== ======== ========== ======== ======== ========= ============
Stage           WNS (ps) TNS (ps)   Failing  Hold     Cells     Time (min)
                                             (ps)
=============== ======== ========== ======== ======== ========= ============
Placement       -53.0    -403       22       --       190,765   2.2
Clock tree      -101.9   -5,323     528      -9.0     138,397   0.9
Global route    -71.2    -3,297     126      +0.8     142,175   2.5
Final           -63.7    -5,963     498      -3.8     142,175   4.1 (route)
=============== ======== ========== ======== ======== ========= ============

The placement count holds fill and tap cells; the others leave them out. At
the final stage setup at FF is +100.4 ps and hold at SS +21.2 ps. The tree
puts the top's registers at 575.6 ps mean insertion at SS (543.1 to 610.9 ps)
and the engines' clock pins at 347.3 to 354.9 ps, which with the engine's own
224 ps of insertion comes within 5 ps of the mean of the top's registers. Clock slew at the
registers is 39.6 ps at SS and 26.9 ps at FF. The SRAM clock pins are clocked
at 589 to 598 ps, up to 20 ps after the mean of the registers, since each
hangs on the net above its bank registers' leaf through a buffer of its own.

The router left 24 markers, all M4 spacing between the obstructions of two
SRAMs that stand back to back 0.028 um apart over their full height:

::

   Metal Spacing  (69.0920, 40.0160) - (69.1200, 206.6160) on Layer M4
   Metal Spacing  (69.0920, 246.6240) - (69.1200, 413.2240) on Layer M4

The failing setup paths are the clock gate enables, the parity reduction of
the read data, and the fill station hops:

::

   u_group1.u_rotate.bank_word[81] -> u_group1.u_rotate.parity_error   -70.5

Not run in T14: a hold repair after routing (the engine has one in its ECO
stage), the planned scan enable tree, and a bus length check on the routed
database. The whole sign-off run of T14 is recorded in
``top_signoff_1.rst``.

