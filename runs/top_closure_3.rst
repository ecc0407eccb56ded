.. ---------------------------------------------------------------------------
.. top_closure_3.rst
.. Port path padding, output hold buffers and hop lengths on the routed top
.. ---------------------------------------------------------------------------

==================================================================
Runs T20 to T24 and F14: Port Paths, Output Ports and Hop Lengths
==================================================================

This record takes up three misses of release 1.0 (runs F12 and F13): setup
at SS on the top's input port paths (-38.3 ps, 59 endpoints), the crossing
paths of flat timing from the engines' pixel registers to the north pixel
ports (-38.7 ps), and three bus hops over 500 um (506, 506 and 501 um). Every
change is in the top's timing ECO (``flow/wallowa/eco_timing.tcl``), which
runs on the routed database of T19, the release's layout, so no run below
places or routes the top again. Every ECO ran on 8 cores. Runs T20 to T23
ran from the working tree before its scripts were committed; T24 is commit
130fac3.

=== ====== ================= ================ ================================================
Run Level  Source            Stage            What it decided
=== ====== ================= ================ ================================================
T20 top    T19, scratch ECO  ECO              finer ladder, output hold buffers, hop moves
T21 top    T19, scratch ECO  ECO              endpoint cells no longer stack on site cells
T22 top    T19, scratch ECO  ECO              sites from the start of the hold path (dropped)
T23 top    T19, scratch ECO  ECO              twelve delay cells in the ladder
T24 top    tree at 130fac3   ECO              hold floor of 2 ps, 10 ps at the engines' pins
F14 top    T24 database      sign-off         the top's whole sign-off
=== ====== ================= ================ ================================================

1 Port Paths
============

1.1 Cause
---------

Every setup miss of F13 runs from an input port (``fill_data``, mesh data)
through a short cone of logic into its port register. The worst,
``fill_data[347]`` into ``u_fill.input_words[388]``, passes the port buffer,
three XOR gates and an OAI22 (116 ps at SS) and three hold cells (117 ps): a BUFx4
of the flow's hold repair and two HB1xp67 (RVT) of the ECO, one of them at
the register's D pin. A port path must take at least about 80 ps at FF, for
hold against the reference register with the 5% derates and no reconvergence
credit, and at most about 205 ps at SS (runs/top_closure_2.rst, section 2.4).
The ECO's delay cells were the four RVT hold buffers, of 19.4 to 43.9 ps at
FF, which take about 2.0 times as long at SS as at FF and 2.2 times with the
derates. Where no site on a short branch could take a cell without setup,
the ECO closed hold at the D pin, on top of the cells that it had already put
on the branches. In the ECO of T19, the release's, 50 endpoints ended so,
all on port paths and 27 of them with two HB1xp67 (about 80 ps at SS), where
0.3 to 12.8 ps of hold at FF was missing.

1.2 Fix
-------

- The delay cells form a ladder of twelve, by delay at FF: BUFx2 (SLVT,
  LVT, RVT), HB1xp67 (SLVT, LVT), HB2xp67 to HB4xp67 (SLVT and LVT) and
  HB4xp67 (RVT). A cell is left out where another gives at least its delay
  at FF for less at SS. At SS the SLVT cells take 1.70 to 1.83 times their
  delay at FF, the LVT cells 1.80 to 1.92 and the RVT cells 1.90 to 2.04
  (Liberty, 1.5 fF). Neighbouring cells differ by 0.3 to 7.3 ps at FF,
  against 7.7 to 8.7 ps between the RVT cells, and the smallest gives
  11.5 ps against 19.4 ps, so the first cell that lifts hold overshoots it
  less.
- An endpoint whose hold the branch sites cannot close without setup is now
  padded twice: on top of its branch cells, and at the pin alone. The ECO
  keeps whichever leaves better setup.
- An endpoint so padded stops at 2 ps of hold (``TOP_ECO_HOLD_FLOOR``)
  rather than 0 ps, because the new nets are timed without wire and
  sign-off read FF up to 2.5 ps worse than the final report of T19.

T22 tried the sites of the hold path from its start rather than from the
endpoint, with each site held to the setup of every path through it. It
left more endpoints padded at the pin (46 against 24) and gained nothing, so
it was dropped.

1.3 Results
-----------

The ECO's final report (the router's extraction, functional mode) gives the
figures below for each run. "At the pin" counts the endpoints closed at the
D pin with setup given up.

==== ============== ============== ========= ============ ==========
Run  Setup SS (ps)  TNS SS (ps)    Failing   Hold FF (ps) At the pin
==== ============== ============== ========= ============ ==========
T19  -44.4          -3,340.6       225       +3.9         50
T20  -34.5          -687.2         67        +3.8         24
T21  -29.6          -577.3         67        +3.3         24
T22  -29.7          -588.8         70        +3.1         46
T23  -25.1          -563.0         66        +1.4         23
T24  -29.6          -691.4         68        +4.6         30
==== ============== ============== ========= ============ ==========

The worst path of T24 is ``fill_data[401]`` into ``u_fill.input_words[465]``:
its logic and the flow's BUFx2 (RVT) take 168 and 32 ps at SS, and one
HB2xp67 (SLVT) at the pin 34 ps, against a path of at most 205 ps. Its hold
at FF was 9.7 ps under 0 before the ECO, in a path that shares the pin with
every other input of its XOR tree, so no branch could take the cell. T23's
hold at FF (+1.4 ps in the final report) would have left no margin for
sign-off, so T24 gives 4.5 ps of setup back for a floor of 2 ps in the ECO.

2 Output Port Paths
===================

The crossing misses of flat timing on release 1.0 run from the engines'
pixel registers to the north pixel ports (worst ``pix3_data[27]``, -38.7 ps
at SS). At the top that path carried five hold buffers of the flow's repair
(four BUFx4 and one BUFx2, RVT, 217 ps at SS), while F13 read its hold at FF
+133.9 ps and its setup at SS +34.3 ps. The ECO took out hold buffers only on
input port paths that missed setup. It now also takes them out of every
output port path, where each hold path through the buffer keeps the 5 ps
margin at every corner without it. In T20 to T24 this took out 766 of the 804
hold buffers found on those paths.

3 Hop Lengths
=============

The bus-length check measures each hop between the centres of its two
registers. The ECO now moves the sink register of each hop listed in
``TOP_ECO_HOPS`` whose source stands more than 492 um away straight toward
it by the excess, first along x, and legalizes and reroutes it with the
ECO's other cells. On T24 it moved eleven registers.

==================================== =================================== ============== ============
Register                             Source                              Hop (um)       Moved (um)
==================================== =================================== ============== ============
``u_request.engine_req_credit[3]``   ``u_group3.u_arbiter.grant_engine`` 506.4          +14.4
``u_request.engine_req_credit[12]``  ``u_group0.u_arbiter.grant_engine`` 506.1          -14.1
``u_return0_lane1.ret_data[177]``    ``u_group3.u_crossbar.launch_data`` 501.2          +9.2
``u_return0_lane1.ret_data``, 6 more ``u_group3.u_crossbar.launch_data`` 492.5 to 497.3 +0.5 to +5.3
``u_return3_lane0.ret_data``, 2      ``u_group0.u_crossbar.launch_data`` 496.6, 497.9   -4.6, -5.9
==================================== =================================== ============== ============

``make check-buses-routed`` on T24 passes all 92 buses (longest hop 492 um,
doc/bus_table.rst, section 7.1), and the row ``bus_lengths`` leaves
signoff/pending.

4 Sign-off Run F14
==================

F14 is the sign-off command's whole run on T24's ECO database,
``signoff run signoff/wallowa.toml -j 11 --record``, from 04:30 to 06:27 UTC
(1 hour 57 minutes). Beside it ran only the bus-length check on T24, early
on, and the writing of the views of V3 during its last checks, each a single
session of a few GB. ``--record`` wrote its figures
into runs/signoff.csv in place of F13's, so its record check compared
nothing. Its closing lines (lines cut to fit):

::

  OPEN  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  OPEN  slack        fail setup/func/SS: -0.024872 ns (at least 0), fill_data[401] to u_fill.input_words[465]$_DFFE_PP_/D;
                     35 of 57876 endpoints miss, by 0.3553 ns in all
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... wire_length_um=5.0821e+06 power_mw=833.15 period_ns=0.678 setup_slack_ns=-0.024872 hold_slack_ns=0.002545
  SIGNOFF OPEN wallowa (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off figures of the functional and shift modes are listed below
against those of F13 on the release's ECO.

========================== ============================ ================================
Figure                     F13 (T19)                    F14 (T24)
========================== ============================ ================================
Setup SS, func             -38.3 ps (59)                -24.9 ps (35)
Setup SS, func, TNS        -1,223 ps                    -355 ps
Setup TT and FF, func      +69.3 and +123.2 ps          +75.5 and +127.0 ps
Hold SS, TT and FF         +17.3, +5.8 and +1.4 ps      +20.5, +7.8 and +2.5 ps
Setup SS, shift            +1,745.3 ps                  +1,745.2 ps
Worst output setup at SS   +33.8 ps (``pix3_data[26]``) +49.5 ps (``fill_parity_error``)
``pix3_data[27]`` setup SS +34.3 ps                     +219.8 ps
``pix3_data[27]`` hold FF  +133.9 ps                    +60.3 ps
IR drop, top               1.58%                        1.58%
Power at TT                833.2 mW                     833.2 mW
Cells placed               142,709                      141,954
SLVT share, top            14.8%                        15.1%
========================== ============================ ================================

Every other check passed as in F13: drc (no judged marker on the 1,114
sampled windows), LVS, routing, levels, clocks and port skew, electrical,
power, ir, grid, equivalence, gate-level simulation and the rest.

5 Project Checks
================

``make signoff-checks`` ran after F14 on T24's build, with the engine's
sign-off outputs of F10, whose netlist and parasitics equal F12's.

======================== ================================================================ ======
Check                    Result                                                           Status
======================== ================================================================ ======
Equivalence, engine      ECO netlist equal to the RTL                                     pass
Equivalence, top         T24's ECO netlist equal to the RTL                               pass
Scan shift, engine       21,752 flops on 8 chains                                         pass
Scan shift, top          25,950 flops on 12 chains                                        pass
Layout figures           SLVT 10.2% flat (engine 8.4%, top 15.1%), utilization 63.7%,     pass
                         channels 11.664 um
IR drop over both levels VDD 1.18%, VSS 1.35% against 3%                                  pass
Idle power               2.28% of full load (13.98 of 613.2 mW)                           pass
Bus lengths              all 92 buses within their limits, on the routed top              pass
Flat timing              setup at SS -24.9 ps in the top (23), crossing +9.6 ps; hold at   open
                         FF -2.3 ps in the top (23), crossing +4.3 ps; engine +12.3 and
                         +6.5 ps; shift met
======================== ================================================================ ======

Flat timing's crossing paths now meet at every corner in both modes: the pixel output
paths lost their hold buffers (section 2), and ``pix_ready`` into each
engine kept 10 ps of hold in the ECO (+4.3 ps at FF flat, against -2.9 ps
on release 1.0). In the top, hold at FF misses on input port paths
(``fill_data[31]`` into ``u_fill.input_words[38]``, -2.3 ps), which F14 meets
by +2.5 ps. Flat timing counts the port budgets from the register nearest
the mean of both levels' registers, about 571 ps at SS against 601 ps for
F14's reference register, so input paths gain setup there and lose hold.
The worst setup of the top in flat timing is now the output
``fill_parity_error`` (-24.9 ps), which F14 reads +49.5 ps. The reference
accounts for about 15 ps of that difference. A single-corner session of the
project's own at SS, on F14's netlist and parasitics with the top's SDC and
the engine's Liberty view, reads the same output -17.9 ps, and the rest of
the difference was not traced.

6 Continuous Integration
========================

``make ci`` ran every layout step and check in one line after the other, so
that its 46 minutes (on 73d594a) were mostly the layout of both levels and
the checks that follow it. The layout lanes now run under one make, each
check starting when the stage that it reads is built: the engine's early
sign-off, layout gate, floorplan, equivalence and views beside the top's
layout, and the top's early sign-off and floorplan checks beside its clock
tree and routing. The bus-length check reads the routed top after its ECO,
since the ECO moves registers (under a minute, in a lane of its own).

``.ci/run`` on a clean clone of commit 34d0735, with an empty HOME and
nothing else running, passed in 32 minutes 42 seconds (run ci10), against
46 minutes on 73d594a. Its top's ECO DEF has the same checksum as T24's. The
aim of 30 minutes is not reached, because the engine's layout (8 minutes,
beside the function checks) and the top's (23 minutes, 8.5 of them in the
ECO) still follow one another. The function checks ended after 13 minutes,
and the checks after the top's ECO took one. A second run on a clean clone
of commit c04a345, which changes only documents, passed in 29 minutes 39
seconds (run ci11), so the time lies near the aim and varies by about three
minutes from run to run.

7 Attempts on the Remaining Misses
==================================

Setup at SS on the top's input port paths (best: F14, -24.9 ps, 35
endpoints). Cause: section 1.1 and runs/top_closure_2.rst, section 2.4.

1. Early port registers brought to the mean clock arrival, and hold buffers
   taken out of port paths that miss setup (K3, K4).
2. Registered clock gate enables and the port buffer ECO (T15, T16):
   -75.1 ps.
3. Setup sizing on the extracted routes (E1, T17, T18): -38.3 ps.
4. The port leaf buffer resize for the port skew (T19, K8, F13): -38.3 ps.
5. The ladder of twelve delay cells and the padding at the pin alone (T20
   to T24, this record): -24.9 ps. What remains is the XOR trees of
   ``u_fill.input_words``, whose fastest input needs hold padding at the
   D pin that every input shares.

Flat timing (best: F12 with F14). The crossing paths, which missed by
38.7 ps, now meet. What remains lies in the top: hold at FF on input port
paths (-2.3 ps) and setup at SS on output port paths (-24.9 ps), each
counted from a reference register about 30 ps ahead of the top's own.
Attempts: the planned scan enable (N4), which closed shift; the engine's
hold margin (F2); this record's output hold buffers and hold margin at the
engines' pins, which closed the crossing paths.

Mutants of the top (22 of 30 against 26) are unchanged, and their record is
top_mutants.rst. In F14 the command again found the design too large to try
its survivors for differences that no output uses.

8 Not Run
=========

No ``make signoff`` from a clean checkout was made on these commits. The
engine was not signed off again, since its layout is F12's. The release
bars were not run at the top, whose sign-off is open. T20 to T23 ran from
uncommitted scripts, and T21 and T22 left no report but the figures of
section 1.3. The difference between flat timing and F14 on
``fill_parity_error`` was not traced. The views of V3 were checked by ``make
views`` (abstract, GDS cells and both modes' stand-alone SDCs), as V2 was.
