.. ---------------------------------------------------------------------------
.. top_scan_enable.rst
.. Planned scan enable tree of the top
.. ---------------------------------------------------------------------------

==============================================
Runs N1 to N4: Planned Scan Enable of the Top
==============================================

Runs N1 and N2 route the top with the scan enable tree of specification
section 8.5, built by the placement hook ``place_scan_enable.tcl``, N1 from
the tree at commit 0fb6102 and N2 from the tree at 14b46da. Runs N3 and N4
are the sign-off command's slack and electrical checks on the routed
database of N2. The baseline is the layout of commit 0cd2222, which repeats
run T14 (setup -63.7 ps at SS, hold -3.8 ps at FF in the final report). The
layouts ran with 3 threads and the sign-off runs with 3 jobs.

1 Cause
=======

In the whole sign-off run F7 the shift mode missed setup by 2,148.9 ps at SS
(9,422 endpoints) and hold by 46.8 ps at SS, all on paths from ``scan_en``,
with 30 pins over the slew limit (review finding R25). The functional SDC
holds ``scan_en`` at 0, so timing-driven global placement buffers the net for
slew and load alone. On the placed baseline the tree held 1,553 buffers and
inverters, up to 46 deep, and the worst path of F7 passed 55 of them after
the port buffer. Timed with the shift SDC, the engine pins took ``scan_en``
1,498 to 2,824 ps after the port, against the 1,000 ps that the engine's
budget leaves to the top.

The hold miss is at ``u_reset.port_rst_n``, the reset register beside the
port. Its scan enable pin hung on the port buffer's net, and the register is
clocked after the mean arrival from which the input delay counts (F7, FF)::

   0.3734 ^ u_group2.u_rotate.window_data[103]$_DFF_P_/CLK   (reference)
   0.3878 v u_reset.port_rst_n$_DFF_P_/SE                    (arrival)
   0.4108 ^ u_reset.port_rst_n$_DFF_P_/CLK
  -0.0390   slack (VIOLATED)

2 Fix
=====

The hook runs before placement repair. It removes the buffers and inverters
that global placement put on ``scan_en`` (1,237 of them), so that every load
hangs on the port net again, and builds the tree of section 8.5 from the
placed loads: a root at the port, separate branches to the four engine pins,
and a spine along the hub channel with a tap in each group column. Its cells
and the nets above the leaves are kept from later repair, and the planned
nets run on M6 and M7. Every register of the top now sees at least seven
buffers after the port (9 to 11 on N2), which removes the cause of the hold
miss rather than padding that one pin. ``make scan-enable-top`` reports the
tree in the shift mode on a saved stage
(``flow/common/report_scan_enable.tcl``).

Run N1 built 2,043 buffers with all 372 nets above the leaves on M6 and M7.
Its routed spine, one driver for both halves, reached 335.6 ps of slew at
SS (119 fF extracted), and its global route ran 4,404 tracks over capacity
against the baseline's 1,731, mostly on M4 and M6 in the channels. Its
functional setup fell to -133.0 ps (987 endpoints). Run N2 gives each half
of the spine its own driver and a repeater halfway, keeps M6 and M7 for the
38 planned nets only, and lets a leaf span 40 um, which leaves 1,941
buffers. The hook was tidied after N2. On the baseline's global placement the
tidied hook and that of N2 build the same 1,941 cells on the same nets and
at the same places.

3 Results
=========

The scan enable figures below are from the shift-mode report, on the
placement estimate for the baseline and on the flow's extracted parasitics
for N1 and N2. Arrivals count from the arrival at the port.

=================================== ============== ========== ==========
Figure                              Baseline       N1         N2
=================================== ============== ========== ==========
Buffers and inverters on scan_en    1,553 (placed) 2,048      1,946
Depth                               46 (placed)    10         11
Engine pins, late at SS (ps)        1,498 to 2,824 398 to 501 392 to 496
Setup from scan_en, SS (ps)         -1,050.5       +1,725.0   +1,721.0
Hold from scan_en, FF (ps)          -8.4           +336.8     +286.7
Worst slew on the tree, SS (ps)     579.4          335.6      230.8
=================================== ============== ========== ==========

The functional figures of the flow's final report are listed below.

======================================= ========= ========= =========
Figure                                  Baseline  N1        N2
======================================= ========= ========= =========
Setup WNS at SS (ps)                    -63.7     -133.0    -84.3
Setup TNS at SS (ps)                    -5,963    -25,394   -4,773
Failing setup endpoints                 498       987       250
Hold WNS at FF (ps)                     -3.8      -1.0      -0.6
Global route overflow (tracks)          1,731     4,404     1,577
Router markers                          24        24        24
Cells                                   142,175   141,557   143,677
======================================= ========= ========= =========

The worst functional path of N2 runs from ``u_reset.group_rst_n[1]`` in the
south strip to ``u_group1.u_crossbar.launch_valid[2]`` in the hub, through
eight repair inverters, none of them part of the scan enable tree. Its miss,
20.6 ps beyond the baseline's worst, comes from the placement around the new
tree and not from a path through it.

4 Sign-Off
==========

Run N3 ended in error. Its functional sessions at SS and TT stopped while
writing their path tables, when the shared disk had filled to 3.4 GB free,
and the command reported ``openroad exited with 1: no output`` for both
checks. Its shift sessions had finished and read as N4 does. Run N4 repeated
it with 8 GB free and printed the items below (the text of the pending rows
left out)::

   OPEN  electrical   11 of 13 items passed, 990 s
         fail slew/func/SS: 2 pins over; worst _113562_/A2 0.3232 ns (at most 0.32), lane7864_1/A 0.323 ns (at most 0.32)
         fail slew/shift/SS: 2 pins over; worst _113562_/A2 0.3232 ns (at most 0.32), lane7864_1/A 0.323 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 993 s
         fail setup/func/SS: -0.097314 ns (at least 0), u_group1.u_rotate.window_data[123]$_DFF_P_/QN to u_group1.u_crossbar.launch_data[123]$_DFFE_PP_/D; 326 of 57820 endpoints miss, by 7.069 ns in all
         fail hold/func/FF: -0.000641 ns (at least 0), u_group0.u_rotate.bank_word[351]$_DFFE_PP_/QN to u_group0.u_rotate.bank_word[387]$_DFFE_PP_/SI; 4 of 57820 endpoints miss, by 0.001771 ns in all
         fail hold/shift/FF: -0.000641 ns (at least 0), u_group0.u_rotate.bank_word[351]$_DFFE_PP_/QN to u_group0.u_rotate.bank_word[387]$_DFFE_PP_/SI; 4 of 83762 endpoints miss, by 0.001771 ns in all
   SIGNOFF PARTIAL wallowa (not signed off): 0 passed; open: slack, electrical

The sign-off figures before and after are listed below. The shift rows of
F7 are all paths from ``scan_en``. Those of N4 come from other paths.

============================== ============================ ===========================
Item                           F7                           N4
============================== ============================ ===========================
Shift setup, SS                -2,148.9 ps, 9,422 endpoints +1,694.4 ps
Shift setup, TT                -501.0 ps, 2,813 endpoints   +1,999.5 ps
Shift hold, SS and TT          -46.8 and -40.0 ps           +25.8 and +10.0 ps
Shift hold, FF                 -39.0 ps, 191 endpoints      -0.6 ps, 4 endpoints
Hold at u_reset.port_rst_n/SE  -39.0 ps at FF               +401.9 ps at FF
Slew over 320 ps, SS           30 pins, worst 383 ps        2 pins, worst 323 ps
Functional setup, SS           -65.2 ps, 619, -7.61 ns      -97.3 ps, 326, -7.07 ns
Functional hold, FF            -19.0 ps, 190 endpoints      -0.6 ps, 4 endpoints
============================== ============================ ===========================

The two slew pins are on lane repeater nets (``lane8278_1_net`` and the input
of ``lane7864_1``), 3 ps over the limit, and the four hold misses are scan-in
hops in group 0's rotate stage and ``mesh1_valid`` into its credit register.
None is on the scan enable. Of the 326 functional setup misses, 111 are
crossbar launch data (worst -97.3 ps, with 65 ps of skew inside group 1's
gated branch), 64 fill port inputs, 47 return lane registers, 23 bank
addresses, 22 fill entries, 24 mesh port inputs and 14 clock gate enables.

``make flat-timing`` on N4 with the engine's run F6 gives the figures below
(ps), where F6 with F7 had shift setup -2,575.8 at SS and shift hold -55.5
at SS.

=========== ========== ========== ========== ==========
Mode        Setup SS   Hold SS    Setup FF   Hold FF
=========== ========== ========== ========== ==========
shift       +1,449.7   +20.3      +2,067.1   -3.5
func        -98.0      +20.3      +76.5      -3.5
=========== ========== ========== ========== ==========

The worst shift setup path runs from ``scan_en`` into an engine, so the top's
branches and the engine's tree together leave 1,449.7 ps of the shift
period. The hold miss at FF, in both modes, is ``mesh1_valid`` into
``u_mesh1.credits[1]`` (12 endpoints of the top, none from ``scan_en``).

5 Budget Split
==============

The engine keeps its 2,000 ps share of the shift budget. Its own whole run
F6 has 1,010.6 ps of shift setup slack at SS on ``scan_en`` (worst at the root
clock gate), and the top's routed branches reach the engine pins within 496
ps of the port, 504 ps inside the top's 1,000 ps share. No part of the
engine's slack is therefore moved to the top.

6 Open and Not Checked
======================

Functional setup is worse at its worst path than on the baseline, by 20.6 ps
in the flow and 32.1 ps in sign-off, though it misses at half as many
endpoints, with a smaller total. The worst paths lie outside the tree and no
further run was made to move them. The two lane pins over the slew limit
are new with this layout. Both stay open in ``signoff/pending``.

The top's sign-off does not time ``scan_en`` at the engine pins, because the
engine's Liberty views are written from its functional constraints and give
the pin no arc. Only the report of section 3 and flat timing measure the
top's share.

On N2 the scan shift simulation of the routed netlist passes (12 chains,
25,922 flops), and so do the layout gate (with drc_wallowa and slack_wallowa
open as listed), the floorplan and scan check on the placed top and the
early sign-off of the placed top. The whole sign-off (drc, routing, LVS,
equivalence, gate-level simulation, power, IR drop and the rest) and the
project's own equivalence proof of the routed netlist were not run on N2. The engine was
not rebuilt, and its constraints and budgets are unchanged.
