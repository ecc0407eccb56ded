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
off. Both levels are synthesized and placed at full size on their designed
floorplans with the specification's clock, and the engine has a first routed
database. The RTL passes all twelve testbench runs in both simulators; the
Murphi models of the request and lane protocol pass. Clock trees of the top,
routing of the top, GDS, hand-off views from routed databases and full
sign-off runs are still to come. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

## Targets and Results

Figures come from the runs named, recorded in [runs/](runs/README.rst). The
function figures are from `signoff run --only lock,design,bench,mutants` on
commit 782edf3 (RTL unchanged since).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Clock at SS, engine | 678 ps, WNS >= 0 | +2.8 ps placed, ideal clocks; -1.2 ps routed (first pass) | E5; engine route stage | placed met, routed open |
| Clock at SS, top | 678 ps, WNS >= 0 | -20.9 ps placed, ideal clocks (12 endpoints) | T9 | open |
| Hold at SS and FF | >= 0 | -18.8 ps at FF on the routed engine (651 endpoints) | engine route stage | open |
| Sustained rate, slowest engine | >= 0.4 pixel per cycle | 0.492 | bench `workload` | met |
| Window latency, every pair | <= 13 cycles | 11 on all 16 pairs | bench `latency`, bus table | met |
| Engine utilization | 64% | 63.1% floorplan, 65% placed | E5 | met |
| Channels between engines | <= 12 um | 11.664 um | T9 | met |
| SLVT share | <= 35% | engine 7.3% (routed), top 8.2% (placed) | engine route stage, T9 | met so far |
| Idle standard-cell power | <= 15% of full load at TT | not measured | | open |
| Static IR drop | 1.0% engine, 2.0% top | not analysed | | open |
| Flat timing across both levels | sign-off | not run | | open |
| Mutants, engine | 26 of 30, 14 of 20 | both draws over their bars | function check on 782edf3 | met |
| Mutants, top | 26 of 30, 14 of 20 | 20 of 30, 15 of 20 | function check on 782edf3 | open |
| Cells, engine | planned 66,000 | 85,479 synthesized | S1 | over plan |
| Cells, top | planned 36,000 | 79,203 synthesized | T9 | over plan |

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
`make picture-top` and `make model` (the Murphi models of the request and
lane protocol, outside CI).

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
