.. ---------------------------------------------------------------------------
.. release_1.0.rst
.. Release note of Wallowa-GDC 1.0
.. ---------------------------------------------------------------------------

=======================
Wallowa-GDC Release 1.0
=======================

1 Release
=========

Release 1.0 of Wallowa-GDC is commit 8919a3d, tagged ``release-1.0``. Its
release run was one ``make signoff`` from a clean checkout of that commit,
with an empty build folder, from 22:19:59 on 22 December 2026 to 00:54:28 on 23 December UTC on 15 cores and
47 GB. The run and its figures are recorded in the document Release 1.0 Run,
and later commits change documents and records only.

The release hands over both levels as hard blocks with their views, which
``make views`` writes from the final routed databases (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF per corner and the stand-alone SDC of each
mode), and the documents Wallowa-GDC Integration, Warp Engine Pins,
Wallowa-GDC Bus Table, Wallowa-GDC Interface and the specification. No
generated file is committed: the released design is built again by ``make
signoff`` from its own checkout.

2 Verdicts
==========

========================== =============== ===================================================
Level                      Sign-off run    Verdict
========================== =============== ===================================================
``warp_engine``            F12             SIGNOFF PASS: 28 checks passed, 6 not applicable
``wallowa``                F13             SIGNOFF OPEN: 27 checks passed; open: slack, mutants;
                                           5 not applicable
========================== =============== ===================================================

The engine is signed off at its own level. The block as a whole is not
signed off: only SIGNOFF PASS is, and the top's run ends with the items of
section 4 open.

The sign-off command's release bars (``--release``), under which nothing may
be open, ran on the engine after the release run, on the same build: SIGNOFF
PASS, 28 checks passed (00:58 to 01:36 UTC, 12 jobs). They were not run on
the top, whose run has open items.

3 Project Checks
================

The project's own checks ran in the same ``make signoff``, on the databases
and sign-off runs above.

======================== =================================================== ======
Check                    Result                                              Status
======================== =================================================== ======
Equivalence              both levels' ECO netlists equal to their RTL        pass
Scan shift               every chain of both levels (8 and 12 chains)        pass
IR drop over both levels VDD 1.18%, VSS 1.35% against 3%                     pass
Idle power               2.28% of full load at TT, against 15%               pass
Layout figures           SLVT 10.2%, engine utilization 63.7%, channels      pass
                         11.664 um
Flat timing              setup at SS -38.7 ps, hold at FF -4.0 ps            open
Bus lengths              3 of 92 buses over 500 um, by 1 to 6 um             open
======================== =================================================== ======

4 Open Items
============

Each item below stands in the block's list of open items
(``signoff/pending``) with its figure and cause, and the run records show
the attempts made on it.

- Functional setup at SS, top: -38.3 ps on 59 endpoints (F13), every one an
  input port path (``fill_data`` and mesh data) into its port register. The
  port budgets count from a reference register that sign-off picks at each
  corner, and the SDC's 5% derates act on both whole clock paths with no
  reconvergence credit for an input delay, which leaves a narrow window that
  hold padding at FF overshoots at SS. For the chip: the fill and mesh
  inputs have 39 ps less than their 340 ps budget at SS.
- Mutants of the top: 22 of 30 caught against 26 (F13). The bench sees only
  ports, and no survivor changes a port; three survivors are proved
  equivalent by the project's own proofs.
- Flat timing across both levels: setup at SS -38.7 ps (the top's input port
  paths and the engines' pixel outputs, counted from the mean of both
  levels' registers), hold at FF -4.0 ps (fill input paths) and -2.9 ps
  (``pix1_ready`` into engine 1), in both modes.
- Bus lengths: the credit hops from group 3 to engine 0 and from group 0 to
  engine 3 are 506 um, and lane hop e0 L1 from group 3 is 501 um, against the
  500 um of their layers. The credit hops start at a grant register that
  serves all 16 banks of its group and stands in the hub. The three hops meet
  timing in F13.

Not signed off as a consequence: the block as a whole. The engine's release
bars and the integration effects of each item are given in the release run's
record and in Wallowa-GDC Integration, section Open Items at Hand-Off. The
continuous integration run of ``make ci`` takes about 40 minutes against an
aim of 30.
