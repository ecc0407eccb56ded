.. ---------------------------------------------------------------------------
.. top_placement_2.rst
.. Second placement pass of the top level
.. ---------------------------------------------------------------------------

=============================================
Runs T2 to T9: Top-Level Placement at SS
=============================================

Run T1 left the top at WNS -157.7 ps. The next runs applied the fixes that
its record named, each justified by the failing paths, the congestion map and
the layout picture. The RTL was that of 50060d5, with the fill stations per
column (79,203 synthesized cells, 25,874 flops).

The runs are listed below. Overflow is from a global route of the placed
database (M2 to M7, clock nets of over 1,000 pins left out from T6 on).

===== ==================================================== ========= ========== ======== ==================
Run   Change                                               WNS (ps)  TNS (ps)   Failing  Overflow (tracks)
===== ==================================================== ========= ========== ======== ==================
T1    first placement                                      -157.7    -34,052    540      3,130
T2    south scan pins, regions for every stage, M6/M7 for  -474.6    -177,868   3,238    not run
      wires of 100 um and more, fill stations
T3    logic joins its registers' regions, regions removed  -62.9     -1,925     89       not run
      after global placement
T4    gate clocks 150 ps ahead of their registers, lane    +16.4     0          0        186,593
      stations at the facing column ends
T5    M6/M7 only for wires of 350 um and more              -55.2     -953       54       100,139
T6    launch and merge regions span their columns          -22.3     -160       22       36,228
T9    launch and merge stations in the facing halves of    -20.9     -83.7      12       82,460
      their columns
===== ==================================================== ========= ========== ======== ==================

The causes and fixes were the following.

- The stitch script takes a pin edge, and the top's chains start and end at
  the south edge, so no scan port path fails (T1 worst -154.7 ps).
- Placement regions hold every register stage where the floorplan puts it:
  hub, pin channels, fill stations under their columns, mesh port registers,
  launch, request and merge stations in three bands of the return channel, and
  the reset stages. In T2 the regions acted as fences for all other cells and
  legalization moved cells up to 120 um. From T3 each logic cell joins the
  region of the registers it feeds, and the regions are removed after global
  placement.
- Before the clock tree exists, the enable of a clock gate is timed against a
  guessed branch, which made the group gates the worst endpoints (-473 ps) and
  stopped the setup repair early on every other path. Each gate's clock pin
  now gets an ideal latency of -150 ps in placement only, taken as four buffer
  levels at SS for the largest branch. The clock-tree stage must confirm it.
  With that model the enables read -25 ps.
- Wires of 350 um and more are held to M6 and M7, in the estimate and in the
  database, so routing and later buffers keep the range. With 100 um (T2 to
  T4) too much wire was held and the global route overflowed 186,593 tracks.

In T9 the only failing paths are 11 fill parity bits (-20.9 ps: four XOR
levels and a 260 to 460 um hop in one cycle) and ``fill_parity_error`` to its
port (-0.8 ps). The bus-length check passes all 92 buses, and the floorplan
check passes. Hold at FF before the tree is -6.4 ps at the SRAM inputs.
Placed: 193,586 cells with taps and repair buffers, 65% of the core, 8.2%
SLVT.

The placement estimate is not yet what routing delivers. A global route of
T9 overflows by 82,460 tracks, 3.2% of the die over capacity, in the return
channel of columns 1 and 2, where six of the eight merge stations sit and the
lane repeaters force each short segment down onto the macro row and back. On
global-route parasitics T9 reads -1,337 ps. A scratch run with a 60 um return
channel and a 40 um south strip cut the overflow to 6,638 tracks and read
-302 ps after repair. Not run: clock tree, routing, shift-mode timing of the
chains, IR drop.

The next step for the top is to make the lanes routable before routing
starts: repeaters of the lane and fill hops planned in the pin channels, so
that the wires run over the macro rows on M6 as the floorplan intends, or one
of the two spare lane stations, or a taller return channel.

Run T10 moved the fill parity generation ahead of the fill input register,
so that the hop to the column stations carries no logic (48 more flops). All
twelve bench runs passed in Verilator, and the reset, fill and workload runs
four-state. The top then placed with WNS +10.6 ps, TNS 0 and no failing
endpoint of 58,002 (78,948 synthesized cells, 192,944 placed with taps and
repair buffers, 7.4% SLVT), and the bus-length and floorplan checks passed.
The engine views were those of T9.
