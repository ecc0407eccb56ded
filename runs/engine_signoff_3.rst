.. ---------------------------------------------------------------------------
.. engine_signoff_3.rst
.. Whole sign-off runs of the engine at commits 9db35c3 and ec9d6e9
.. ---------------------------------------------------------------------------

=====================================================
Runs F4 and F6: Whole Sign-Off of the Engine, Rebuilt
=====================================================

The engine's database was rebuilt from commit 9db35c3 through its hold ECO
and GDS. The ECO's DEF (``eco.def``) and the synthesized netlist are byte for
byte those of run F2. Its GDS is not: each write of a GDS carries the time of
the write, and the top's sign-off asks for a run of the engine whose drc and
lvs passed on the same GDS file. The bench had also changed since F2. The
sign-off command therefore ran every check on the engine again, on 12 cores,
in 34 minutes. It ended in SIGNOFF PASS for the engine level.

Its verdict lines are listed below, with the seconds after the start at which
each check ended.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        15 of 15 items passed, 121 s
   PASS  macros       7 of 7 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  crossings    4 of 4 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 257 s
   PASS  slack        36 of 36 items passed, 271 s
   PASS  corners      11 of 11 items passed, 275 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  routing      5 of 5 items passed, 715 s
   PASS  rtl          6 of 6 items passed, 733 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  gatesim      24 of 24 items passed, 1283 s
   PASS  exceptions   3 of 3 items passed, 1547 s
   PASS  constrained  19 of 19 items passed, 1548 s
   PASS  clocks       10 of 10 items passed, 1548 s
   PASS  sdc          20 of 20 items passed, 1549 s
   PASS  power        3 of 3 items passed, 1915 s
   PASS  ir           2 of 2 items passed, 2040 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS warp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check compared the run's figures with those that run F2 wrote to
``signoff.csv`` beside this file, and all 16 matched. Of the 86 figures in
the two reports, only the RTL simulation's run time differs (8.9 s in F2,
9.2 s in F4). The main figures are therefore those of F2:

================================ ===================================
Figure                           F4
================================ ===================================
Setup slack, func, SS            +4.1 ps
Hold slack, worst corner         +0.2 ps (func, SS)
Power at TT                      65.8 mW
IR drop                          0.59% (VDD), 0.56% (VSS)
Router markers                   0
Drc markers judged               0 (56 of the die's 276 windows)
Drc markers in stock rules       24,964, not judged
Wire length                      432,295 um
Mutants                          2 of 2 items
================================ ===================================

The drc notes say what the check left out: the deck ran on 56 of the 276
windows of 10 um, and markers of 11 rules that stock blocks break too are
counted and not judged. Four mutants survived, as the notes list (one in the
color matrix's data path, three in the window requester's and the mesh
interpolator's control), within the check's bar.

The run stood in ``build/signoff/warp_engine``, where the top's sign-off
finds it for the engine's drc and lvs and for its levels check.

Run F6
======

The build folder of F4 was lost with its machine. The engine was rebuilt
once more, by the CI command on a clean clone of commit ec9d6e9 (flow through
the hold ECO, GDS and views, 42 minutes for the whole CI run), and make found
every stage of that build up to date in the working checkout of the same
commit. The sign-off command then ran every check on the engine again, on 12
cores, in 26 minutes, for a run whose drc and lvs read the GDS that the top's
run F7 merges (``top_signoff_2.rst``).

F6 prints the same verdict lines as F4 above, check for check and item for
item, with other end times (ir last, at 1,543 s), and ends in::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS warp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure of its report equals the table above (setup +4.104 ps and hold
+0.215 ps at SS in the functional mode, 65.80 mW, 0.593% drop, 432,295 um of
wire, no router or judged drc marker), except the RTL simulation's run time
(8.96 s). The command reports the engine's utilization as 67.5%, where
``make layout-figures`` reads 66.9%: the project's script divides the
standard-cell area, taps included, by the core area less the SRAM macros and
their halos (``scripts/layout_figures.tcl``), and the command's help does not
give its own formula.
