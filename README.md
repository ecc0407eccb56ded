<!-- ----------------------------------------------------------------------- -->
<!-- README.md                                                               -->
<!-- Wallowa-GDC block overview and status                                   -->
<!-- ----------------------------------------------------------------------- -->

# Wallowa-GDC

Wallowa-GDC is a four-projector light-field warp subsystem in ASAP7, clocked
at 1.475 GHz (678 ps). Four copies of one hardened engine partition,
`warp_engine`, sit along the north edge of the top level, `wallowa`, which
holds a view store of 64 `fakeram7_2048x39` macros in four groups, the fill
port, the mesh channels, the request network and the return lanes. Each engine
interpolates its calibration mesh per output pixel, fetches a 4x4 window from
each of two adjacent views, filters them with a bicubic kernel, blends them
by their diffusion weights, applies a 3x3 color matrix and dithers the result
to a 30-bit pixel stream for its projector.

![Routed top level](doc/images/wallowa_routed.png)

The picture is the routed top of run T18 after its timing ECO (M3 and M4
shown, with the macro and engine outlines; `make readme-picture` draws it from
the ECO database). The design is not signed off as a whole, and release 1.0
has not been made. Both levels are routed to GDS at full size on their
designed floorplans with the specification's clock, and the RTL is frozen
(specification, section 1.1).

Closed: the engine ends its whole sign-off run in SIGNOFF PASS at its own
level (run F10, commit cd73c9a, as F9). The top's whole sign-off run F11 (on
T18, commit a510d00) passes drc, LVS, routing, levels, power, ir, grid,
electrical (no slew miss since the new lane plan), hold in both modes and
every corner, and shift setup; its port skew miss on one leaf of mesh1 port
registers (40.4 ps against 33.9) passes on T19 after the ECO's leaf buffer
resize (run K8, commit 91f7ab9). Equivalence and scan shift through every
chain pass at both levels, and IR drop over both levels is 1.18% (VDD) and
1.35% (VSS) against 3%.

Open at the top (each stands in [signoff/pending](signoff/pending) with its
figure and cause): functional setup at SS on input port paths (F11: -38.3 ps,
61 endpoints; K8 on T19 the same, 59 endpoints), the top's mutant score (22 of 30 against 26), three bus
hops 1 to 6 um over 500 um, and flat timing (-40.7 ps at SS across the
levels, -2.9 ps hold at FF). The latest runs and the attempts on each miss
are recorded in [runs/top_closure_2.rst](runs/top_closure_2.rst).

## Targets and Results

Figures come from the runs named, recorded in [runs/](runs/README.rst). The
engine's figures are from run F2, its whole sign-off run after the hold ECO
(SIGNOFF PASS, figures in runs/signoff.csv), which runs F4 and F6 repeat on
the databases rebuilt from commits 9db35c3 and ec9d6e9; the top's are from
run T14 (layout of commit e8ab14a, rebuilt by the same flow scripts at
9db35c3 and ec9d6e9) and its whole sign-off runs F5 and F7 at those
commits, whose verdicts and failing items are equal (F7's figures in
runs/signoff.csv). The project checks ran on F4
with F5 and again on F6 with F7, with equal results. Rows that name runs
F9, T16 and K5 come from commit 829b855
([runs/top_integration_1.rst](runs/top_integration_1.rst)); rows that name
F10, F11, T18, T19 and K8 come from commits cd73c9a to 91f7ab9
([runs/top_closure_2.rst](runs/top_closure_2.rst)).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup at SS, engine | 678 ps | +3.2 ps in sign-off (func) | F9, F10 | met |
| Hold, engine | >= 0 at SS and FF | +0.7 ps in sign-off | F9, F10 | met |
| Setup at SS, top | 678 ps | sign-off -38.3 ps, 61 endpoints, all input ports into their port registers (K5 on T16: -75.1 ps, 145); K8 on T19 -38.3 ps, 59 endpoints; -44.4 ps in T19's own report after the ECO | F11, K8, T19 | open |
| Hold, top | >= 0 at SS and FF | sign-off +0.96 ps, both modes, every corner; +3.9 ps at FF in T19's own report | F11, T19 | met |
| Routing, top | M1 to M7, no violations | sign-off: no routing violation, open or short, no deck marker in a judged rule on the 1,114 sampled windows, LVS passes; no router marker after the ECO | F11, T19 | met in sign-off on T18 |
| Sustained rate, slowest engine | >= 0.4 pixel per cycle | 0.492 | bench `workload` | met |
| Window latency, every pair | <= 13 cycles | 11 on all 16 pairs; every lane hop within its limit on the routed top | bench `latency`, T14 | met |
| Engine insertion delay | <= 280 ps at SS | 224 ps, skew 21.9 ps | F2 | met |
| Top clock | balanced to the engine views | registers 575.6 ps mean at SS, engines 347 to 355 ps at the pin plus 224 ps inside | T14 | met |
| Clock-pin slew | <= 60 ps at TT | 30.3 ps (engine); top 39.6 ps at SS | F2, T14 | met |
| Engine utilization | 64% at the floorplan (specification, section 9.4) | 63.7% at the floorplan; 66.9% routed, reported only | F6, `make layout-figures` | met |
| Channels between engines | <= 12 um | 11.664 um | T14 | met |
| SLVT share | <= 35% | flat 8.3% of 524,879 cells; engine 6.6%, top 13.0% | F2, T14 | met |
| Static IR drop | 3% per rail over both levels, 1.0% engine, 2.0% top | engine 0.76% (VDD) and 0.96% (VSS); top 0.42% and 0.39% at the engine pins; 1.18% and 1.35% over both levels | F10, F11, `make ir-total` | met |
| Idle standard-cell power | <= 15% of full load at TT | 2.28% (13.98 of 613.18 mW), final netlists of both levels before the top's ECO | T18, `make idle-power` | met |
| Flat timing across both levels | sign-off | func setup at SS -32.8 ps in the top (input ports) and -40.7 ps across the levels (engine pixel outputs to the north ports); hold at FF -2.9 ps (15 endpoints) and -1.8 ps (1); shift met | F10 with F11, `make flat-timing` | open |
| Scan shift, every chain | all chains shift and read back | engine 21,752 flops on 8 chains, top 25,950 flops on 12 chains, routed netlists | T19, `make scan-shift-engine scan-shift-top` | met |
| Equivalence, last netlists | proved | both levels' ECO netlists equal to their RTL | T19, `make equiv-engine equiv-top` | met |
| Bus lengths | longest hop of each layer (bus table) | 89 of 92 buses within; credit g3 e0 and g0 e3 506 um, lane e0 L1 g3 501 um against 500 | T18, T19, `make check-buses-routed` | open |
| Coverage, lines and branches | 90% | engine 99.1% and 98.4%, top 99.2% and 98.6% | F2, CI | met |
| Mutants, engine | 85% and 70% | 96.7% and 85% | F2 | met |
| Mutants, top | 85% and 70% | 73.3% (22 of 30) and 85%; no survivor changes a port, 3 of the 11 are proved equivalent (`make prove-survivors`) | M5 | open |
| Cells, engine | about 85,000 (specification, section 11.8) | 85,089 synthesized | F2 | met |
| Slew, top | 320 ps at every corner | no pin over the limit in either mode (K5 on T16: 15 lane repeater pins, up to 364.7 ps) | F11 | met |
| Power, top | sign-off's power check | 833.2 mW at TT (pass) | F11 | met |
| Cells, top | about 79,000 (specification, section 11.8) | 78,948 synthesized (sign-off's count 78,880), 142,175 routed | T10, T14, F7 | met |

The die is 959.040 x 573.210 um (0.550 mm2, 1.67 to 1) and the engine
228.096 x 113.400 um. The die is taller than the planned 510 um because the
engine needs 114 um at 64% rather than about 70, and the hub channel and the
south strip are 40 um rather than 30.

## Building and Testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Verilator, and the machine's `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools,
their versions and the step that each runs are given in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the return lane's merge check on its unit testbench and
the proofs of the top's mutant survivors, each with its bad input, builds the engine through routing and its hold ECO and
the top through routing and GDS, runs the early sign-off on each placed
database, the layout gates (unconstrained endpoints, unmatched constraints,
macros, supplies, unrouted nets, router DRC and slack against
signoff/pending and signoff/gates), the floorplan, bus length and layout figure checks, the
equivalence proofs of both routed netlists, the engine's hand-off views, and
the bad inputs of the gates, of the views and of every project check whose
inputs CI builds. `make signoff` rebuilds both levels and runs the sign-off
command on each, writes the hand-off views, and runs every project check
(flat timing, idle power, IR drop over both levels, layout figures, bus
lengths, scan shift, equivalence) and the bad inputs of flat timing and idle
power.

`make views` writes the hand-off views of both levels (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the stand-alone SDC of each mode) from their
final databases into `build/views`, and checks each of them. `make
handoff-docs` generates the engine's pin table and the tables of the
integration notes from those views and the sign-off runs
([doc/integration.rst](doc/integration.rst)). Other targets are `make
place-top`, `make final-top`, `make eco-engine`, `make scan-shift-engine`,
`make picture-top` and `make model` (the Murphi models of the request and
lane protocol, outside CI).

Every project check exits with 0 when it passes, 1 when it ran and missed its
target, and 2 when it could not run (a missing or unreadable input, a crash,
a time-out or an undecided proof). A miss passes CI only while
signoff/pending lists the check, and a check that could not run always
fails. The route gate and the layout gate let a listed miss pass only within
its recorded figure and margin in [signoff/gates](signoff/gates), where those
gates are tightened as closure moves. Each check's bad inputs in
`tests/cases` show one miss and one failure to run.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common`, `engine`, `top`) |
| `tb/`, `model/`, `sim/` | Testbench, reference model, Murphi models, simulation models of kit cells |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, grid, pin, placement and later-stage scripts per level |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, open items and their gates |
| `scripts/`, `tests/` | Project checks and their test inputs |
| `doc/` | Specification, interface, integration notes, engine pin table, review table, bus table |
| `runs/` | Run table and run records |
