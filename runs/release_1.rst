.. ---------------------------------------------------------------------------
.. release_1.rst
.. The release run of Wallowa-GDC 1.0
.. ---------------------------------------------------------------------------

=================================================
Release 1.0 Run: Runs F12, F13, V2 and the Checks
=================================================

The release run is one ``make signoff`` from a clean clone of commit 8919a3d
with an empty build folder, run with an empty environment as CI runs (PATH,
an empty HOME, FLOW_HOME, PDK_ROOT), on the machine of 15 cores and 47 GB.
It started at 22:19:59 and ended at 00:54:28 UTC (2 hours 34 minutes), with exit status
0. Nothing else ran on the machine during it, apart from reading files,
drawing the README's picture from the build of T19 and one bus-length check
on that build, each a single session of a few GB.

=== ====== ================= ================ ================================================
Run Level  Source            Stage            What it decided
=== ====== ================= ================ ================================================
A1  both   clone of bb0a028  sign-off         stopped: see section 1
F12 engine clone of 8919a3d  sign-off         the engine's whole sign-off of the release
F13 top    clone of 8919a3d  sign-off         the top's whole sign-off of the release
V2  both   F12 and F13       views            the hand-off views of the release
=== ====== ================= ================ ================================================

1 The First Attempt
===================

A first ``make signoff`` (A1) started at 21:17 UTC on a clean clone of commit
bb0a028, which differs from 8919a3d only in the bus table's script and its
test. Its engine passed its whole sign-off (the same figures as F12) and its
top was built. At 21:56, a run of the sign-off command's release bars on
the engine (``--release``, 7 jobs) was started beside it. At 22:17, about
five minutes after the top's sign-off had begun, the kernel's out-of-memory
handler stopped that sign-off's main process (8.7 GB), and the bars run was
stopped by hand. ``make`` ended with status 2. Both runs were dropped, and
the release run was started again on a fresh clone, with no other run beside
it. Two whole sign-off runs must not run at once on this machine, as the
Makefile's sign-off section says.

The layouts of A1 and of the release run are the same as the build of T19
at commit 91f7ab9: the engine's final DEF and the top's ECO DEF of A1 have
the same checksums as those of T19. The release's layout is therefore T19's,
and run K8 (top_closure_2.rst) read the same database.

2 Sign-off Runs
===============

F12 is the engine's whole sign-off, ``signoff run signoff/warp_engine.toml
-j 12``, and F13 the top's, ``signoff run signoff/wallowa.toml -j 11``, each
called by ``make signoff``. Their closing lines (lines cut to fit):

::

  SIGNOFF PASS warp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: ... power_mw=66.026 period_ns=0.678 setup_slack_ns=0.003249 hold_slack_ns=0.000739
           timed_endpoints=1.0855e+05 exceptions=1 excepted_endpoints=0

  OPEN  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  OPEN  slack        fail setup/func/SS: -0.03833 ns (at least 0), fill_data[347] to
                     u_fill.input_words[388]$_DFFE_PP_/D; 59 of 57876 endpoints miss, by 1.223 ns in all
  PASS  ir           2 of 2 items passed, 3345 s
  PASS  lvs          7 of 7 items passed, 4035 s
  PASS  drc          3 of 3 items passed, 4766 s
  PASS  routing      6 of 6 items passed, 5716 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... wire_length_um=5.0821e+06 power_mw=833.2 period_ns=0.678 setup_slack_ns=-0.03833
           hold_slack_ns=0.001427 timed_endpoints=1.4209e+05 exceptions=1 excepted_endpoints=0
  SIGNOFF OPEN wallowa (not signed off): 27 passed; open: mutants, slack; not applicable: lock,
               frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own
folder, which has no locked copy beside it; ``signoff lock`` in the project's
own folder read LOCK PASS for the same limits files (0 of 2 locked files
missing or changed).

The figures of both runs, from their reports:

========================== ================= ================= ========
Figure                     F12 (engine)      F13 (top)         Limit
========================== ================= ================= ========
Setup at SS, func          +3.2 ps           -38.3 ps (59)     0
Setup at TT and FF, func   +46.1, +64.8 ps   +69.3, +123.2 ps  0
Hold at SS, TT, FF         +0.7, +5.1,       +17.3, +5.8,      0
                           +4.8 ps           +1.4 ps
Shift setup at SS          +1,014.0 ps       +1,745.3 ps       0
Clock latency at SS        224.2 ps          590.4 ps (mean)
Clock skew at SS           21.4 ps           66.7 ps
Port register spread, func 8.4 ps            25.2 ps           33.9
Clock pin slew at TT       30.1 ps           31.5 ps           60
Static IR drop, VDD, VSS   0.76%, 0.96%      1.58%, 1.46%      1%, 2%
Power at TT, workload      66.0 mW           833.2 mW
Wire length                432,132 um        5,082,106 um
Placed cells               95,711            142,709
Utilization                67.6%             63.1%
Mutants, all and control   96.7%, 85%        73.3%, 85%        85, 70
========================== ================= ================= ========


3 Views
=======

V2 is ``make views``, called by ``make signoff`` after both sign-off runs.
It wrote each level's views from the final databases that F12 and F13
judged, each Liberty view in a session with only its corner loaded, and
checked them (Wallowa-GDC Integration, section Checks):

::

  view abstract: warp_engine 228.096 x 113.400 um, 719 signal pins
  view abstract: warp_engine PASS
  view abstract: wallowa 959.040 x 573.210 um, 1083 signal pins
  view abstract: wallowa PASS
  gds cells: warp_engine holds 240 cells here and 240 in build/views/warp_engine/warp_engine.gds
  gds cells: wallowa PASS

Each mode's stand-alone SDC timed the hand-off netlist, abstracts and SPEF
exactly as the project's SDC did, at SS, TT and FF. The stand-alone SDC of
the top names ``u_group1.u_rotate.bank_word[525]`` as its reference, whose
clock arrives within 0.4 ps of the mean in the views' own sessions (583.8,
459.1 and 393.3 ps at SS, TT and FF, on the flow's extraction). The views' timing check
loads the three corners in one session, and there the top reads setup at SS
of -44.4 ps on its inputs (TNS -3,340.6 ps) and -36.3 ps on its outputs, and
hold of +3.9 ps at FF, equally with both SDCs. Those absolute figures are not
sign-off's: a session with SS alone, on the same views and hand-off SDC, times
the worst output (``pix3_data[26]``) at +31.7 ps, and F13 meets every output
path. The check compares the two SDCs in one session, which holds for that
purpose, but its figures must not be read as the block's slack. The engine's Liberty views are identical, apart from the
library name, to those from which the top was laid out.


4 Project Checks
================

``make signoff`` ran the project's own checks after the views, each under
``scripts/own_check.sh``, which excuses a miss only where
``signoff/pending`` lists the check:

======================== =============================================================== ======
Check                    Result                                                          Status
======================== =============================================================== ======
Equivalence, engine      ECO netlist equal to the RTL                                    pass
Equivalence, top         ECO netlist equal to the RTL                                    pass
Flat timing              setup at SS -38.7 ps (190 endpoints: 56 in the top, worst       open
                         -30.8 ps; 134 across the levels, worst -38.7 ps, engine 3's
                         pixel outputs to ``pix3_data``); hold at FF -4.0 ps (31 in the
                         top, worst ``fill_data[187]``; -2.9 ps on ``pix1_ready`` into
                         engine 1), in both modes; engine paths meet (setup +12.3 ps at
                         SS, hold +6.5 ps at FF); shift setup met at every corner
Idle power               2.28% of full load (13.98 of 613.18 mW at TT)                   pass
Layout figures           SLVT 10.2% of 525,553 cells (engine 8.4%, top 14.8%), engine    pass
                         utilization 63.7% at the floorplan, channels 11.664 um
IR drop over both levels VDD 1.18%, VSS 1.35% against 3%                                 pass
Bus lengths              3 of 92 buses over: credit g3 e0 and g0 e3 506 um, lane e0 L1   open
                         g3 501 um, against 500 um
Scan shift, engine       21,752 flops on 8 chains, 2,785 cycles                          pass
Scan shift, top          25,950 flops on 12 chains, 2,229 cycles                         pass
Bad inputs               flat timing (one miss, two failures to run) and idle power      pass
                         (one miss, one failure to run), each as expected
======================== =============================================================== ======

The flat run counts the port budgets from the register nearest the mean of
every register of both levels, which at SS is
``u_group0.u_rotate.window_data[434]`` at 542.3 ps with its early derate
(about 571 ps before it). F13 counts them from the mean of the top's own
registers, 590.4 ps, through ``u_group3.u_crossbar.launch_data[972]`` (601
ps before its derate). The flat run's crossing outputs therefore see a
required time about 30 ps earlier than F13's, less the 14.5 ps of
reconvergence credit that the flat run gives, which is most of the
difference between F13's met outputs and the flat run's -38.7 ps. In the
flat run of F10 with F11 the same reference was an engine register.

Two checks read other databases than the final ones. The scan shift targets
read each level's routed netlist before its ECO; run on the ECO netlists of
this build afterwards, outside ``make``, both shifted every chain (21,752
flops on 8 chains and 25,950 on 12), and the targets now read the ECO's
netlist (commit 7d12aed). The bus-length check reads the placed top
(``placed.def``); run on the routed ECO database afterwards it gives the same
three misses and the lengths of the bus table's routed column.


5 Not Run
=========

The sign-off command's release bars (``--release``) were not run on the
top, whose run has open items, which those bars do not allow. On the engine,
whose run and project checks all pass, they ran once the release run had
ended: ``signoff run signoff/warp_engine.toml --release -j 12``
on the release build, from 00:58 to 01:36 UTC, ended in SIGNOFF PASS with the
same 28 checks passed and the same figures as F12, and its report marks the
run as a release run.

No attempt to close a remaining miss was made in this run; each stands in
``signoff/pending`` with its figure, cause and the attempts of the earlier
records (top_closure_2.rst, section 4).
