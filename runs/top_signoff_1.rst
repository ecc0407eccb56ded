.. ---------------------------------------------------------------------------
.. top_signoff_1.rst
.. First sign-off runs of the routed top
.. ---------------------------------------------------------------------------

===========================================
Runs F3a and F3: Sign-Off of the Routed Top
===========================================

The sign-off command ran on the top of run T14 (commit e8ab14a, RTL of
cb16959), with the engine as a hardened block whose views, GDS and own run
are those of run F2. The engine's run was placed under
``build/signoff/warp_engine`` for the levels check.

1 Runs
======

Run F3a was a whole run on two cores. After 69 minutes it had passed 17
checks and failed three (electrical, slack, ir), and its drc check had
finished 31 of the 1,114 windows into which the deck splits the top, at
about three minutes a window for each job. At that rate the deck alone
would have taken about 28 hours, so F3a was stopped. The command's own
guidance for a top is to leave drc out until the rest passes. Run F3 then
ran every other check on four cores, until it was stopped in its routing
check (section 4). The drc check of the top has not run, and it stands in
``signoff/pending``.

2 Verdict Lines of F3
=====================

The verdict lines of F3 are listed below, in the order printed, with the
failing items. Setup and hold are from the command's own timing of the top
by the engine's Liberty views.

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 30 pins over; worst u_group1.u_crossbar.launch_data[261]/SE 0.3832 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.065184 ns, u_group2.u_crossbar.launch_valid[1]/QN to u_return1_lane0.u_gate.u_icg/ENA; 619 of 57820 endpoints miss
         fail hold/func/FF: -0.01897 ns, u_group2.g_bank[13].u_bank.fill_entry[1][31]/QN to ...u_sram.u_macro/wd_in[31]; 190 of 57820 endpoints miss
         fail setup/shift/SS: -2.1489 ns, scan_en to u_mesh0.u_gate.u_icg/SE; 9422 of 83762 endpoints miss
         fail hold/shift/SS: -0.04681 ns, scan_en to u_reset.port_rst_n/SE; 1 of 83762 endpoints miss
   PASS  corners      11 of 11 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 21.353 % (at most 2), 149 mV at u_engine0 (119.664, 510.794)
         fail drop/VSS: 21.249 % (at most 2), 149 mV at u_engine3 (838.944, 510.41)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  lvs          7 of 7 items passed

3 Findings
==========

The functional setup misses are those of the final report of T14: clock gate
enables from far registers, the parity reduction of the read data and the
fill station hops (review finding R23). The functional hold misses at FF lie
on the fill entry registers that feed the SRAM write data: the SRAM clock
hangs on the net above its bank registers' leaf through a buffer of its own,
which puts it up to 20 ps after those registers, and no hold repair ran after
routing. The tree should tap the SRAM clock one level earlier, as planned.

In the shift mode the scan enable reaches the registers and the engines
through the repair's fanout tree, over 2 ns late at SS, and 30 of its pins
break the slew limit (review finding R25). The functional flow holds the
scan enable constant, so no stage timed or repaired it.

The static drop of 149 mV (21%) sits at the engines' supply nodes. The
engines draw about 94 mA each, and the top's grid reaches their M6 straps only
through the M7 straps every 21.6 um, fed from M8 and M9 every 50 um. The
median drop of the top's own cells is 19 mV (2.7%), and the worst, 108 mV, is
in the north strip above engine 0. The top grid needs denser M7 to M9 over
the engine row and the real bump positions as sources.

The LVS, equivalence and gate-level checks pass, so the layout holds the
design that the RTL describes, and the floorplan, grid, macro and constraint
checks pass at the top as they do at the engine.

4 Not Finished
==============

F3 was stopped after 101 minutes with its routing, mutants and levels checks
unfinished, so it wrote no report.json and no final verdict line. The routing
check had spent 50 minutes on the strip west of x = 85.3 um, first in tiles
of 17 um (504 markers) and then again in tiles of 21 um. At that rate the die
would take many hours. Most of the 504 markers are end-of-line keep-out on M3
to M6 and minimum width on M5 (110, at y = 19 um in the south strip), none of
which the router's own final check had counted; they are not examined yet. The mutant figures of the top come from CI instead (21
of 30 overall, 17 of 20 in control, listed as wallowa:mutants), and the levels
check has not run. The figures of the report-reading project checks that need
report.json (``make ir-total``) could not be taken, and the drop figures above
are from the verdict lines.

The run is therefore not a whole sign-off run of the top. The rows
wallowa:electrical, wallowa:slack, wallowa:ir, wallowa:drc, wallowa:routing
and wallowa:levels in ``signoff/pending`` hold its misses and what did not
run.
