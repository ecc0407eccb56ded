.. ---------------------------------------------------------------------------
.. engine_signoff_2.rst
.. Whole sign-off run of the engine after the hold ECO
.. ---------------------------------------------------------------------------

==================================================
Run F2: Whole Sign-Off of the Engine after the ECO
==================================================

The sign-off command ran every check on the engine's routed database after
the hold ECO stage (the R2 layout with one delay cell before the failing
scan-enable pin), with the RTL and bench of commit 25ed535, 4 cores and
``--record``, in 56 minutes. It ended in SIGNOFF PASS for the engine level.
The figures it recorded stand in ``signoff.csv`` beside this file, which the
command writes and compares on later runs.

Its verdict lines are listed below.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS warp_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures that changed from run F1 are listed below.

============================== ============= ==============
Figure                         F1            F2
============================== ============= ==============
Hold slack, shift, SS (ps)     -25.7         met (worst +0.2)
Gate-level runs passing        0 of 24       24 of 24
Coverage check                 row stale     passed
Setup slack, func, SS (ps)     +4.1          +4.1
Hold slack, func, SS (ps)      +0.2          +0.2
============================== ============= ==============

This signs off the engine at its own level only. Flat timing with the top,
the top's use of the routed engine's views, and the top itself are open. The
functional hold at SS has only 0.2 ps to spare (``mesh_data[3]`` to the
configuration decoder's beat register), against 4.3 ps in the flow's own
report, and the DRC deck ran on a sample of the die's windows, as in F1.
