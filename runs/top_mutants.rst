.. ---------------------------------------------------------------------------
.. top_mutants.rst
.. Mutant survivors of the top and the lane merge check
.. ---------------------------------------------------------------------------

==================================================
Runs M1 to M5: Top Mutant Survivors and Lane Merge
==================================================

Runs M1 to M5 are sign-off runs of the function checks alone, on two cores.
M1 is the top at commit 235d018, before this work, and M2 the top at commit
1f52afc, with the merge assertion of the return lane restored and the
survivor proofs added. Both ran ``--only bench,coverage,mutants``. The engine
is tested through the top bench and so runs the restored assertion too. M3
ran its gate-level simulation and M4 its bench, coverage and mutant checks,
both at commit 1f52afc on the engine netlists of the baseline build. M5
repeats M2 with the design check on commit 9acb46a, after main's registered
gate enables of the top (43c5050) were merged.

1 Mutant Survivors
==================

M1 draws the same mutants as F7 and leaves the same twelve survivors, nine in
the overall draw and three in control. M5 draws anew in the top modules that
main changed and leaves eleven, eight and three. Survivors 0, 3, 5, 14, 23,
25, 26 and 27 stay, the lane and bank-write gate terms (17 and 99 of M1) leave
the draw, and a group gate term (97) comes in, while the frame height and the
requester reset move from 97 and 104 to 98 and 103. None of them changes a
value at a port of the top. The sign-off bench cannot reach them by other
means: it may not name signals inside ``dut`` nor bind into it, and its mutant
runs simulate a flat netlist that Yosys writes from the mutated RTL, with the
assertions dropped. A white-box check of gate enables in standby or of SRAM
address pins would therefore fail the design check, and would find no signal
to read in the mutant runs. Each survivor was instead read against the
specification (sections 3, 4.4, 5.2, 8.2, 8.4 and 10.5) to decide whether it
is equivalent.

Three survivors are proved equivalent. In survivor 3 only bits 9:8 of the
row filter's low byte are read, and forcing bit 2 of a sum to 1 never
carries, so the edited ``horizontal_filter`` equals the RTL in all 1,376
paired ports and register bits. In survivor 5 the sequencer step of
``pixel_queue`` runs 0, 1 at two rows per cycle, and k-induction shows bit 1
of the filter step at 0 from the second clock after a reset. In survivor 14
the low-two fold would need a code with last index 1, which the requester
never forms, and PDR shows from a start of zeros that no such code leaves the
requester, the pixel queue or the row filter tag, which the vertical kernel
reads unchanged. The team's equivalence checker was tried first on survivor
3 and gave no answer within its budget of 276 s, so Yosys's own equivalence
commands and SymbiYosys stand in for it. Each proof fails on its bad input,
as the lines below from ``make test-prove-survivors`` show.

.. code-block:: text

   survivor: low_byte_bit8.sed: horizontal_filter differs from its original
   SBY [build/flow/survivors/filter_step_bad] DONE (FAIL, rc=2)
   SBY [build/flow/survivors/fold_bad] DONE (FAIL, rc=2)

The other survivors are not proved, eight in M5, and ``signoff/pending`` gives
for each the reason that no port sees it. The sign-off check's own search for
differences that no output uses, which would set aside survivor 23 (an address
bit inverted at every access) and survivor 26 (reads of the ring while idle),
reports that the design is too large for it.

2 Lane Merge Assertion
======================

Commit 3a88e93 removed ``merge_exclusive`` from ``return_lane``. Its disable
term was the lane's reset, which is itself a register of the reset pipeline.
From an all-ones or random start that register is high before the port reset
reaches it, while both launch registers of the lane hold ones, so the
assertion fired at the first clock edge. The unit testbench reproduces this
with the old disable, in Verilator from all ones:

.. code-block:: text

   %Error: return_lane.sv:85: Assertion failed in merge_tb.dut.merge_exclusive: 'assert' failed.

The assertion is restored with a second disable term, a flag that is cleared
at time zero and set by the lane's reset. The flag and the assertion stand in
a region that synthesis skips, so the netlist, the mutant draw and the
Yosys-read RTL of the checks are unchanged. The twelve bench runs pass in
Verilator with the assertion compiled in, from a start of zeros, of ones and
of random values (36 runs), and in the four-state simulator, both at commit
1f52afc and on the merged tree of M5 beside main's new gate enable
assertions. ``make test-merge-exclusive`` passes from an
unknown and from a random start, with both launch registers full before the
reset, and fails on a double launch after the reset.

3 Results
=========

The figures of the three top runs are compared below.

================================ ================ ================ ================
Item                             M1 (235d018)     M2 (1f52afc)     M5 (9acb46a)
================================ ================ ================ ================
Overall draw caught              21 of 30 (70%)   21 of 30 (70%)   22 of 30 (73.3%)
Control draw caught              17 of 20 (85%)   17 of 20 (85%)   17 of 20 (85%)
Survivors proved equivalent      0                3                3
Bench runs with merge_exclusive  0 (removed)      12 of 12         12 of 12
Lines and branches covered       99.17%, 98.57%   99.18%, 98.58%   99.19%, 98.59%
Bench, simulation time           8.4 s            9.4 s            7.2 s
Check time, bench and coverage   304 s, 315 s     489 s, 503 s     294 s, 304 s
Check time, mutants              1,086 s          1,216 s          1,052 s
Total, two cores                 18 min           20 min           18 min
================================ ================ ================ ================

Every mutant has the same verdict in M1 and M2. Only the run that catches
some of them changes, because the check orders the runs by their time. M2
ran on a busier machine (a load average of 11 to 13 against about 6 during
M1), which accounts for its longer times, as the stimulus of the bench is
unchanged.

The engine's runs with the restored assertion are compared below with F6,
its last whole run.

================================ ==================== ====================
Item                             F6 (ec9d6e9)         M3 and M4 (1f52afc)
================================ ==================== ====================
Gate-level runs passed           96 of 96             96 of 96 (M3)
Overall draw caught              29 of 30 (96.7%)     29 of 30 (96.7%)
Control draw caught              17 of 20 (85%)       17 of 20 (85%)
================================ ==================== ====================

The engine's mutants are caught as before, with the same survivors. The
gate-level runs are those in which the assertion first fired (run F1,
``engine_signoff_1.rst``). There the top RTL around the engine netlist starts
from all ones and from three random states, and all 48 runs on each netlist
pass. M3 also started the bench, coverage and mutant checks, which stopped
when the machine's disk filled during their builds (``No space left on
device``). M4 repeated them alone in 14 minutes.

4 Not Checked
=============

The nine survivors of section 1 that are not proved remain open. The proofs
of survivors 5 and 14 are module proofs joined by reading the wiring of
``warp_engine``, and the proof of survivor 14 starts from zeros as the
sign-off check's own proofs do. The top's gate-level runs were not repeated,
since its netlists hold no assertion and synthesis reads the same RTL. M3 and
M4 ran before the merge of 43c5050, so the engine's runs with main's changed
top RTL around it are not repeated here. The
occupancy assertion of the mesh channel, removed in 5f43800 for the same
reason, is not restored here.
