.. ---------------------------------------------------------------------------
.. engine_placement.rst
.. Engine placement runs E1 to E5
.. ---------------------------------------------------------------------------

=====================================
Runs E1 to E5: Engine Placement at SS
=====================================

The engine was taken from synthesis through floorplan, scan-flop swap,
global placement, chain stitching, repair and detailed placement at full size
(228.096 x 113.940 um, 64% target), with scan flops, clock gates, 5% OCV and
20 ps setup uncertainty in and the clock ideal. Each run changed what the
previous one showed.

The runs are listed below.

===== ============================================================= ========= ========== =========
Run   Change                                                        WNS (ps)  TNS (ps)   Failing
===== ============================================================= ========= ========== =========
E1    first real RTL, input share 120 ps, no repair in placement    -126.2    -16,711    375
E2    setup repair after global placement, valid pins mid-bus,      -18.8     -1,174     80
      input share 160 ps
E3    mesh beat register no longer enabled by mesh_valid (RTL)      -11.9     -52        10
E4    synthesis plans with 5% more derate than the constraints      +11.2     0          0
E5    RTL of 285f213, floorplan and placement from scratch          +2.8      0          0
===== ============================================================= ========= ========== =========

In E1 the worst path ran from ``mesh_valid`` through the load enable of 64 beat
flops (-109 ps). The port budgets had left the engine 120 ps for an input,
while a scan flop's setup alone is 40 to 43 ps at SS and every port register
has a reset or enable gate, so the inside share became 160 ps and the beat
register now loads every cycle.

In E5 the worst units are the two horizontal filters (+2.8 and +3.2 ps), the
view blend (+10.7), the mesh interpolator and the configuration decoder
(+11.6). Hold at FF before the clock tree is -7.5 ps on ``scan_in[1]`` to the
first flop of chain 1 and is left to the clock-tree stage. Placed area is
16,397 um2 of cells at 65%, 92,904 cells after repair, 2.3% SLVT.

Two place-only reruns of one netlist once differed by a few picoseconds,
and the cause was not found. Two full runs were identical.

Left open: the tightest stages (the horizontal filter's exponent alignment and
the mesh store read into the interpolator's difference) have no margin for
clock skew and will be the first to fail after the clock tree. The root-gate
enable takes ``rst_n`` through logic before its register.
