.. ---------------------------------------------------------------------------
.. project_checks.rst
.. Check verdicts and gates of listed misses
.. ---------------------------------------------------------------------------

===================================================
Run C1: Project Check Verdicts and Gates of Misses
===================================================

Run C1 ran the project checks, their bad inputs and both gates on a copy of
the baseline build of commit 235d018. Its top reproduces the figures of run
T14, which the gates below record. No layout stage ran.

1 Cause
=======

A project check that could not run passed CI while ``signoff/pending`` listed
its key. ``scripts/own_check.sh`` took every status other than 0 as a miss,
and make exits 2 for any failing recipe, so a crash and a miss looked alike.
IR total exited 1 both for an unreadable run and for a rail over its limit,
and a Tcl error in OpenROAD also exits 1. The runner with the row ``ir_drop``
passed a run that did not exist, as shown below for commit 235d018.

::

   ir_total: no sign-off run at tests/cases/ir_total/missing
   CHECK ir_drop OPEN (listed in signoff/pending: static IR drop over both levels ...

The gates of the listed layout misses were far looser than their figures.
The route gate of the top let detailed routing start at -150 ps and 10,000
tracks of overflow, and the layout gate passed any negative slack while
``slack_wallowa`` was listed.

2 Fix
=====

Every project check exits with 0 when it passes, 1 when it ran and missed,
and 2 when it could not run. Its recipe ends in ``scripts/verdict.sh``, which
records the verdict in a file that the runner names. The runner excuses only
a listed miss that is the last verdict of its command. A check that could
not run, gave no verdict or failed after its verdict fails with exit 2. Tcl
checks run through ``scripts/check_session.tcl``, which turns every error of
the script or of the tool into exit 2. The same missing run now fails, as
shown below.

::

   ir_total: no sign-off run at tests/cases/ir_total/missing
   VERDICT ir-total could not run (exit 2)
   CHECK ir_drop FAIL (could not run: ir-total)

``signoff/gates`` holds each listed layout miss as a recorded figure and a
margin of 5 ps on setup, 2 ps on hold, and 5% on a count or a total negative
slack. The route gate reads the rows ``route_wallowa``, and the layout gate
holds each listed item to its rows and fails a figure without one.

3 Results
=========

The gates read the baseline as follows.

::

   route gate: overflow 1731 (at most 1817), setup WNS -71.2 ps (at least -76.2) from signoff/gates
   layout gate: drc_wallowa open, listed in signoff/pending (count 24 within 25)
   layout gate: slack_wallowa open, listed in signoff/pending (setup_wns_slow -63.7 within -68.7,
     setup_tns_slow -5963.3 within -6261.5, hold_wns_fast -3.8 within -5.8, hold_tns_fast -34.8 within -36.5)
   layout gate: wallowa PASS

The gates before and after the change are compared in the table below.

============================== ================ ===================== ========
Gate                           Before           After                 Recorded
============================== ================ ===================== ========
Top global route overflow      10,000 tracks    1,817 tracks          1,731
Top global route setup (SS)    -150 ps          -76.2 ps              -71.2
Top final setup WNS (SS)       any              -68.7 ps              -63.7
Top final setup TNS (SS)       any              -6,261.5 ps           -5,963.3
Top final hold WNS (FF)        any              -5.8 ps               -3.8
Top final hold TNS (FF)        any              -36.5 ps              -34.8
Top router markers             any              25                    24
============================== ================ ===================== ========

The bad inputs of every check and gate are listed in the table below. The
project checks ran under the test cases' own open items, which list every
check's key, so each miss was excused (exit 0) and each failure to run
failed (exit 2). The gates exit 1 for a miss and 2 for an input they cannot
read. The times are those of each test target on 2 cores.

===================== ============================ ============================ =======
Check                 Miss                         Could not run                Time
===================== ============================ ============================ =======
Open-item runner      verdict 1                    verdicts 2 and 139, none,    1 s
                                                   exit 2 after a pass
Route gate            106 tracks over 105          log without its table        1 s
Layout gate           hold beyond its gate,        report without a figure      6 s
                      unlisted items
Floorplan             broken placed top            missing DEF                  33 s
Bus lengths           station far, buses missing   missing DEF                  1 s
Layout figures        sparse engine, wide channel  missing top DEF              1 s
IR total              VDD at 3.30%, an open check  missing run, crashed check   1 s
Scan shift            swapped, cut, gate off       missing netlist              2 s
Equivalence           one gate changed             missing netlist              322 s
Flat timing           overloaded engine input      net without parasitics,      11 s
                                                   missing parasitics
Idle power            load taken as idle           missing reports, busy window 12 s
===================== ============================ ============================ =======

On the baseline and the sign-off runs F6 and F7, the floorplan checks of
both levels, the layout figures (with the top routed) and idle power (1.91%)
pass. Bus lengths (2 of 92 buses), IR total (21.95% and 21.81%) and flat
timing (functional setup -65.2 ps at SS, shift setup -2,575.8 ps) miss with
the figures of their rows, which excuse them.

4 Not Run
=========

The whole of ``make ci`` and ``make signoff`` did not run, and no layout
stage ran. The equivalence proofs of the routed netlists and the scan shift
of the routed levels did not run in C1, because their recipes are those that
the tests ran. The idle power test ran on the activity and power reports of
the baseline without remaking them. Flat timing, bus lengths and IR total
still excuse a listed miss at any figure, since these checks write no
figure that a gate row could hold.

The route key no longer holds a level's rows of ``signoff/gates``. Its
words for the top changed from the old limits to the defaults, so the top's
detailed route reruns once in a build made before this change.
