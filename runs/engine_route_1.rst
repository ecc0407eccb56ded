.. ---------------------------------------------------------------------------
.. engine_route_1.rst
.. Engine clock tree, routing and views, runs R1 and R2
.. ---------------------------------------------------------------------------

===========================================
Runs R1 and R2: Engine to a Routed Database
===========================================

The engine was taken from its placed database through the clock tree,
global and detailed routing on M2 to M6, fill, the final report with
parasitics extracted for each corner, the GDS merge and the hand-off views
(LEF abstract and one Liberty view per corner, each written in a session of
its own with only that corner loaded and no driving cell on the clock port).

The clock tree needed three changes before it met the insertion budget of
280 ps at SS, on the same placement.

===== ====================================================== ================ ======== ============
Step  Change                                                 Insertion SS     Setup SS Hold buffers
                                                             mean / max (ps)  (ps)
===== ====================================================== ================ ======== ============
1     RVT buffers, M5 clock wire RC, SRAM clock on a leaf     340 / 370        -16.8    10,355
2     SLVT buffers, the SRAM clock pin on its own buffer      250 / 260        +1.7     4,652
3     clock gates swapped to the tree's SLVT                  229 / 238        -0.4     2,589
===== ====================================================== ================ ======== ============

The RVT tree was too slow for 280 ps, and the SRAM clock pin (25 fF) made its
leaf the latest. With RVT clock gates in an SLVT tree, the ungated branch of
the configuration decoder sat 15 to 18 ps late at FF while it was at the mean
at SS.

Run R1 then routed with no overflow and no router marker, and met setup and
every internal hold check, but missed hold at FF on the 651 input-port
endpoints (-18.8 ps). Every input had an outside minimum delay of 0 against
the mean clock arrival, while early and late clock arrival at the port
registers differ by about 21 ps at FF, so each input register needed 30 to
38 ps of data delay at FF, which the 160 ps inside share at SS cannot carry.
The inputs driven by a register of the top now keep 25 ps of outside delay
for hold: that register's clock to QN is at least 33.7 ps at FF, and an
inverter and the wire follow it. Run R2 is the same flow with that
constraint.

The figures of both runs are listed below (final report, extracted
parasitics).

=========================== ============ ============
Figure                      R1           R2
=========================== ============ ============
Setup at SS (ps)            -1.2 (2)     +3.2
Hold at SS (ps)             -18.2 (10)   +4.3
Hold at FF (ps)             -18.8 (651)  +6.6
Insertion at SS, mean (ps)  212.5        225.1
Skew at SS (ps)             17.5         21.1
Clock-pin slew at TT (ps)   31.7         31.3
Port registers from mean    6.5          6.6
Global-route overflow       0            0
Router markers              0            0
Cells                       96,313       95,675
Utilization                 68%          68%
SLVT share                  7.3%         6.6%
=========================== ============ ============

R2 took 8 min 44 s from a changed constraint (synthesis through views, 8
threads). The merged GDS is 114 MB and is not committed.

Left open: shift mode is not repaired, since the flow times only the
functional mode (scan_en to one scan-enable pin misses hold by 24 ps at SS in
R1). The flow's own IR analysis read 4.2% drop against the engine's 1.0%
share and was not looked into. No full sign-off run has been made on R2, and
the top still reads views from the placed engine.
