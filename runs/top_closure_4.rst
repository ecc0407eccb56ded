.. ---------------------------------------------------------------------------
.. top_closure_4.rst
.. Hold padding of each startpoint on the input port paths of the routed top
.. ---------------------------------------------------------------------------

=======================================================
Runs T25 to T31 and F15: Port Paths, One Port at a Time
=======================================================

This record takes up the top's last functional setup miss of F14: input port
paths into their port registers at SS (-24.9 ps, 35 endpoints). Every change
is in the top's timing ECO (``flow/wallowa/eco_timing.tcl``), which runs on
the routed database of T19, the release's layout, so no run below places or
routes the top again. Every ECO ran on 8 cores. Runs T25 to T30 ran from the
working tree before its scripts were committed; T31 is commit 36225b9.

=== ====== ================= ================ ================================================
Run Level  Source            Stage            What it decided
=== ====== ================= ================ ================================================
T25 top    T19, scratch ECO  ECO              buffers that registers feed stay (dropped)
T26 top    T19, scratch ECO  ECO              sites read again after each cell (dropped)
T27 top    T19, scratch ECO  ECO              no cell where other startpoints meet (dropped)
T28 top    T19, scratch ECO  ECO              a port's own buffer stays (dropped)
T29 top    T19, scratch ECO  ECO              setup given up only on the endpoint's own pins
T30 top    T19, scratch ECO  ECO              endpoints under 30 ps of setup
T31 top    tree at 36225b9   ECO              endpoints under 60 ps of setup
F15 top    T31 database      sign-off         the top's whole sign-off
=== ====== ================= ================ ================================================

1 Cause
=======

The worst endpoint of F14, ``u_fill.input_words[465]``, is a parity bit of
the fill input register. Twelve ports reach its D pin through an XOR tree of
four levels and the register's load-enable mux (an OAI22). Each port has one
path to the pin, and so one window of its own: hold at FF, counted from the
reference register with the derates and no reconvergence credit, and setup
at SS. A session of the project's own on F14's netlist and parasitics,
with the top's SDC read as sign-off reads it (parasitics before and after
it), gives each port's slacks below. W is setup at SS plus 1.8 times hold
at FF, the setup that would be left if the port's own path took all of its
hold slack back in cells that take 1.8 times as long at SS as at FF.

====================== ============== ============= ========
Port                   Setup SS (ps)  Hold FF (ps)  W (ps)
====================== ============== ============= ========
``fill_data[396]``     -23.3          +15.6         +4.8
``fill_data[397]``     -23.8          +16.2         +5.4
``fill_data[398]``     -6.9           +6.7          +5.2
``fill_data[399]``     -10.8          +9.1          +5.6
``fill_data[400]``     -2.7           +10.0         +15.3
``fill_data[401]``     -25.4          +15.1         +1.8
``fill_data[402]``     -25.0          +15.2         +2.4
``fill_data[403]``     -2.3           +10.9         +17.3
``fill_data[404]``     -0.1           +6.3          +11.2
``fill_data[405]``     -5.5           +8.9          +10.5
``fill_data[406]``     +4.0           +8.0          +18.4
``fill_data[407]``     -2.6           +12.5         +19.9
====================== ============== ============= ========

Every port of this endpoint has a positive W, so each could meet setup and
hold alone. They miss together because the padding is shared: the flow's
hold repair put a BUFx2 (RVT) between the second and third XOR levels,
which delays four ports (396, 397, 401 and 402, those with +15 ps of hold),
and the ECO put an HB2xp67 at the D pin for the ports with the least hold
(398 and 404), which delays all twelve.

2 Change
========

The ECO's new stage, Input port cones, comes after the port clocks and the
hold buffers of output paths, before setup sizing:

- The endpoints of input port paths under ``TOP_ECO_PORT_WINDOW`` (60 ps) of
  setup at the slow corner, clock gates and the engines' pins aside, lose
  every hold buffer of the flow on their port paths that only input ports
  feed. A buffer that a port drives directly is that port's buffer, and
  stays.
- In the delay-cell stage, each startpoint of such an endpoint, port or
  register, that is under the hold margin gets cells on its own worst hold
  path, at pins that no other startpoint feeds, from its start. The sites
  are read again from the worst hold path after each cell. A cell keeps the
  setup at the slow corner of every path through its site, or what it had
  where that was less, and is as large as that allows. The ladder is the
  top's without its RVT cells.
- A startpoint that its own sites cannot lift to ``TOP_ECO_HOLD_FLOOR``
  (2 ps) gets cells up to the floor with setup given up, at its first site
  that leads to no other endpoint (a register at its last). Only where it
  has none does the endpoint take cells at the D pin, as before.

3 Trials
========

Each trial is the ECO of the working tree on T19's routed database; the
figures are those of its final report (the router's extraction, functional
mode, setup at SS and hold at FF).

==== ============== ============== ========= ============ ==========================================
Run  Setup SS (ps)  TNS SS (ps)    Failing   Hold FF (ps) Cause of its worst miss
==== ============== ============== ========= ============ ==========================================
T24  -29.6          -691.4         68        +4.6         cells at D pins of the XOR trees
T25  -136.7         -2,180.3       76        +5.3         buffers between a load-enable mux and its
                                                          D pin taken out; the register paths then
                                                          took cells at the D pin
T26  -388.3         -5,646.5       80        +4.6         a port entering an AO32 at two pins;
                                                          cells stacked on the first pin's path
T27  -86.6          -631.5         69        +4.7         cells at pins inside XOR trees, which
                                                          spent other ports' setup
T28  -80.5          -827.2         71        +4.7         a port's own buffer (a hold buffer the
                                                          port drove) taken out; no site left
T29  -75.5          -725.5         77        +4.8         setup given up at a pin shared by other
                                                          endpoints (``mesh0_valid``)
T30  -20.7          -471.0         73        +4.7         ports whose own window is too short
T31  -20.6          -429.5         66        +4.5         as T30; 913 endpoints in the stage
==== ============== ============== ========= ============ ==========================================

T31 took out 3,051 hold buffers of the flow and added 1,989 cells; 3,509 nets
were routed again, with no router marker. The design area is 344,833 um2
(T24: 344,932) and the ECO took 8 minutes 54 seconds.

4 Sign-off Run F15
==================

F15 is the sign-off command's whole run on T31's ECO database,
``signoff run signoff/wallowa.toml -j 11 --record``, from 09:38 to 11:08 UTC
(1 hour 30 minutes). Beside it ran only the writing of the views of V4 and
the README picture, early on. ``--record`` wrote its figures into
runs/signoff.csv in place of F14's. Its closing lines (lines cut to fit):

::

  OPEN  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  OPEN  slack        fail setup/func/SS: -0.014376 ns (at least 0), fill_data[134] to u_fill.input_words[155]$_DFFE_PP_/D;
                     14 of 57876 endpoints miss, by 0.09235 ns in all
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... wire_length_um=5.081e+06 power_mw=832.88 period_ns=0.678 setup_slack_ns=-0.014376 hold_slack_ns=0.001966
  SIGNOFF OPEN wallowa (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, antenna, rebuilt, faults, record

========================== ================================== ==================================
Figure                     F14 (T24)                          F15 (T31)
========================== ================================== ==================================
Setup SS, func             -24.9 ps (35)                      -14.4 ps (14)
Setup SS, func, TNS        -355 ps                            -92 ps
Setup TT and FF, func      +75.5 and +127.0 ps                +78.7 and +126.5 ps
Hold SS, TT and FF         +20.5, +7.8 and +2.5 ps            +21.9, +8.4 and +2.0 ps
Setup SS, shift            +1,745.2 ps                        +1,746.4 ps
Worst output setup at SS   +49.5 ps (``fill_parity_error``)   +48.3 ps (``fill_parity_error``)
IR drop, top               1.58%                              1.58%
Power at TT                833.2 mW                           832.9 mW
Cells placed               141,954                            140,505
SLVT share, top            15.1%                              15.3%
========================== ================================== ==================================

Every other check passed as in F14: drc (no judged marker on the 1,114
sampled windows), LVS, routing, levels, clocks and port skew, electrical,
power, ir, grid, equivalence, gate-level simulation and the rest.

The 14 endpoints of F15 are ten parity bits of the fill input register, the
mesh registers ``u_mesh0.south_ready``, ``u_mesh1.port_data[42]`` and
``[50]``, and the enable of group 0's clock gate from
``u_request.group_req_valid[3]`` (-7.2 ps, F14 -8.1 ps), a path inside the
block that no ECO step here touches.

5 Project Checks
================

``make signoff-checks`` ran after F15 on T31's build (4 minutes), with the
engine's sign-off outputs of F10, whose netlist and parasitics equal F12's.

======================== ================================================================ ======
Check                    Result                                                           Status
======================== ================================================================ ======
Equivalence, engine      ECO netlist equal to the RTL                                     pass
Equivalence, top         T31's ECO netlist equal to the RTL                               pass
Scan shift, engine       21,752 flops on 8 chains                                         pass
Scan shift, top          25,950 flops on 12 chains                                        pass
Layout figures           SLVT 10.3% flat (engine 8.4%, top 15.3% of 140,505)              pass
IR drop over both levels VDD 1.18%, VSS 1.35% against 3%                                  pass
Idle power               2.28% of full load (13.98 of 613.2 mW)                           pass
Bus lengths              all 92 buses within their limits, on the routed top of T31       pass
Flat timing              setup at SS -25.7 ps in the top (8, the output                   open
                         ``fill_parity_error``), crossing +8.8 ps; hold at FF -2.9 ps
                         in the top (36, from ``fill_data[146]``), crossing +4.2 ps;
                         engine +12.3 and +6.5 ps
======================== ================================================================ ======

The routed lengths of the bus table did not change (``make bus-table-routed``
rewrote none of its 165 cells). The hand-off views V4 were written from T31
and F12's engine, and the hand-off tables regenerated from them and F15.

6 What Is Left on the Port Paths
================================

The session of section 1, on F15's netlist and parasitics, gives for each
port of each failing endpoint its setup at SS and hold at FF. Of the 44
ports that miss setup, 40 have a positive W: their own paths hold 4 to 12 ps
of hold at FF, where the ECO aimed at ``TOP_ECO_HOLD_MARGIN`` (5 ps) on its
own extraction with the new nets timed without wire. Sign-off read those
paths 1 to 7 ps faster to hold than the ECO, and each such picosecond cost
about 1.8 ps of setup. Only the ports 132 to 135 into
``u_fill.input_words[155]`` have a negative W (-5.4 to -0.3 ps): no padding
of their own paths can meet both checks there. ``u_mesh0.south_ready`` from
``mesh0_valid`` has W +1.5 ps.

Not tried in this session, each a next step with its reason:

- Pad the port cones against sign-off's parasitics and a smaller hold
  margin for them (2 ps, as ``TOP_ECO_HOLD_FLOOR``), which section 6 says
  would close the 40 ports with a positive W.
- For the four ports with a negative W, the window itself: the port budgets
  count from a reference register whose clock path carries the 5% derates
  against the port register's, and at about 600 ps of insertion at SS that
  costs about 59 ps of each port path's 205 ps (F14's worst path: reference
  at 631.1 ps late, port register at 556.4 ps early, against nominal 601 and
  586 ps). A shorter top clock tree, or parity formed after the fill input
  register, would widen it; the second moves logic into the station hops,
  which F15 meets by 25 ps at the worst, and the architecture forms parity
  at the fill input.
- No make signoff from a clean checkout was run on these commits.
