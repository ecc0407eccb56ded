.. ---------------------------------------------------------------------------
.. top_signoff_2.rst
.. Whole sign-off runs of the routed top
.. ---------------------------------------------------------------------------

=========================================
Runs F5 and F7: Whole Sign-Off of the Top
=========================================

The sign-off command ran every check on the top of run T14, rebuilt from
commit 9db35c3, with the engine as a hardened block whose views and GDS come
from the same commit and whose own whole run is F4
(``engine_signoff_3.rst``). The top's placed and routed database is that of
T14: make reran only the GDS merge, since the engine's GDS carries the time
of its write. Both runs used 11 cores on a machine of 15 cores and 47 GB.

1 Runs
======

Run F5 took 105 minutes (851 minutes of processor time). Its memory peaked at
39 GB, 75 minutes in, while the timing checks and the drc windows ran side by
side. It is the first run of the top in which every check finished. Three
checks failed only on their rows in ``signoff/pending``, which the command
asks to remove once nothing fails under them (drc, routing and levels), and
the record check ended in error, since ``signoff.csv`` beside this file held
no row for the top yet.

A repeat of F5 with those three rows removed, and with ``--record`` so
that the command would write the top's figures into ``signoff.csv``, was cut
off with its machine, and the build folder was lost. Run F7 is that repeat on
the top rebuilt by the CI command from a clean clone of commit ec9d6e9 (the
same RTL, constraints and flow as 9db35c3), after the engine's run F6 on the
same build (``engine_signoff_3.rst``), on 11 cores (section 5).

2 Verdict Lines of F5
=====================

The verdict lines of F5 are listed below in the order printed, with the
seconds after the start at which each check ended, and the failing items.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    6 of 6 items passed, 99 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 127 s
   PASS  bench        15 of 15 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  placement    4 of 4 items passed, 376 s
   PASS  crossings    4 of 4 items passed, 383 s
   PASS  rtl          6 of 6 items passed, 391 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  grid         7 of 7 items passed, 1053 s
   OPEN  mutants      1 of 2 items passed, 1131 s
         fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
   OPEN  electrical   11 of 13 items passed, 1860 s
         fail slew/func/SS: 30 pins over; worst u_group1.u_crossbar.launch_data[261]$_DFFE_PP_/SE 0.3832 ns (at most 0.32)
         fail slew/shift/SS: 30 pins over; the same pins
   PASS  parasitics   3 of 3 items passed, 1863 s
   OPEN  slack        29 of 36 items passed, 1872 s
         fail setup/func/SS: -0.065184 ns, u_group2.u_crossbar.launch_valid[1] to u_return1_lane0.u_gate.u_icg/ENA; 619 of 57820 endpoints miss, by 7.611 ns in all
         fail hold/func/FF: -0.01897 ns, u_group2.g_bank[13].u_bank.fill_entry[1][31] to its SRAM's wd_in[31]; 190 of 57820 endpoints miss, by 0.9128 ns in all
         fail setup/shift/SS: -2.1489 ns, scan_en to u_mesh0.u_gate.u_icg/SE; 9422 of 83762 endpoints miss, by 8936 ns in all
         fail hold/shift/SS: -0.04681 ns, scan_en to u_reset.port_rst_n/SE; 1 of 83762 endpoints miss
         fail setup/shift/TT: -0.50097 ns, scan_en to u_mesh0.u_gate.u_icg/SE; 2813 of 83762 endpoints miss, by 491.7 ns in all
         fail hold/shift/TT: -0.039962 ns, scan_en to u_reset.port_rst_n/SE; 1 of 83762 endpoints miss
         fail hold/shift/FF: -0.038961 ns, scan_en to u_reset.port_rst_n/SE; 191 of 83762 endpoints miss, by 0.9518 ns in all
   PASS  corners      11 of 11 items passed, 1875 s
   PASS  power        3 of 3 items passed, 2018 s
   PASS  macros       11 of 11 items passed, 2024 s
   PASS  exceptions   3 of 3 items passed, 3700 s
   PASS  clocks       10 of 10 items passed, 3702 s
   PASS  constrained  19 of 19 items passed, 3702 s
   PASS  sdc          20 of 20 items passed, 3702 s
   OPEN  ir           0 of 2 items passed, 4215 s
         fail drop/VDD: 21.353 % (at most 2), 149 mV at u_engine0 (119.664, 510.794)
         fail drop/VSS: 21.249 % (at most 2), 149 mV at u_engine3 (838.944, 510.41)
   PASS  lvs          7 of 7 items passed, 4669 s
   FAIL  drc          3 of 4 items passed, 5652 s
         fail pending/*: nothing fails under the pending row wallowa:drc: remove the row
   FAIL  routing      6 of 7 items passed, 6260 s
         fail pending/*: nothing fails under the pending row wallowa:routing: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row wallowa:levels: remove the row
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for wallowa: run once with --record, and commit it
   SIGNOFF FAIL wallowa (not signed off): 22 passed; failed: routing, drc, levels, record; open: mutants, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

3 What F5 Settles
=================

drc. The deck ran on 1,114 of the die's 5,568 windows of 10 um, as the
command samples a die of this size, at about 55 seconds a window and job,
and found no marker in a judged rule. 435,099 markers lie in 13 rules that
stock blocks break too, which the command counts and does not judge. The
GDS holds every wire, via and pin of the database, and the same cells. The
estimate of 28 hours in run F3a came from windows that shared two cores
with the other checks; on 11 cores the drc check ended 94 minutes in.

routing. The router's checker, run afresh over the whole die in strips,
finds no violation, no open among 146,464 signal nets, no short, no signal
net above M7 and no supply above M9. The 504 markers that F3 had counted in
its first strip before it was stopped do not stand in this result; the
command's help says that the markers which a bare check reports at its
tiles' edges are left out, and F3's count was that of an unfinished check. The flow's own final check still counts
24 M4 spacing markers between the obstructions of back-to-back SRAM pairs
(drc_wallowa in ``signoff/pending``), where neither the routing check nor
the deck finds one, since the SRAM abstracts have no layout of their own.

levels. The engine's whole run F4 says PASS, and the level check accepts the
engine's GDS, views and run as they stand.

The checks that pass in F3 pass again, and the failing items of the checks
that both runs finished read the same, figure for figure.

4 Misses by Cause
=================

The misses are those of F3, with the same figures. The path lists below
were read from the timing reports of F3 and F5 (every failing endpoint,
grouped by its start and end unit).

Functional setup at SS, 619 endpoints, TNS -7.61 ns:

====================================================== ========= ===== ==========
Group                                                  Endpoints Worst TNS (ps)
====================================================== ========= ===== ==========
Fill port inputs into the fill input register          401       -63.4 -4,682
Crossbar launch data (rotate and hold registers)       64        -54.5 -1,022
Clock gate enables of groups, lanes, mesh (R23)        14        -65.2 -559
Bank address into the banks' word address              26        -37.7 -477
Fill stations into the fill entry registers            23        -48.5 -310
Mesh port inputs                                       61        -38.0 -234
Return lane data                                       13        -26.5 -181
Others (request network, parity error, ports)          17        -29.1 -146
====================================================== ========= ===== ==========

The timing report lists the clock at the top's registers between 549 and
634 ps at SS (median 579 ps). The port budgets count from the mean clock arrival, which the path
of ``fill_data[470]`` takes at a rotate register clocked at 623 ps, while
the fill input register captures at 538 ps: 85 ps lost before the path
begins. Hold repair also left two buffers (57 ps) before the register's D
pin. This group, review finding R26, is most of the functional setup miss.

Functional hold at FF, 190 endpoints: 184 lie on the fill path into the
SRAMs (fill station to fill entry register, and fill entry register to the
SRAM's write data), 178 of them in group 2, whose registers are clocked
latest (median 599 ps at SS). The SRAM clock hangs a buffer below its bank
registers' leaf, and no hold repair runs after routing at the top (R28).

Shift mode: the scan enable reaches its 83,762 endpoints through the
repair's fanout tree, 2.15 ns late at SS and 0.50 ns at TT, with 30 pins
over the slew limit; its hold miss is at ``u_reset.port_rst_n`` (R25).

IR drop: 149 mV (21.35% and 21.25%) at the engines' supply nodes, 108 mV at
the top's worst cell in the north strip above engine 0, and a median cell
drop of 19 mV (2.7%), with the 19 M9 straps of each rail as sources (R27).

Mutants: 21 of 30 caught in the overall draw (bar 26) and 17 of 20 in
control (bar 14), as in CI; the command did not look for differences that
no output uses, since the design is too large.

Power at TT: 834.3 mW on the bench's workload, 738.9 mW of it in macros
(each engine counts with the 65.8 mW of its own run F4).

5 Run F7
========

Run F7 (section 1) took 93 minutes on 11 cores. It printed the verdict lines
below, in that order, with the seconds after the start at which each check
ended. The text that the command adds to each failing item from its row in
``signoff/pending`` is left out here, and so is the path of the mutant
table.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 98 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  crossings    4 of 4 items passed, 271 s
   PASS  rtl          6 of 6 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 528 s
   OPEN  mutants      1 of 2 items passed, 816 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
   PASS  parasitics   3 of 3 items passed, 1182 s
   OPEN  electrical   11 of 13 items passed, 1182 s
           fail slew/func/SS: 30 pins over; worst u_group1.u_crossbar.launch_data[261]$_DFFE_PP_/SE 0.3832 ns (at most 0.32), load_slew120378/A 0.3831 ns (at most 0.32)
           fail slew/shift/SS: 30 pins over; worst u_group1.u_crossbar.launch_data[261]$_DFFE_PP_/SE 0.3832 ns (at most 0.32), load_slew120378/A 0.3831 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1191 s
           fail setup/func/SS: -0.065184 ns (at least 0), u_group2.u_crossbar.launch_valid[1]$_DFF_P_/QN to u_return1_lane0.u_gate.u_icg/ENA; 619 of 57820 endpoints miss, by 7.611 ns in all
           fail hold/func/FF: -0.01897 ns (at least 0), u_group2.g_bank[13].u_bank.fill_entry[1][31]$_DFFE_PP_/QN to u_group2.g_bank[13].u_bank.u_sram.u_macro/wd_in[31]; 190 of 57820 endpoints miss, by 0.9128 ns in all
           fail setup/shift/SS: -2.1489 ns (at least 0), scan_en to u_mesh0.u_gate.u_icg/SE; 9422 of 83762 endpoints miss, by 8936 ns in all
           fail hold/shift/SS: -0.04681 ns (at least 0), scan_en to u_reset.port_rst_n$_DFF_P_/SE; 1 of 83762 endpoints miss, by 0.04681 ns in all
           fail setup/shift/TT: -0.50097 ns (at least 0), scan_en to u_mesh0.u_gate.u_icg/SE; 2813 of 83762 endpoints miss, by 491.7 ns in all
           fail hold/shift/TT: -0.039962 ns (at least 0), scan_en to u_reset.port_rst_n$_DFF_P_/SE; 1 of 83762 endpoints miss, by 0.03996 ns in all
           fail hold/shift/FF: -0.038961 ns (at least 0), scan_en to u_reset.port_rst_n$_DFF_P_/SE; 191 of 83762 endpoints miss, by 0.9518 ns in all
   PASS  corners      11 of 11 items passed, 1191 s
   PASS  grid         7 of 7 items passed, 1353 s
   PASS  power        3 of 3 items passed, 1381 s
   PASS  macros       11 of 11 items passed, 2561 s
   PASS  exceptions   3 of 3 items passed, 2664 s
   PASS  constrained  19 of 19 items passed, 2666 s
   PASS  clocks       10 of 10 items passed, 2666 s
   PASS  sdc          20 of 20 items passed, 2666 s
   PASS  lvs          7 of 7 items passed, 3533 s
   OPEN  ir           0 of 2 items passed, 3993 s
           fail drop/VDD: 21.353 % (at most 2), 149 mV at u_engine0 (119.664, 510.794)
           fail drop/VSS: 21.249 % (at most 2), 149 mV at u_engine3 (838.944, 510.41)
   PASS  drc          3 of 3 items passed, 4468 s
   PASS  routing      6 of 6 items passed, 5534 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_cycle=0.492 bench_window_latency_cycles=11 synth_cells=78880 die_area_um2=5.4973e+05 core_area_um2=5.4643e+05 cell_area_um2=22583 wire_length_um=5.2238e+06 power_mw=834.28 period_ns=0.678 setup_slack_ns=-2.1489 hold_slack_ns=-0.04681 timed_endpoints=1.4195e+05 exceptions=1 excepted_endpoints=0
   SIGNOFF OPEN wallowa (not signed off): 25 passed; open: mutants, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes or fails as in F5, and every failing item reads as in F5,
figure for figure: the three checks that F5 failed only on their pending
rows pass now that the rows are gone. The verdict is SIGNOFF OPEN: all that
fails is listed in ``signoff/pending``; the top is not signed off. The record
check wrote the top's 14 figures into ``signoff.csv`` beside this file
(committed with this record), against which later runs are compared.

The figures of F7's report per mode and corner (ps):

======= ====== ========== ========= ==========
Mode    Corner Setup WNS  Hold WNS  Setup TNS
======= ====== ========== ========= ==========
func    SS     -65.2      +17.4     -7,611
func    TT     +46.1      +1.3      0
func    FF     +95.8      -19.0     0
shift   SS     -2,148.9   -46.8     -8,936,000
shift   TT     -501.0     -40.0     -491,700
shift   FF     +385.0     -39.0     0
======= ====== ========== ========= ==========

Setup TNS is the sum over the failing endpoints that the verdict line gives;
the report gives no TNS where no endpoint fails. Other figures: die 959.04 x
573.21 um (549,731 um2), core 956.88 x 571.05 um (546,426 um2), 142,175
placed cells, 5,223,810 um of wire, no router violation, no judged drc
marker (435,099 in stock rules), 834.3 mW at TT (738.9 mW in macros), IR
drop 21.353% (149.5 mV), clock latency 582.5 ps and skew 84.9 ps at SS,
line coverage 99.17% and branch coverage 98.57%, mutants 70% and 85%.

6 Project Checks
================

The project's own checks ran on the sign-off runs F4 and F5 and on the
routed netlists of both levels, and ran again with ``make signoff-checks``
on F6 and F7 and the netlists of their build, with the same result in every
row:

=============== =============================================================== ======
Check           Result                                                          Status
=============== =============================================================== ======
flat timing     func setup -65.2 ps at SS (302 endpoints: 300 in the top, 2 on  open
                engine-to-top request paths at -18.7 ps), func hold -18.8 ps at
                FF (198, in the top), shift setup -2,575.8 ps at SS (95,409),
                shift hold -55.5 ps at SS; paths inside the engines meet
IR over levels  21.95% (VDD) and 21.81% (VSS) against 3% per rail               open
idle power      1.91% of full load at TT                                        met
layout figures  SLVT 8.3% flat, engine utilization 66.9%, channels 11.664 um    met
bus lengths     the mesh-ready hop of engine 1 is 382 um against 20 um          open
scan shift      all 8 engine chains and 12 top chains shift and read back       met
equivalence     both routed netlists equal their RTL                            met
=============== =============================================================== ======

The IR check over both levels first refused F5: it took only a passed or
failed ir check as one that had run, and F5 reports the top's ir check as
open, since ``signoff/pending`` lists it. The check now reads an open ir
check too, and its test has a case of each status.

7 Grid Trials for the Drop
==========================

``make ir-grid-trial`` reads the routed top, removes its supply wires,
builds the grid again with ``flow/wallowa/pdn.tcl`` at other strap pitches,
and solves the static drop with the cell powers of the top's sign-off run
and 65.8 mW for each engine (``scripts/ir_grid_trial.tcl``). The trial's
absolute drops are not sign-off's: the as-built grid reads 8.94% there,
where sign-off reads 21.35%. They rank the grids. Trial I1 ran the five
variants on F5's powers, and trial I2 repeated m89_25 and m7_10.8_m89_25 on
F7's, which are the same, with the same drops:

================ ================================== ============ ============
Variant          Straps changed                     VDD worst    VSS worst
================ ================================== ============ ============
as built         none (M7 21.6 um, M8 and M9 50 um) 8.94%        8.71%
m89_25           M8 and M9 every 25 um              2.09%        3.34%
m7_10.8          M7 every 10.8 um                   4.94%        4.60%
m7_10.8_m89_25   both of the above                  1.58%        1.57%
m7_10.8_m89_20   M7 10.8 um, M8 and M9 20 um        1.52%        1.57%
================ ================================== ============ ============

Sign-off's own figure for a trial grid comes from ``make
ir-grid-signoff-VARIANT``: the command's power and ir checks alone
(``--only power,ir``, SIGNOFF PARTIAL) on the trial's DEF, with the top's
configuration otherwise unchanged. Run I3 did this for m89_25 and run I4 for
m7_10.8_m89_25, each in about 30 minutes on two cores. I3:

::

   PASS  power        3 of 3 items passed, 592 s
   OPEN  ir           0 of 2 items passed, 1824 s
           fail drop/VDD: 13.138 % (at most 2), 92 mV at u_engine0 (119.664, 510.794)
           fail drop/VSS: 14.674 % (at most 2), 103 mV at u_engine3 (838.944, 510.41)
           note: static, with ideal supplies: VDD over its 57 pin shapes on M9; VSS over its 58 pin shapes on M9

I4::

   PASS  power        3 of 3 items passed, 581 s
   OPEN  ir           0 of 2 items passed, 1756 s
           fail drop/VDD: 10.029 % (at most 2), 70.2 mV at u_engine1 (359.424, 510.794)
           fail drop/VSS: 8.816 % (at most 2), 61.7 mV at u_engine3 (838.944, 510.41)
           note: static, with ideal supplies: VDD over its 57 pin shapes on M9; VSS over its 58 pin shapes on M9

``scripts/ir_grid_summary.py`` reads the voltage files of F7, I3 and I4
(``build/signoff/NAME/ir``) and splits the drop between the engines' supply
nodes and the top's own cells, with the median over all pins:

======================== ==== ======= ======= ====== ======
Run                      Rail Worst   Engines Cells  Median
======================== ==== ======= ======= ====== ======
F7, as built             VDD  21.35%  21.35%  15.38% 2.69%
F7, as built             VSS  21.25%  21.25%  6.62%  2.50%
I3, m89_25               VDD  13.14%  13.14%  3.32%  0.80%
I3, m89_25               VSS  14.67%  14.67%  7.20%  0.84%
I4, m7_10.8_m89_25       VDD  10.03%  10.03%  2.28%  0.40%
I4, m7_10.8_m89_25       VSS  8.82%   8.82%   4.89%  0.43%
======================== ==== ======= ======= ====== ======

Doubling the M8 and M9 straps brings sign-off's drop from 21.35% to 13.14%
(VDD) and from 21.25% to 14.67% (VSS), with three times as many M9 sources,
and doubling the M7 straps as well brings it to 10.03% and 8.82%. Both stay
far from the 2% of the top, and the worst node stays at an engine. On I4's
grid the top's own cells drop at most 2.28% on VDD, while each engine's
supply node still drops 10%: most of the remaining drop lies between the
top's grid and the node at which sign-off draws each engine's current, that
is in the engine's pin shapes and the vias onto them. The top's worst cells
on I4's grid are a clock buffer at the south edge (VDD, 2.28%) and a filler
at the north edge above engine 0 (VSS, 4.89%). The straps are not the main resistance in
sign-off's model; the path into each engine's grid, with the supply
sources, needs its own study (review finding R27). M8 and M9 carry no signal wires, so a
change there alone could be made on the routed top; an M7 change cannot,
since the top routes signals on M7.
