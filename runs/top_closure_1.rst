.. ---------------------------------------------------------------------------
.. top_closure_1.rst
.. Hold, port latency, SRAM seams and bus regions of the top
.. ---------------------------------------------------------------------------

===============================================================
Runs K1 to K4: Hold, Port Latency, SRAM Seams and Bus Regions
===============================================================

These runs take on the misses of the top's sign-off run F7 that the layout
causes: the fill port inputs (review finding R26), the hold misses into the
SRAMs (R28), the router markers between SRAM pairs (R24) and the mesh-ready
hop of engine 1. The clock gate enables (R23) and the scan enable tree (R25)
are left to their own work. The RTL, constraints and engine views are those
of commit 235d018, and every layout ran on 4 cores.

1 Causes
========

Sign-off's timing of F7 was read again path by path, and the routed top was
timed in the router, in OpenSTA and in OpenROAD's extraction.

SRAM seams. Neighbouring pairs stood 0.028 um apart. The M4 obstruction fills
each abstract, so the two edges are wide metal, and the technology's spacing
table asks 0.072 um between wide M4 shapes.

Extraction. The flow's final report read FF hold on the worst SRAM path
15.6 ps better than sign-off. The same netlist and parasitics in OpenSTA gave
the flow's figure within 0.1 ps, and sign-off's parasitics gave sign-off's, so the
difference lies in the extraction. OpenROAD's extraction of the flow's DEF,
with the via resistances that the platform gives its estimates, reproduces
sign-off to 0.01 ps. Setting those resistances in the router's own session
changed nothing.

::

   fill_entry[1][31] -> u_sram/wd_in[31] at FF   launch   SRAM clock   slack
   router's extraction                           373.1    447.5        -3.4
   sign-off (F7)                                 380.9    472.5        -19.0
   OpenROAD, flow's DEF, platform via R          380.9    472.5        -19.0

Port latency. The port budgets count from the register nearest the mean
clock arrival, and the input delay takes that register's late arrival at SS
and its early one at FF, with no reconvergence credit. The fill input
register sat about 20 ps ahead of the mean at SS in sign-off's timing (mean
582.6 ps), and with the reference's late arrival 85 ps of the cycle were
gone before the fill data arrived. Hold repair before routing counted from a
reference register that the clock tree stage picked on estimated parasitics
(``bank_word[240]``, 5 ps early at both corners after routing), with a
margin of 5 ps, and padded the port paths with one to five buffers. F7's fill inputs kept 13 to 40 ps of hold at FF,
while 387 of them missed setup at SS. In the flow's timing of the same
layout, 291 of the 344 failing fill paths carried four or five hold buffers.

SRAM clocks. Each SRAM clock hung on the net above its nearest register's
leaf through a BUFx4, often on another branch than the registers that write
the SRAM. On the worst path of F7 the SRAM's late clock came 92 ps after the
fill entry register's early one, against 50 ps of SRAM hold and a data path
of 93 ps, and no hold repair ran after routing.

Mesh-ready hop. ``u_mesh1.pop_credit`` had no region and stood 382 um from
the engine's pin, over the 350 um of M4.

2 Fixes
=======

Floorplan. Each SRAM slot is its width plus the M4 spacing of wide metal,
read from the technology and rounded up to a site, so neighbouring pairs
stand 0.082 um apart.

Clock tree. The top's hook hangs each SRAM clock on its bank's branch through
the strongest tree buffer. The buffer climbs one level at a time until the
SRAM leads the earliest register of its bank by 5 ps at both corners, at
most two levels above the leaf and with at most two such buffers on one net.
Run K1 let the buffers climb freely, and the loaded branches took the
tree's skew at SS from 28 to 99 ps.

Timing ECO. A new stage (``make eco-top``) works on a copy of the final
database. It extracts the final DEF in OpenROAD with the platform's via
resistances, then in the router:

* splits the input port registers that lead the mean clock arrival by more
  than 5 ps at SS off their leaf with one clock buffer, sized to bring them
  nearest the mean without passing it by more than 5 ps at FF;
* takes out each hold buffer on a port path that misses setup where every
  hold path through it keeps 5 ps at every corner without it;
* puts a delay cell (HB1 to HB4) before every endpoint under 5 ps of hold,
  unless that would take its setup slack at SS below zero;
* legalizes the new cells, reroutes the nets it touched, and refills.

Its gate asks for functional hold at every corner of the ECO's final report.
The sign-off configuration, ``signoff-top``, ``ci-layout``, the layout gate,
the equivalence proof and the routed bus check read the ECO's database.

Regions. Run K2 gave ``pop_credit`` a region under the engine's mesh pins, as
the bus plan places it. That pulled each mesh clock gate away from its port,
and the gate enables from the mesh ports lost about 45 ps (R23). From K3 the
register stands in the hub channel west of its group, beside the credit
station that it feeds.

Bus table. The plan lengths of vertical hops were measured again from the
positions of the 40 um hub and south strip, and the routed lengths are those
of K3 after its ECO.

3 Runs
======

The runs are listed below. K1 and K2 were scratch runs of scripts that
changed before they were committed. Setup is at SS and hold at FF, as the
flow's own report reads them with the router's extraction.

===== ================================================ ============ ======== ======== ======= =======
Run   Change                                           Stage        WNS (ps) TNS (ps) Hold    Markers
                                                                                      (ps)
===== ================================================ ============ ======== ======== ======= =======
K1    pair gap, SRAM taps free to climb, mesh queue    global route -108.5   -3,002   +0.9    --
      control under the mesh pins
K2    taps at most 2 levels up and 4 on a net,         final        -122.5   -13,202  +4.3    0
      pop_credit alone under the mesh pins
K3    taps with 2 on a net, pop_credit in the hub      final        -73.8    -4,623   +0.5    0
K3    timing ECO                                       eco          -73.8    -2,250   +0.4    0
===== ================================================ ============ ======== ======== ======= =======

K1 stopped at the route gate with 14,062 tracks of overflow, against 10,000
allowed. Its taps had climbed onto nets that fed up to 15 SRAM buffers, and
the tree's skew at SS grew from 28 to 99 ps at the tree stage. The mesh queue
control under the engine pulled the mesh clock gates north, and the gate
enables from the mesh ports missed by up to 108 ps. K2 limited the taps and
moved only ``pop_credit``. It routed with no marker, but the gate enables
still missed by 86 ps and the crossbar launch data by 122 ps, with 87 ps of
skew. K3 took ``pop_credit`` to the hub and allowed two taps on a net: its
global route read -51.7 ps (T14: -71.2 ps) with 4,106 tracks of overflow,
and its final stage -73.8 ps, TNS -4.62 ns over 345 endpoints (T14: -63.7 ps,
-5.96 ns, 498) with +0.5 ps of hold at FF (T14: -3.8 ps).

In K3, 22 of the 64 SRAMs lead their bank by 5 ps at both corners after the
tree. The others trail by up to 28 ps at SS, because the limits keep them
low on the branch.

The ECO of K3 split 5 leaves of input port registers, took out 340 of the
915 hold buffers on port paths that missed setup, and put 39 delay cells
before 38 endpoints. Its report lists them, and the two lines below give the
one endpoint whose hold could only be closed at the cost of setup, and one
that it left between 0 and 5 ps.

::

   u_mesh3.south_ready$_DFF_P_/D   HB2xp67,HB1xp67   27.0 7.1 -5.0   58.3 29.8 12.0   -28.1  setup given up
   under the margin: u_mesh2.credits[1]$_DFF_P_/D 40.2 17.2 2.2

4 Sign-Off Run K4
=================

Run K4 is the sign-off command's slack and electrical checks alone on the
database of K3 after its ECO, on 4 cores, in 17 minutes. Its verdict lines
are listed below, shortened where the command quotes the pending rows.

::

   OPEN  electrical   11 of 13 items passed, 992 s
         fail slew/func/SS: 72 pins over; worst u_group1.g_bank[2].u_bank.fill_entry[0][8]$_DFFE_PP_/SE 0.389 ns (at most 0.32)
         fail slew/shift/SS: 72 pins over; the same pins
   OPEN  slack        30 of 36 items passed, 995 s
         fail setup/func/SS: -0.086113 ns (at least 0), u_group1.u_crossbar.hold_beat[270]$_DFF_P_/QN to u_group1.u_crossbar.launch_data[270]$_DFFE_PP_/D; 140 of 57820 endpoints miss, by 2.869 ns in all
         fail setup/shift/SS: -2.0786 ns (at least 0), scan_en to u_group1.u_crossbar.launch_data[269]$_DFFE_PP_/SE; 2292 of 83762 endpoints miss, by 1698 ns in all
         fail hold/shift/SS: -0.063598 ns (at least 0), scan_en to u_reset.port_rst_n$_DFF_P_/SE; 1 of 83762 endpoints miss
         fail setup/shift/TT: -0.44374 ns (at least 0), scan_en to u_group1.u_crossbar.launch_data[269]$_DFFE_PP_/SE; 688 of 83762 endpoints miss, by 159.5 ns in all
         fail hold/shift/TT: -0.054747 ns (at least 0), scan_en to u_reset.port_rst_n$_DFF_P_/SE; 1 of 83762 endpoints miss
         fail hold/shift/FF: -0.052365 ns (at least 0), scan_en to u_reset.port_rst_n$_DFF_P_/SE; 1 of 83762 endpoints miss
   SIGNOFF PARTIAL wallowa (not signed off): 0 passed; open: slack, electrical

The figures of F7 and K4 are listed below, from the command's report files.

=================================================== ================= =================
Figure                                              F7                K4
=================================================== ================= =================
Functional setup at SS                              -65.2 ps          -86.1 ps
Failing setup endpoints, TNS                        619, -7.61 ns     140, -2.87 ns
Fill port inputs failing setup                      401, -63.4 ps     38, -45.5 ps
Crossbar launch data failing setup                  64, -54.5 ps      31, -86.1 ps
Fill station hops failing setup                     23, -48.5 ps      21, -45.2 ps
Clock gate enables failing setup (R23)              14, -65.2 ps      11, -69.6 ps
Functional hold at SS, TT, FF                       +17.4, +1.3,      +26.4, +11.8,
                                                    -19.0 ps          +1.8 ps
Failing hold endpoints at FF                        190               0
Functional setup at TT, FF                          +46.1, +95.8 ps   +41.1, +88.7 ps
Router markers of the flow's own check              24                0
Mesh-ready hop of engine 1                          382 um            250 um
Buses over their limit, routed                      1 (mesh ready e1) 1 (reset c0)
=================================================== ================= =================

In the shift mode K4 reads setup -2,078.6 ps at SS (2,292 endpoints; F7
-2,148.9 ps, 9,422) and -443.7 ps at TT, and hold -63.6, -54.7 and -52.4 ps
at SS, TT and FF on one endpoint, ``scan_en`` into the scan enable of
``u_reset.port_rst_n`` (F7: -46.8, -40.0 and -39.0 ps, 191 endpoints at FF).
The ECO works in the functional mode only, and the scan enable tree is the
subject of review finding R25. The scan enable also leaves 72 pins over the
slew limit at SS (F7: 30), the worst 389 ps (F7: 383 ps).

Functional hold now meets at every corner, and the fill port inputs miss on
38 endpoints instead of 401. The worst setup path is new: the hold beat of
group 1's crossbar into its launch register, -86.1 ps. The tree of K3
clocks the launch register at 557 ps (early) against 612 ps (late) for the
hold register, and the data takes 629 ps from the hold register's output.
The tree's skew at SS is 72 ps after routing (T14: 68 ps), and the crossbar
launch data, the fill station hops and the bank address paths go with it.

5 Open and Unchecked
====================

* Functional setup at SS still fails (140 endpoints), now led by the
  crossbar launch data of group 1, which the clock tree of K3 made worse.
  The crossbar launch data and the fill station hops were not mended.
* 42 of the 64 SRAM clocks in K3 do not lead their bank at both corners
  after the tree, because the taps are held low to keep the skew down. The
  ECO closes their hold with delay cells instead.
* The ECO gave up 28 ps of setup at ``u_mesh3.south_ready`` to close its
  hold, and left two mesh credit registers between 0 and 5 ps of hold at FF.
  Both lie on the mesh port paths whose enables R23 covers.
* The reset stage of column 0 is 351 um from the engine's ``rst_n`` pin on
  the routed top, 1 um over the M5 limit, and the far hop of engine 3 lane 0
  from group 0 is 502 um against 500 on the placed top (491 um routed).
* The mesh-ready hops are about 250 um, not the 20 um of the earlier plan,
  because ``pop_credit`` stands in the hub channel (bus table, section 7.1).
* Only the slack and electrical checks of sign-off ran on K3. Its drc,
  routing, LVS, equivalence, levels, power and IR checks, the project's
  flat timing, idle power, IR total, layout figures, scan shift and the
  layout gate were not run on it. ``make equiv-top`` now proves the ECO's
  netlist and was not run either.
* The ECO times its new nets without wire and reroutes them afterwards. Its
  figures are OpenROAD's extraction of the DEF, and sign-off agreed with it
  on K4. The ECO's own final report, which the router extracts, is the one
  that its gate reads.
* The scan enable misses of the shift mode (R25), 12 ps worse at the one
  hold endpoint than in F7, and its 72 pins over the slew limit (30 in F7)
  were left alone.
* The stage gate of the ECO has no bad input of its own in the tests.
