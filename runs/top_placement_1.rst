.. ---------------------------------------------------------------------------
.. top_placement_1.rst
.. First placement of the top level
.. ---------------------------------------------------------------------------

==================================
Run T1: First Top-Level Placement
==================================

The top was placed at full size on its designed floorplan: a die of
959.040 x 553.770 um, the four store groups in columns under their engines,
64 macros in back-to-back pairs with 10.072 um pin channels and read pins
facing the hub, the four engines (views from the placed engine of E5) with
11.664 um channels, and the grid with M7 straps and an M8/M9 mesh. The die is
554 um tall rather than about 510 because the engine is 113.9 um tall.

Placed timing at SS with ideal clocks was WNS -157.7 ps, TNS -34,052 ps,
540 of 54,082 endpoints failing.

The worst paths by unit are listed below.

==================== ======= =========== ==========================================================
Unit                 Failing Worst (ps)  Worst path
==================== ======= =========== ==========================================================
engine pins          136     -157.7      u_return3_lane1 merge station to u_engine3/ret1_data
ports                12      -154.7      last link of a top scan chain to scan_out[3] (func)
u_group3             41      -145.6      scan_in[9] to the first flop of its chain
u_request            132     -129.0      u_engine3/req_y[1] to its request station
u_group0             18      -126.4      fill entry to SRAM write data
u_fill               183     -90.3       fill_valid to the enable of 576 input data flops
==================== ======= =========== ==========================================================

Three causes were found.

- The stitch script starts and ends every chain at the north edge, while the
  top's 12 chain pins are on the south edge, so the first and last links cross
  the die.
- The fill port has one 624-bit distribution register at the die centre
  feeding all 64 bank slices, up to about 800 um away, and its input data
  register is enabled by ``fill_valid``. The placer pulled the bank slices of
  groups 0 and 3 towards the middle. A station per group column is needed.
- The lane and request hops of 400 to 600 um were estimated with the
  platform's average signal RC, while the bus plan routes them on M6 and M7
  with strong repeaters, and the stations were left where the placer put them.

Placement regions for the bank slices made every case worse while the fill
broadcast stood (WNS -784 ps with repair). Global routing used 13.1% of the
tracks, with 0.2% of the die over capacity, the worst at the hub at the die
centre (110%).

Fixes for the next run: a fill station per column in the RTL, a pin-edge
option in the stitch script, stations placed where the plan puts them, and a
wire estimate for the bus nets that routing will honour.
