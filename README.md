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

![Placed top level](doc/images/wallowa_placed.png)

The picture is the placed top of run T9 (macros and engine outlines; `make
readme-picture` draws it from the placed database). The design is not signed
off as a whole. Both levels are synthesized and placed at full size on their
designed floorplans with the specification's clock. The engine is routed, with
a hold ECO on the routed database, and its whole sign-off run ends in SIGNOFF
PASS at its own level (run F2). The top is placed only: its
return lanes do not fit the M6 tracks over the upper macro row, which needs a
change of the return path before the top can route (runs G0 to G24). The RTL
passes all twelve testbench runs in both simulators, and the Murphi models of
the request and lane protocol pass. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

## Targets and Results

Figures come from the runs named, recorded in [runs/](runs/README.rst). The
bench and top mutant figures are from the CI run of commit cb16959 (28
minutes, passed); the engine's figures are from run F2, the whole sign-off
run of the routed database after the hold ECO (SIGNOFF PASS, figures recorded
in runs/signoff.csv).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup at SS, engine | 678 ps | +4.1 ps routed (func; TT +46.4, FF +65.9) | F2 | met |
| Hold, engine | >= 0 at SS and FF | func +0.2 / +5.7 ps; shift met after the ECO (-25.7 ps before it, run F1) | F2 | met |
| Setup at SS, top | 678 ps | +10.6 ps placed, ideal clocks; not routed | T10 | placed met, routed open |
| Top routing | routed, no overflow | 278 tracks of overflow in the best global-route trial | G13 | open |
| Sustained rate, slowest engine | >= 0.4 pixel per cycle | 0.492 | bench `workload` | met |
| Window latency, every pair | <= 13 cycles | 11 on all 16 pairs | bench `latency`, bus table | met |
| Engine insertion delay | <= 280 ps at SS | 224 ps, skew 21.9 ps | F2 | met |
| Clock-pin slew | <= 60 ps at TT | 30.3 ps (engine) | F2 | met |
| Engine utilization | 64% | 63.1% floorplan, 67.5% routed | E5, F2 | met at floorplan |
| Channels between engines | <= 12 um | 11.664 um | T9 | met |
| SLVT share | <= 35% | engine 6.6% (routed), top 7.4% (placed) | R2, T10 | met so far |
| Static IR drop | 1.0% engine, 2.0% top | engine 0.59%; top not analysed | F2 | engine met |
| Idle standard-cell power | <= 15% of full load at TT | not measured; engine full load 65.8 mW | F2 | open |
| Flat timing across both levels | sign-off | not run | | open |
| Coverage, lines and branches | 90% | engine 99.1% and 98.4%, top 99.2% and 98.6% | F2, top coverage run | met |
| Mutants, engine | 85% and 70% | 96.7% and 85% | F1, F2 | met |
| Mutants, top | 85% and 70% | 70% (21 of 30) and 85% | function check | open |
| Cells, engine | planned 66,000 | 85,089 synthesized | F2 | over plan |
| Cells, top | planned 36,000 | 78,948 synthesized | T10 | over plan |

The die is 959.040 x 553.770 um (1.73 to 1) and the engine 228.096 x
113.940 um. The die is taller than the planned 510 um because the engine needs
114 um at 64% rather than about 70.

## Building and Testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Verilator, and the machine's `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools,
their versions and the step that each runs are given in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, synthesizes and places both levels at full size, runs the early
sign-off on each placed database and the floorplan check on both. Other
targets are `make place-engine`, `make place-top`, `make early-engine`,
`make final-views-engine` (clock tree, routing, final report and views of the
engine), `make eco-engine` (the hold ECO on the routed engine),
`make scan-shift-engine`, `make picture-top` and `make model` (the Murphi
models of the request and lane protocol, outside CI).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common`, `engine`, `top`) |
| `tb/`, `model/`, `sim/` | Testbench, reference model, Murphi models, simulation models of kit cells |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, grid, pin, placement and later-stage scripts per level |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | Sign-off configurations, locked limits and open items |
| `scripts/`, `tests/` | Project checks and their test inputs |
| `doc/` | Specification, interface, review table, bus table |
| `runs/` | Run table and run records |
