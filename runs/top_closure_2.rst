.. ---------------------------------------------------------------------------
.. top_closure_2.rst
.. Lane slew, setup sizing on the routed top, and the top's whole sign-off
.. ---------------------------------------------------------------------------

===========================================================
Runs F10, E1, K6, L1, L2, T17, K7, T18 and F11: Top Closure
===========================================================

This record takes up the two largest misses of run K5 (on T16, commit
829b855): slew on 15 return lane repeater pins (up to 364.7 ps against the
320 ps limit) and functional setup at SS (-75.1 ps, 145 endpoints). Every
run was made on 8 cores unless the table says otherwise. Runs marked
"scratch" ran from a copy of the working tree before its scripts were
committed, on 4 cores up to global route; T18 rebuilds the same layout from
the committed scripts on 8 cores, on the engine of run F10.

=== ====== ================= ================ ================================================
Run Level  Source            Stage            What it decided
=== ====== ================= ================ ================================================
F10 engine tree at cd73c9a   sign-off         the engine's whole sign-off again on an empty build
E1  top    T16, scratch ECO  ECO              setup sizing on the routed top
K6  top    E1 database       sign-off         slack and electrical of E1
L1  top    scratch           global route     lane plan, depth 60 um per gap
L2  top    scratch           global route     lane plan, one depth per hop
T17 top    L2, scratch ECO   ECO              L2 routed, with E1's ECO
K7  top    T17 database      sign-off         slack and electrical of T17
T18 top    tree at a510d00   ECO              T17 with the lane slew ECO, from committed files
F11 top    T18 database      sign-off         the top's whole sign-off
=== ====== ================= ================ ================================================

1 Lane Slew
===========

1.1 Cause
---------

The lane plan (flow/wallowa/place_lanes.tcl) gave a hop one repeater every
180 um of its reach, and put each repeater in the macro gap nearest its share
of the hop, 3 to 123 um down into the row, each new repeater of a gap a
little deeper. The wire of a segment therefore runs across to its gap and
down into it, and the planned segments of T16 ran up to 346.5 um from cell to
cell (Manhattan, after legalization): 3,904 of 12,281 segments were over
220 um. The lane cells are dont_touch, so no repair sized or split them, and
sign-off found 15 loads over 320 ps, each on a segment whose route ran longer
still (lane7447_1/A, 306 um placed, 364.7 ps).

1.2 Fix
-------

A hop now keeps one depth for all of its repeaters, so that the wire between
two of them stays level, and successive hops step 2.43 um deeper to spread
the lanes over the row's M6 as before. The stage count starts from the reach
and grows until no planned segment, counted with the way into and out of the
gaps, is longer than LANE_SEGMENT (now 220 um), at most LANE_EXTRA_STAGES (6)
more; a hop that cannot keep to it tries again at half its depth. The first
trial (L1) kept a depth per gap, limited to 60 um, and took at most three more
stages; a trial with a depth per gap at 120 um stopped at a hop of 409.7 um
whose segments stayed over 220 um, since neighbouring repeaters of one hop
stood at unrelated depths.

The routed segment can still run longer than its plan, so the top's ECO now
splits every lane net whose slew at a load is over 300 ps (TOP_ECO_SLEW_LIMIT)
at any corner with one more LANE_DRIVER midway, both halves dont_touch
(commit a510d00).

1.3 Results
-----------

============================== ============ ============ ============
Figure                         T16          L1           L2, T18
============================== ============ ============ ============
Lane repeaters                 5,710        5,960        7,445
Of them for the way into rows  --           2,282        3,767
Longest placed segment (um)    346.5        222.6        220.9
Setup at global route (ps)     -106.5       -26.4        -21.8
Overflow at global route       4,445        7,210        4,660
Overflow on M4, M6 (tracks)    2,288, 1,673 3,606, 2,973 2,501, 1,698
Slew misses in sign-off (SS)   15 (K5)      --           1 (K7), see F11
============================== ============ ============ ============

L1 crowded the lanes into the upper 60 um of the gaps and raised the overflow
on M4 and M6 by half, so L2 went back to the full depth. In L2, 15 hops were
raised nearer the channel. Global route of L2 and T18 is the same to the
track: the placement does not depend on the thread count.

K7, on T17 (L2 with E1's ECO but no lane split), found one load over the
limit, a merge station input at 326.3 ps on a lane driver's net with no
repeater (lane5206_net). The ECO's split of T18 acted on 8 lane nets in its
own extraction.

2 Setup Sizing on the Routed Top
================================

2.1 Cause
---------

In T16 the worst setup paths ended in chains of INVx1 and INVx2 left by
repair before routing, each driving 15 to 35 fF of routed wire at slews of
150 to 190 ps (the bank address column into every bank's word address, and
the same pattern in the fill entries and gate enables). The top's ECO placed
delay cells for hold but sized nothing.

2.2 Fix
-------

A new section of the top's ECO (flow/wallowa/eco_setup.tcl, commit 1627f84)
takes every endpoint under 5 ps of setup at SS, worst first, and tries each
cell of its worst path, from the end back, in every stronger size and faster
threshold voltage of its function that the flow may use. A cell keeps the
master that gives the endpoint most slack, as long as every other load of its
input nets keeps its slack (or 5 ps where it had more) and hold through it
keeps its margin at every corner. Sized cells are legalized and their nets
routed again with the ECO's other cells.

2.3 Results
-----------

E1 ran the new ECO on T16's final database. It sized 342 cells in three
passes. K6 and K7 are the sign-off command's slack and electrical checks.

=============================== ========== ========== ========== ========== ==========
Figure                          T16 ECO    E1         T17 ECO    T18 ECO    K5 / K6 / K7
=============================== ========== ========== ========== ========== ==========
Setup WNS at SS, own (ps)       -72.7      -46.6      -53.9      -53.9      --
Setup TNS at SS, own (ps)       -2,467.5   -677.7     -3,582.2   -3,582.6   --
Failing endpoints, own          132        47         224        224        --
Hold WNS at FF, own (ps)        -4.9       -4.9       +3.9       +3.9       --
Cells sized by the ECO          --         342        55         55         --
Lane nets split by the ECO      --         --         --         8          --
Sign-off setup at SS (ps)       --         --         --         --         -75.1 / -45.0 / -38.1
Sign-off failing endpoints      --         --         --         --         145 / 53 / 60
Sign-off TNS (ns)               --         --         --         --         -2.91 / -0.74 / -1.34
Sign-off hold (ps)              --         --         --         --         -0.27 / +0.25 / +1.19
Sign-off slew misses at SS      --         --         --         --         15 / 15 / 1
=============================== ========== ========== ========== ========== ==========

Excerpts of K6 and K7:

::

  K6  OPEN  slack  fail setup/func/SS: -0.044992 ns, fill_data[409] to u_fill.input_words[466]$_DFFE_PP_/D;
                   53 of 57876 endpoints miss, by 0.7445 ns in all
      OPEN  electrical  fail slew/func/SS: 15 pins over; worst lane7447_1/A 0.3652 ns (at most 0.32)
      figures: period_ns=0.678 setup_slack_ns=-0.044992 hold_slack_ns=0.000249
  K7  OPEN  slack  fail setup/func/SS: -0.038143 ns, fill_data[347] to u_fill.input_words[388]$_DFFE_PP_/D;
                   60 of 57876 endpoints miss, by 1.338 ns in all
      OPEN  electrical  fail slew/func/SS: 1 pins over; worst _102104_/B2 0.3263 ns (at most 0.32)
      figures: period_ns=0.678 setup_slack_ns=-0.038143 hold_slack_ns=0.00119

2.4 What is left: the port paths
--------------------------------

After the sizing, every setup miss in sign-off starts at an input port
(fill_data, mesh data) and ends at its port register. The paths are short in
logic and long in hold buffers: the worst of T17 in the flow's report,
mesh1_data[42] into u_mesh1.port_data[42], carries four hold buffers from the
flow's repair and two delay cells from the ECO, 294 ps at SS for a path
whose logic needs about 70, and keeps +29.9 ps of hold at FF in the router's
extraction. The budget of a port counts from a reference register that the
SDC picks nearest the mean clock arrival (u_group1.u_rotate.bank_word[525],
behind group 1's clock gate). The SDC's derates (5% early and late) act on
the whole clock path of the reference register and of the port register,
since an input delay gets no reconvergence credit: about 60 ps of the setup
budget at SS (reference 625.3 ps late, port register 568.4 ps early, mid
arrivals 595.5 and 598.3) and about 40 ps of hold at FF, where the port
register's mid arrival is also 32 ps after the reference's (418.1 against
385.9), because the reference's branch behind the clock gate scales
differently between the corners. A port path must thus take about 86 ps or
more at FF and at most about 240 ps at SS, and a chain of BUFx2 or HB cells
takes 2.3 to 2.6 times as long at SS as at FF, so the padding that hold
repair adds on estimated wires overshoots the window. The ECO's own setup report reads
these paths 10 to 16 ps worse than sign-off (-53.9 against -38.1 on T17).

3 Whole Sign-off of T18 (F11), Port Skew and T19
=================================================

F11 is the sign-off command's whole run on T18's ECO database, on 11 cores,
in 103 minutes. Its verdict and failing items are listed below, shortened
where the command quotes the pending rows.

::

  PASS  lock, size, structure, bench, design, coverage, equiv, rtl, crossings, gatesim, grid,
        parasitics, corners, power, macros, placement, exceptions, constrained, sdc, lvs, ir,
        drc, routing, levels, goals
  OPEN  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
  FAIL  electrical   fail pending/*: nothing fails under the pending row wallowa:electrical: remove the row
  OPEN  slack        fail setup/func/SS: -0.038342 ns (at least 0), fill_data[347] to u_fill.input_words[388]$_DFFE_PP_/D;
                     61 of 57876 endpoints miss, by 1.348 ns in all
  FAIL  clocks       fail port_skew/func/SS/clk: 0.040413 ns (at most 0.0339), u_mesh1.port_data[59]$_DFFE_PP_/CLK at 0.6308,
                     mean 0.5904; 11 of 939 port registers over (TT 37.3 ps, FF 34.6 ps)
  FAIL  record       hold_slack_ns, setup_slack_ns and wire_length_um differ from runs/signoff.csv (F7's figures)
  figures: power_mw=833.19 period_ns=0.678 setup_slack_ns=-0.038342 hold_slack_ns=0.00096 wire_length_um=5.0821e+06
  SIGNOFF FAIL wallowa (not signed off): 25 passed; failed: clocks, electrical, record; open: mutants, slack;
  not applicable: frozen, antenna, rebuilt, faults

Electrical passes every item: no pin is over the slew limit at any corner in
either mode, so the pending row goes. The record check compares the figures
with runs/signoff.csv, which held F7's; it now holds F10's and F11's.

Port skew. The 11 registers over the limit share clknet_leaf_74_clk, whose
BUFx4 stands at x = 63.9 um, 33 um west of the BUFx12f that drives it
(x = 96.6 um), while its four siblings stand within 12 um of it. The ECO's
port section only delayed leaves that run early. A first trial moved late
port registers up to the net that drives their leaf: with a 5 ps threshold
it acted on nearly every port leaf, overshot them to about 22 ps early, and on
the leaves that it kept its timing of the moved pins, which then had no
parasitics, read 995 ps; it was not used. The ECO now gives a leaf whose port
registers are more than 20 ps after the mean at SS (TOP_ECO_PORT_LATE) the
clock buffer size nearest the mean at both corners (commit 91f7ab9): in its
own session on T18's extraction, clknet_leaf_74_clk goes from BUFx4 to
BUFx12f and its registers from 630.7 and 436.9 ps to 615.8 and 429.0 ps, 25.3
and 26.5 ps after the means of 590.5 and 402.5 ps.

T19 is T18's final database with that ECO. Its own report reads setup
-44.4 ps at SS (225 endpoints, TNS -3,340.6 ps) and hold +3.9 ps at FF, with
no router marker. Run K8 ran the sign-off command's slack, electrical and
clocks checks on it; its lines stand in section 5.

Project checks on F10 and F11 (T18), or on the build of T19 where the check
reads the build:

======================== =============================================================== ======
Check                    Result                                                          Status
======================== =============================================================== ======
Equivalence, engine      ECO netlist equal to the RTL (35 s)                             pass
Equivalence, top         T19's ECO netlist equal to the RTL (20 s)                       pass
Scan shift, engine       21,752 flops on 8 chains                                        pass
Scan shift, top          25,950 flops on 12 chains                                       pass
Layout figures           SLVT 10.2% flat (engine 8.4%, top 14.8%), utilization 63.7%,    pass
                         channels 11.664 um
IR drop over both levels VDD 1.18%, VSS 1.35% against 3%                                 pass
Idle power               2.28% of full load (13.98 of 613.18 mW), T18's final netlist      pass
Bus lengths              3 of 92 buses over (506, 506 and 501 um against 500)            open
Flat timing              setup at SS -32.8 ps in the top (61), -40.7 ps across the       open
                         levels (109); hold at FF -2.9 ps (15) and -1.8 ps (1)
======================== =============================================================== ======

The flat run's crossing misses at SS run from each engine's pixel output
registers to the top's north pixel ports, and the same derates without
reconvergence credit act on the engine's inner clock path, which the
engine's Liberty view, used by sign-off's slack check, does not carry. The
hold misses at FF are port paths of the top and pix1_ready into engine 1.

4 Attempts on the Remaining Misses
==================================

Each miss that remains is listed with its best figure, its cause and the
attempts that the run records show.

Setup at SS, top (best: F11, -38.3 ps, 61 endpoints, all input port paths).
Cause: section 2.4.

1. The ECO brings early port registers to the mean clock arrival and takes
   out hold buffers that port paths missing setup no longer need (runs K3 and
   K4, top_closure_1.rst): the register-to-register misses then led.
2. Registered clock gate enables and the port buffer ECO (gate_enables.rst,
   top_integration_1.rst, runs T15 and T16): -75.1 ps, 145 endpoints.
3. Setup sizing on the extracted routes (E1, T17, T18; this record,
   section 2): -38.3 ps; every register-to-register path meets and only the
   port paths miss.
4. The port leaf buffer resize of T19 (section 3) for the port skew; its
   effect on the port paths is K8's.

Flat timing (best: F10 with F11). The top's part is the port paths above;
the crossing part is the pixel output ports, whose budget (240 ps outside)
counts from the top's reference register while the launching flop sits
behind the engine's clock tree. Earlier attempts: the planned scan enable
(N4, top_scan_enable.rst) closed shift; the engine hold margin of F2. No
attempt on the pixel output ports was made in this record.

Bus lengths (best: 506, 506 and 501 um against 500). Cause: the credit hop of
the far pairs starts at the group's grant register, which also drives the
access of all 16 banks of its group and so stands in the hub; the plan gives
these hops 485 and 482 um, and placement adds 21 to 24. The lane hop of
engine 0, lane 1, from group 3 starts at a launch register that its region
lets stand up to 170 um from the plan's place. Earlier attempts: the station
regions and the pop credit region (K1 to K3). A copy of the grant register
for the credit alone would change the netlist under the freeze and was not
tried.

Mutants of the top (22 of 30 against 26) and routability at global route
(4,660 tracks over the adjusted capacity, routed clean) are unchanged by
these runs; their records are top_mutants.rst and top_route_trials.rst.

5 Run K8 on T19
===============

K8 is the sign-off command's slack, electrical and clocks checks on T19's
ECO database, on 10 cores, in 38 minutes:

::

  PASS  electrical   13 of 13 items passed, 907 s
  OPEN  slack        fail setup/func/SS: -0.03833 ns (at least 0), fill_data[347] to u_fill.input_words[388]$_DFFE_PP_/D;
                     59 of 57876 endpoints miss, by 1.223 ns in all
  PASS  clocks       10 of 10 items passed, 2254 s
  figures: period_ns=0.678 setup_slack_ns=-0.03833 hold_slack_ns=0.001427
  SIGNOFF PARTIAL wallowa (not signed off): 2 passed; open: slack

The port skew passes with the resized leaf buffer, and the setup miss on the
port paths is F11's to the picosecond (59 endpoints against 61). CI's
``make ci`` passed on a clean clone of commit 98d641f, which builds T19, in
40 minutes.

6 Not Run
=========

No whole sign-off run was made on T19: its drc, LVS, routing, levels, power
and ir checks ran on T18 (F11), which differs from T19 by one clock buffer's
size and the ECO cells that follow from it. Flat timing, IR drop over both
levels and the bus-length check read F11 and T18. No release run was made.
