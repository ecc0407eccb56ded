.. ---------------------------------------------------------------------------
.. bus_table.rst
.. Top-level buses, stations, lengths and layers
.. ---------------------------------------------------------------------------

=====================
Wallowa-GDC Bus Table
=====================

1 Design
========

Every bus of the top level ``wallowa`` runs from register to register, and no
handshake crosses a long wire. Requests, windows, fill beats, mesh beats and
the reset move through register stations along their path, and the fill port,
the request network and the mesh channels return credits through stations of
their own. Each hop between two consecutive registers must fit one 678 ps
cycle at SS, which sets the longest hop on each layer (section 3).

A bus is given as a chain of register stages. Each stage is named by its RTL
register (``u_request.group_req_x``), by an engine or macro pin
(``u_engine0/req_x``) or by a top port (``pix0_data``). Lengths are Manhattan
distances in um. The plan is taken from the floorplan positions of section 4,
bus centre to bus centre. The routed length is that of the worst bit of the
hop in the routed database, as ``scripts/bus_lengths.tcl`` measures it from
the tables of this document (section 7).

2 Register Stages
=================

The register stages of the window path are listed below with the cycle in
which each holds a request or its window. Cycle 0 is the cycle in which
``req_valid`` is high, as in the latency table of the specification (section
7.2). A stage given as an engine pin stands for the port or input register
behind it. Every length to or from an engine ends at its pin, because the
engine's own share of the port budget covers the wire inside it.

=============== =============================================== ============================== =====
Stage           Register                                        Place                          Cycle
=============== =============================================== ============================== =====
Request port    ``u_engineE/req_*``                             South edge of engine E         0
Request station ``u_request.group_req_*``                       Return channel                 1
Request queue   ``u_groupG.u_arbiter.g_queue[E]``               Hub of group G                 2
Grant           ``u_groupG.u_arbiter.grant_*``                  Hub of group G                 3
Bank address    ``u_groupG.u_bank_address``                     Hub of group G                 3
Credit station  ``u_request.engine_req_credit``                 Return channel                 4
Credit input    ``u_engineE/req_credit*``                       South edge of engine E         5
Bank input      ``u_groupG.g_bank[B].u_bank``                   Pin channel of bank B          4
SRAM read       ``u_groupG.g_bank[B].u_bank.u_sram.u_macro``    Macro of bank B                5
Read data       ``u_groupG.u_rotate.bank_word``                 Hub of group G                 6
Window          ``u_groupG.u_rotate.window_*``                  Hub of group G                 7
Beat 1 hold     ``u_groupG.u_crossbar.hold_*``                  Hub of group G                 8
Lane launch     ``u_groupG.u_crossbar.launch_*``                Return channel above group G   8, 9
Merge station   ``u_returnE_laneL.ret_*``                       Return channel above the near  9, 10
                                                                group
Engine input    ``u_engineE/retL_*``                            South edge of engine E         10, 11
=============== =============================================== ============================== =====

The other buses count from events of their own. Cycle p is the cycle in which
a fill beat is taken at the port, c the cycle in which a mesh beat is taken at
its port, and d the cycle in which an engine takes a mesh beat. Edge E is the
first edge that samples ``rst_n`` low, as in the interface document (section
6). Their stages are listed below.

================ ================================================ =============================== =====
Stage            Register                                         Place                           Cycle
================ ================================================ =============================== =====
Fill input       ``u_fill.input_*``                               South strip, centre             p+1
Fill station     ``u_fill.g_station[G]``,                         South strip under group G       p+2
                 ``u_fill.group_fill_valid[G]``
Fill queue       ``u_groupG.*fill_entry``                         Pin channels and hub of group G p+3
Write grant      ``u_groupG.u_arbiter.grant_write``               Hub of group G                  p+4
Credit return    ``u_fill.credit_return[G]``                      South strip under group G       p+5
Fill credits     ``u_fill.credits``, ``u_fill.space``             South strip, centre             p+6
Mesh port        ``u_meshE.port_*``                               South strip below engine E      c+1
Mesh station     ``u_meshE.station_*``                            Hub channel                     c+2
Mesh queue       ``u_meshE.entries``, ``u_meshE.occupancy``       Return channel below engine E   c+3
Mesh input       ``u_engineE/mesh_*``                             South edge of engine E          c+4
Mesh ready       ``u_engineE/mesh_ready``                         South edge of engine E          d
Mesh credit      ``u_meshE.pop_credit``                           Hub channel west of group E     d+1
Credit station   ``u_meshE.station_credit``                       Hub channel                     d+2
Port credits     ``u_meshE.credits``, ``u_meshE.south_ready``     South strip                     d+3
Reset port       ``u_reset.port_rst_n``, ``u_reset.center_rst_n`` South strip, centre             E
Reset south      ``u_reset.south_rst_n[C]``                       South strip under column C      E+1
Reset column     ``u_reset.column_rst_n[C]``                      Hub of column C                 E+2
Reset unit       ``u_reset.group_rst_n``, ``u_reset.lane_rst_n``, Beside each unit, and inside    E+3
                 ``u_reset.mesh_rst_n``,                          the engine
                 ``u_reset.request_rst_n``, ``u_engineE/rst_n``
Unit registers   Every register with a reset                      Each unit                       E+4
================ ================================================ =============================== =====

3 Hop Budget
============

3.1 Delay
---------

The time left in one cycle for the wire and repeaters of a hop is derived
below for SS. The launching register is an ``SDFHx1_ASAP7_75t_R`` driving a
``BUFx8_ASAP7_75t_R``, and the capturing register takes its data through a
load-enable or merge multiplexer. The cell delays were timed with the SS
libraries at the loads shown. The derate of 5% applies to the data path and to
the clock paths below their common point, which are taken as about 200 ps on
each side.

=================================================================== =====
Term                                                                ps
=================================================================== =====
Period                                                              678
Setup uncertainty                                                   -20
Setup of ``SDFHx1_ASAP7_75t_R``                                     -41
Clock paths below the common point, 5% of 200 ps on each side       -20
Required time of the data path                                      597
Data path at 5% derate (597 / 1.05)                                 569
Clock to output of ``SDFHx1_ASAP7_75t_R`` into a BUFx8 (1.8 fF)     -80
Multiplexer in front of the capture register (OAI22x1 and INVx1)    -31
Left for wire and repeaters                                         458
=================================================================== =====

3.2 Layers
----------

The delay of a repeated wire on each layer and the longest hop that follows
from it are listed below. The M4 delay is for BUFx4 repeaters at SS, and the
others are scaled from it by the square root of the product of the platform's
wire resistance and capacitance, which holds for repeaters at their optimum
spacing. These delays are estimates until the routed database is extracted.
A hop is held to the smallest limit among the layers given for it. Scan wires
are timed only in ``shift``, and the Shift row holds them to the 1.0 ns of top
wire that the engine's ``scan_en`` budget leaves (3.0 ns outside the engine
less the 2.0 ns outside the top). The Read row holds the read data hop of
each group, which the SRAM launches. Its 218 ps access at the 10% derate of
the macros (240 ps) takes the place of the clock to output, which leaves
(597 - 240) / 1.05 - 31 = 309 ps for the wire, or 300 um at the M4 rate.

====== ============= ================ ========== =================
Layer  Delay (ps/um) Longest hop (um) Delay (ps) Repeater
====== ============= ================ ========== =================
M4     1.00          350              350        BUFx4_ASAP7_75t_R
M5     0.93          350              326        BUFx4_ASAP7_75t_R
M6     0.74          500              370        BUFx8_ASAP7_75t_R
M7     0.69          500              345        BUFx8_ASAP7_75t_R
Shift  1.00          1,000            1,000      BUFx4_ASAP7_75t_R
Read   1.00          300              300        BUFx4_ASAP7_75t_R
====== ============= ================ ========== =================

A hop at its limit takes at most 370 ps, which leaves 88 ps of the budget of
section 3.1. The longest planned hops of the functional buses are the request
of engine 3 to group 0 and the credit of group 3 to engine 0 (485 um on M6
and M7), about 359 ps at the M6 rate, 99 ps inside the budget.
Hops over 350 um use BUFx8, shorter ones BUFx4, and hops under 60 um need no
repeater. The Repeater column of section 5 gives the cell by its drive.

4 Floorplan Positions
=====================

The positions from which the plan is measured are listed below, in um from
the south-west corner of the die. The die is four columns of 239.76 um, and
column C holds group C and engine C. The south strip and the hub channel are
40 um tall (specification, section 9.1), and the plan lengths of section 5
are measured from these positions.

=================================== ============================ ============
Position                            x (um)                       y (um)
=================================== ============================ ============
Die                                 0 to 959.04                  0 to 573.21
Centre of column C                  119.88 + 239.76 C
Origin of engine E                  5.616 + 239.76 E             453.33
Registers of the south strip                                     20.00
Registers of the hub channel                                     218.62
Hub lane stations                                                238.62
Registers of the return channel                                  433.28
Engine south pins                                                453.33
Engine north pins, north ports                                   567.27, 573.21
Pin channel of pair P of a group    Column start + 43.54 +
                                    50.868 P
Write data pins, lower, upper row                                102.5, 350.8
Address pins, lower, upper row                                   54.6, 398.7
Last read data pin                                               67.5 from the
                                                                 hub channel
=================================== ============================ ============

The engine pins are listed below by their x from the engine origin.

=============================== ==================== ========
Pins                            x (um)               Edge
=============================== ==================== ========
``mesh_*``                      1.1 to 14.9          South
``ret0_*``                      16.1 to 105.9        South
``rst_n``                       107.2                South
``req_credit``                  108.6 to 112.9       South
``req_*``                       114.7 to 121.4       South
``ret1_*``                      122.2 to 211.9       South
``scan_en``                     105.6                North
``pix_*``                       107.2 to 120.8       North
=============================== ==================== ========

The registers of a bus are assumed at the places below.

* The hub registers of a group stand at the centre of its column.
* A request or credit station stands in the return channel where its two hops
  are equal, or above its group where that is shorter.
* The launch register of group G for engine E stands above group G. It is
  under the lane pins of E in the engine's own column, and elsewhere at the end
  of the column that faces E, 45 um in from the edge (half the span of the lane
  pins).
* A merge station stands above its near group, where the longest of its
  three hops is shortest.
* The fill station and the credit return register of group G stand in the
  south strip under the centre of column G.
* The registers of mesh channel E stand in the gap west of group E, below the
  mesh pins of the engine.
* The reset root stands at the south centre, the reset stage of column C in
  the south strip under its centre, and the column stage in the hub of column
  C. The unit reset stages stand between their column stage and the registers
  that they reset.

5 Buses
=======

The hop tables give, for each hop, the cycle in which its far register holds
the data (section 2), the registers at both ends, the planned length, the
layers, the repeater and the routed length of the run in section 7. The width
is the number of bits of the first register stage after the source. A bus of
several hops takes one row for each hop, and its width is given on the first.

5.1 Requests
------------

Each engine sends one 18-bit request, and the request network registers it
once on its way to each group. The group field only selects the station, so a
station holds 16 bits (valid, view slot, x and y). Every engine and group pair
has one station, and the request is in the group's queue in cycle 2. The
request buses are listed below.

============= ===== ===== ========================= ================================= ========= ====== ======== ===========
Bus           Width Cycle From                      To                                Plan (um) Layers Repeater Routed (um)
============= ===== ===== ========================= ================================= ========= ====== ======== ===========
request e0 g0 16    1     ``u_engine0/req_*``       ``u_request.group_req_*``         24        M6     none     46
request e0 g0       2     ``u_request.group_req_*`` ``u_group0.u_arbiter.g_queue[0]`` 215       M6, M7 BUFx4    274
request e0 g1 16    1     ``u_engine0/req_*``       ``u_request.group_req_*``         229       M6     BUFx4    163
request e0 g1       2     ``u_request.group_req_*`` ``u_group1.u_arbiter.g_queue[0]`` 242       M6, M7 BUFx4    385
request e0 g2 16    1     ``u_engine0/req_*``       ``u_request.group_req_*``         349       M6     BUFx4    283
request e0 g2       2     ``u_request.group_req_*`` ``u_group2.u_arbiter.g_queue[0]`` 362       M6, M7 BUFx4    351
request e0 g3 16    1     ``u_engine0/req_*``       ``u_request.group_req_*``         469       M6     BUFx8    403
request e0 g3       2     ``u_request.group_req_*`` ``u_group3.u_arbiter.g_queue[0]`` 482       M6, M7 BUFx8    469
request e1 g0 16    1     ``u_engine1/req_*``       ``u_request.group_req_*``         233       M6     BUFx4    160
request e1 g0       2     ``u_request.group_req_*`` ``u_group0.u_arbiter.g_queue[1]`` 246       M6, M7 BUFx4    251
request e1 g1 16    1     ``u_engine1/req_*``       ``u_request.group_req_*``         24        M6     none     39
request e1 g1       2     ``u_request.group_req_*`` ``u_group1.u_arbiter.g_queue[1]`` 215       M6, M7 BUFx4    281
request e1 g2 16    1     ``u_engine1/req_*``       ``u_request.group_req_*``         229       M6     BUFx4    163
request e1 g2       2     ``u_request.group_req_*`` ``u_group2.u_arbiter.g_queue[1]`` 242       M6, M7 BUFx4    241
request e1 g3 16    1     ``u_engine1/req_*``       ``u_request.group_req_*``         349       M6     BUFx4    283
request e1 g3       2     ``u_request.group_req_*`` ``u_group3.u_arbiter.g_queue[1]`` 362       M6, M7 BUFx4    361
request e2 g0 16    1     ``u_engine2/req_*``       ``u_request.group_req_*``         352       M6     BUFx8    264
request e2 g0       2     ``u_request.group_req_*`` ``u_group0.u_arbiter.g_queue[2]`` 366       M6, M7 BUFx8    378
request e2 g1 16    1     ``u_engine2/req_*``       ``u_request.group_req_*``         233       M6     BUFx4    168
request e2 g1       2     ``u_request.group_req_*`` ``u_group1.u_arbiter.g_queue[2]`` 246       M6, M7 BUFx4    233
request e2 g2 16    1     ``u_engine2/req_*``       ``u_request.group_req_*``         24        M6     none     46
request e2 g2       2     ``u_request.group_req_*`` ``u_group2.u_arbiter.g_queue[2]`` 215       M6, M7 BUFx4    276
request e2 g3 16    1     ``u_engine2/req_*``       ``u_request.group_req_*``         229       M6     BUFx4    161
request e2 g3       2     ``u_request.group_req_*`` ``u_group3.u_arbiter.g_queue[2]`` 242       M6, M7 BUFx4    244
request e3 g0 16    1     ``u_engine3/req_*``       ``u_request.group_req_*``         472       M6     BUFx8    410
request e3 g0       2     ``u_request.group_req_*`` ``u_group0.u_arbiter.g_queue[3]`` 485       M6, M7 BUFx8    471
request e3 g1 16    1     ``u_engine3/req_*``       ``u_request.group_req_*``         352       M6     BUFx8    288
request e3 g1       2     ``u_request.group_req_*`` ``u_group1.u_arbiter.g_queue[3]`` 366       M6, M7 BUFx8    351
request e3 g2 16    1     ``u_engine3/req_*``       ``u_request.group_req_*``         233       M6     BUFx4    168
request e3 g2       2     ``u_request.group_req_*`` ``u_group2.u_arbiter.g_queue[3]`` 246       M6, M7 BUFx4    386
request e3 g3 16    1     ``u_engine3/req_*``       ``u_request.group_req_*``         24        M6     none     49
request e3 g3       2     ``u_request.group_req_*`` ``u_group3.u_arbiter.g_queue[3]`` 215       M6, M7 BUFx4    275
============= ===== ===== ========================= ================================= ========= ====== ======== ===========

5.2 Credits
-----------

A grant returns one credit to its engine through a 1-bit station of the pair,
and the engine samples it in cycle 5. The credit buses are listed below.

============ ===== ===== =================================== =============================== ========= ====== ======== ===========
Bus          Width Cycle From                                To                              Plan (um) Layers Repeater Routed (um)
============ ===== ===== =================================== =============================== ========= ====== ======== ===========
credit g0 e0 1     4     ``u_group0.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 215       M6, M7 BUFx4    285
credit g0 e0       5     ``u_request.engine_req_credit``     ``u_engine0/req_credit*``       24        M6     none     23
credit g1 e0 1     4     ``u_group1.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 246       M6, M7 BUFx4    399
credit g1 e0       5     ``u_request.engine_req_credit``     ``u_engine0/req_credit*``       232       M6     BUFx4    149
credit g2 e0 1     4     ``u_group2.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 365       M6, M7 BUFx8    385
credit g2 e0       5     ``u_request.engine_req_credit``     ``u_engine0/req_credit*``       352       M6     BUFx8    245
credit g3 e0 1     4     ``u_group3.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 485       M6, M7 BUFx8    492
credit g3 e0       5     ``u_request.engine_req_credit``     ``u_engine0/req_credit*``       472       M6     BUFx8    381
credit g0 e1 1     4     ``u_group0.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 242       M6, M7 BUFx4    269
credit g0 e1       5     ``u_request.engine_req_credit``     ``u_engine1/req_credit*``       229       M6     BUFx4    117
credit g1 e1 1     4     ``u_group1.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 215       M6, M7 BUFx4    304
credit g1 e1       5     ``u_request.engine_req_credit``     ``u_engine1/req_credit*``       24        M6     none     35
credit g2 e1 1     4     ``u_group2.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 246       M6, M7 BUFx4    266
credit g2 e1       5     ``u_request.engine_req_credit``     ``u_engine1/req_credit*``       232       M6     BUFx4    130
credit g3 e1 1     4     ``u_group3.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 365       M6, M7 BUFx8    377
credit g3 e1       5     ``u_request.engine_req_credit``     ``u_engine1/req_credit*``       352       M6     BUFx8    255
credit g0 e2 1     4     ``u_group0.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 362       M6, M7 BUFx4    376
credit g0 e2       5     ``u_request.engine_req_credit``     ``u_engine2/req_credit*``       349       M6     BUFx4    241
credit g1 e2 1     4     ``u_group1.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 242       M6, M7 BUFx4    262
credit g1 e2       5     ``u_request.engine_req_credit``     ``u_engine2/req_credit*``       229       M6     BUFx4    122
credit g2 e2 1     4     ``u_group2.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 215       M6, M7 BUFx4    275
credit g2 e2       5     ``u_request.engine_req_credit``     ``u_engine2/req_credit*``       24        M6     none     27
credit g3 e2 1     4     ``u_group3.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 246       M6, M7 BUFx4    271
credit g3 e2       5     ``u_request.engine_req_credit``     ``u_engine2/req_credit*``       232       M6     BUFx4    125
credit g0 e3 1     4     ``u_group0.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 482       M6, M7 BUFx8    492
credit g0 e3       5     ``u_request.engine_req_credit``     ``u_engine3/req_credit*``       469       M6     BUFx8    375
credit g1 e3 1     4     ``u_group1.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 362       M6, M7 BUFx4    380
credit g1 e3       5     ``u_request.engine_req_credit``     ``u_engine3/req_credit*``       349       M6     BUFx4    242
credit g2 e3 1     4     ``u_group2.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 242       M6, M7 BUFx4    410
credit g2 e3       5     ``u_request.engine_req_credit``     ``u_engine3/req_credit*``       229       M6     BUFx4    132
credit g3 e3 1     4     ``u_group3.u_arbiter.grant_engine`` ``u_request.engine_req_credit`` 215       M6, M7 BUFx4    267
credit g3 e3       5     ``u_request.engine_req_credit``     ``u_engine3/req_credit*``       24        M6     none     35
============ ===== ===== =================================== =============================== ========= ====== ======== ===========

5.3 Store Groups
----------------

Inside each group the grant and the bank addresses reach the bank input
registers in the pin channels, the SRAM read data reaches the read data
registers in the hub, and the window leaves for the return channel, beat 0
directly and beat 1 through its hold register. The four groups are laid out
alike, so each row below covers all four and gives the worst bit of any.

============= ======== ===== ============================== ================================ ========= ======== ======== ===========
Bus           Width    Cycle From                           To                               Plan (um) Layers   Repeater Routed (um)
============= ======== ===== ============================== ================================ ========= ======== ======== ===========
bank address  4 x 224  4     ``u_group*.u_bank_address``    ``u_group*.g_bank[*].u_bank``    336       M6, M7   BUFx4    371
                             ``u_group*.u_arbiter.grant_*``
read data     4 x 624  6     ``u_group*.u_macro/rd_out*``   ``u_group*.u_rotate.bank_word``  172       M4, Read BUFx4    160
window beat 0 4 x 1156 8     ``u_group*.u_rotate.window_*`` ``u_group*.u_crossbar.launch_*`` 290       M6, M7   BUFx4    400
window beat 1 4 x 292  8     ``u_group*.u_rotate.window_*`` ``u_group*.u_crossbar.hold_*``   10        M4       none     48
window beat 1          9     ``u_group*.u_crossbar.hold_*`` ``u_group*.u_crossbar.launch_*`` 290       M6, M7   BUFx4    404
============= ======== ===== ============================== ================================ ========= ======== ======== ===========

The read data hop is held to the Read row of section 3.2, because its cycle
also carries the SRAM access. The SRAM clock is tapped ahead of the bank input
registers, so the access starts early, and that gain is not counted.

5.4 Return Lanes
----------------

Lane 0 of engine E carries windows from groups 0 and 2, and lane 1 from groups
1 and 3. Lane E mod 2 of engine E launches and merges in the hub channel and
its last hop rises over the upper macro row, on M7 (specification, section
9.3); the other lane launches and merges in the return channel. Each lane has one merge station above its near group, and the beat
from the far group crosses the longer wire into a data input of the merge
multiplexer. Beat 0 of a window is in the launch register in cycle 8, in the
merge station in cycle 9 and in the engine input register in cycle 10, and
beat 1 follows one cycle later. The last hop of a lane is listed once, on the
rows of its far group. The lanes are listed below.

============= ===== ===== ================================ ========================= ========= ====== ======== ===========
Bus           Width Cycle From                             To                        Plan (um) Layers Repeater Routed (um)
============= ===== ===== ================================ ========================= ========= ====== ======== ===========
lane e0 L0 g2 289   9     ``u_group2.u_crossbar.launch_*`` ``u_return0_lane0.ret_*`` 330       M6     BUFx4    474
lane e0 L0 g2       10    ``u_return0_lane0.ret_*``        ``u_engine0/ret0_*``      325       M6, M7 BUFx4    412
lane e0 L0 g0 289   9     ``u_group0.u_crossbar.launch_*`` ``u_return0_lane0.ret_*`` 128       M6     BUFx4    215
lane e0 L1 g3 289   9     ``u_group3.u_crossbar.launch_*`` ``u_return0_lane1.ret_*`` 330       M6     BUFx4    492
lane e0 L1 g3       10    ``u_return0_lane1.ret_*``        ``u_engine0/ret1_*``      282       M4, M6 BUFx4    308
lane e0 L1 g1 289   9     ``u_group1.u_crossbar.launch_*`` ``u_return0_lane1.ret_*`` 150       M6     BUFx4    153
lane e1 L0 g0 289   9     ``u_group0.u_crossbar.launch_*`` ``u_return1_lane0.ret_*`` 165       M6     BUFx4    249
lane e1 L0 g0       10    ``u_return1_lane0.ret_*``        ``u_engine1/ret0_*``      73        M4, M6 BUFx4    82
lane e1 L0 g2 289   9     ``u_group2.u_crossbar.launch_*`` ``u_return1_lane0.ret_*`` 165       M6     BUFx4    341
lane e1 L1 g3 289   9     ``u_group3.u_crossbar.launch_*`` ``u_return1_lane1.ret_*`` 330       M6     BUFx4    470
lane e1 L1 g3       10    ``u_return1_lane1.ret_*``        ``u_engine1/ret1_*``      219       M6, M7 BUFx4    249
lane e1 L1 g1 289   9     ``u_group1.u_crossbar.launch_*`` ``u_return1_lane1.ret_*`` 22        M6     none     218
lane e2 L0 g0 289   9     ``u_group0.u_crossbar.launch_*`` ``u_return2_lane0.ret_*`` 330       M6     BUFx4    464
lane e2 L0 g0       10    ``u_return2_lane0.ret_*``        ``u_engine2/ret0_*``      227       M6, M7 BUFx4    249
lane e2 L0 g2 289   9     ``u_group2.u_crossbar.launch_*`` ``u_return2_lane0.ret_*`` 22        M6     none     186
lane e2 L1 g1 289   9     ``u_group1.u_crossbar.launch_*`` ``u_return2_lane1.ret_*`` 165       M6     BUFx4    343
lane e2 L1 g1       10    ``u_return2_lane1.ret_*``        ``u_engine2/ret1_*``      73        M4, M6 BUFx4    83
lane e2 L1 g3 289   9     ``u_group3.u_crossbar.launch_*`` ``u_return2_lane1.ret_*`` 165       M6     BUFx4    250
lane e3 L0 g0 289   9     ``u_group0.u_crossbar.launch_*`` ``u_return3_lane0.ret_*`` 330       M6     BUFx4    492
lane e3 L0 g0       10    ``u_return3_lane0.ret_*``        ``u_engine3/ret0_*``      281       M4, M6 BUFx4    304
lane e3 L0 g2 289   9     ``u_group2.u_crossbar.launch_*`` ``u_return3_lane0.ret_*`` 150       M6     BUFx4    157
lane e3 L1 g1 289   9     ``u_group1.u_crossbar.launch_*`` ``u_return3_lane1.ret_*`` 330       M6     BUFx4    483
lane e3 L1 g1       10    ``u_return3_lane1.ret_*``        ``u_engine3/ret1_*``      309       M6, M7 BUFx4    385
lane e3 L1 g3 289   9     ``u_group3.u_crossbar.launch_*`` ``u_return3_lane1.ret_*`` 128       M6     BUFx4    190
============= ===== ===== ================================ ========================= ========= ====== ======== ===========

Two lanes have both sources one column away, lane 0 of engine 1 (groups 0 and
2) and lane 1 of engine 2 (groups 1 and 3). Neither group is nearer, so their
merge stations stand above the engine's own column, in the middle between the
two launch registers, at x = 359.8 um and 599.5 um. Both beats then cross
about 165 um. In the RTL the lower group of each (group 0 and group 1) counts
as the near source, so its valid bit drives the select of the multiplexer.

5.5 Fill
--------

A fill beat is taken into the fill input register, passed in cycle p+2 to the
fill station of its group in the south strip, and written into the fill queue
of the group in cycle p+3. A station holds 624 data bits and 11 word address
bits, and the valid bit of its group stands beside it. From the station the
beat runs straight up its column to the bank slices in the pin channels and
the word slots in the hub. The grant of the write returns the credit through a
register beside the station in cycle p+5, and the port counters take it in
cycle p+6. The fill buses are listed below.

============== ===== ===== ================================== =========================== ========= ====== ======== ===========
Bus            Width Cycle From                               To                          Plan (um) Layers Repeater Routed (um)
============== ===== ===== ================================== =========================== ========= ====== ======== ===========
fill g0        636   p+2   ``u_fill.input_*``                 ``u_fill.g_station[0]``     360       M6     BUFx8    417
                                                              ``u_fill.group_fill_valid``
fill g0              p+3   ``u_fill.g_station[0]``            ``u_group0.*fill_entry``    407       M6, M7 BUFx8    385
                           ``u_fill.group_fill_valid``
fill g1        636   p+2   ``u_fill.input_*``                 ``u_fill.g_station[1]``     120       M4, M6 BUFx4    277
                                                              ``u_fill.group_fill_valid``
fill g1              p+3   ``u_fill.g_station[1]``            ``u_group1.*fill_entry``    407       M6, M7 BUFx8    354
                           ``u_fill.group_fill_valid``
fill g2        636   p+2   ``u_fill.input_*``                 ``u_fill.g_station[2]``     120       M4, M6 BUFx4    235
                                                              ``u_fill.group_fill_valid``
fill g2              p+3   ``u_fill.g_station[2]``            ``u_group2.*fill_entry``    407       M6, M7 BUFx8    351
                           ``u_fill.group_fill_valid``
fill g3        636   p+2   ``u_fill.input_*``                 ``u_fill.g_station[3]``     360       M6     BUFx8    456
                                                              ``u_fill.group_fill_valid``
fill g3              p+3   ``u_fill.g_station[3]``            ``u_group3.*fill_entry``    407       M6, M7 BUFx8    438
                           ``u_fill.group_fill_valid``
fill credit g0 1     p+5   ``u_group0.u_arbiter.grant_write`` ``u_fill.credit_return``    199       M5     BUFx4    226
fill credit g0       p+6   ``u_fill.credit_return``           ``u_fill.credits``          360       M6     BUFx8    226
                                                              ``u_fill.space``
fill credit g1 1     p+5   ``u_group1.u_arbiter.grant_write`` ``u_fill.credit_return``    199       M5     BUFx4    219
fill credit g1       p+6   ``u_fill.credit_return``           ``u_fill.credits``          120       M4, M6 BUFx4    10
                                                              ``u_fill.space``
fill credit g2 1     p+5   ``u_group2.u_arbiter.grant_write`` ``u_fill.credit_return``    199       M5     BUFx4    223
fill credit g2       p+6   ``u_fill.credit_return``           ``u_fill.credits``          120       M4, M6 BUFx4    73
                                                              ``u_fill.space``
fill credit g3 1     p+5   ``u_group3.u_arbiter.grant_write`` ``u_fill.credit_return``    199       M5     BUFx4    224
fill credit g3       p+6   ``u_fill.credit_return``           ``u_fill.credits``          360       M6     BUFx8    308
                                                              ``u_fill.space``
============== ===== ===== ================================== =========================== ========= ====== ======== ===========

The hop from the input register to the stations of groups 0 and 3 crosses
360 um of the south strip, so it runs on M6. The same distance back to the
counters is the reason for the credit return register, without which the
credit would cross both the column and the strip in one cycle (about 556 um).

5.6 Mesh Channels
-----------------

Each mesh channel carries 64 data bits and a valid bit from its port register
on the south strip, through a station in the hub channel, to the 6-entry
queue in the return channel below its engine, and returns credits on the same
path. The vertical runs use M5 in the gap west of group E, where no macro
blocks the lower layers. The mesh buses are listed below.

============== ===== ===== ========================== ========================== ========= ====== ======== ===========
Bus            Width Cycle From                       To                         Plan (um) Layers Repeater Routed (um)
============== ===== ===== ========================== ========================== ========= ====== ======== ===========
mesh e0        65    c+2   ``u_mesh0.port_*``         ``u_mesh0.station_*``      199       M5     BUFx4    304
mesh e0              c+3   ``u_mesh0.station_*``      ``u_mesh0.entries``        215       M5     BUFx4    157
                                                      ``u_mesh0.occupancy``
mesh e0              c+4   ``u_mesh0.entries``        ``u_engine0/mesh_*``       20        M4     none     166
                           ``u_mesh0.occupancy``
mesh e1        65    c+2   ``u_mesh1.port_*``         ``u_mesh1.station_*``      199       M5     BUFx4    298
mesh e1              c+3   ``u_mesh1.station_*``      ``u_mesh1.entries``        215       M5     BUFx4    147
                                                      ``u_mesh1.occupancy``
mesh e1              c+4   ``u_mesh1.entries``        ``u_engine1/mesh_*``       20        M4     none     164
                           ``u_mesh1.occupancy``
mesh e2        65    c+2   ``u_mesh2.port_*``         ``u_mesh2.station_*``      199       M5     BUFx4    276
mesh e2              c+3   ``u_mesh2.station_*``      ``u_mesh2.entries``        215       M5     BUFx4    120
                                                      ``u_mesh2.occupancy``
mesh e2              c+4   ``u_mesh2.entries``        ``u_engine2/mesh_*``       20        M4     none     188
                           ``u_mesh2.occupancy``
mesh e3        65    c+2   ``u_mesh3.port_*``         ``u_mesh3.station_*``      199       M5     BUFx4    276
mesh e3              c+3   ``u_mesh3.station_*``      ``u_mesh3.entries``        215       M5     BUFx4    130
                                                      ``u_mesh3.occupancy``
mesh e3              c+4   ``u_mesh3.entries``        ``u_engine3/mesh_*``       20        M4     none     175
                           ``u_mesh3.occupancy``
mesh credit e0 1     d+2   ``u_mesh0.pop_credit``     ``u_mesh0.station_credit`` 10        M5     none     49
mesh credit e0       d+3   ``u_mesh0.station_credit`` ``u_mesh0.credits``        199       M5     BUFx4    166
                                                      ``u_mesh0.south_ready``
mesh credit e1 1     d+2   ``u_mesh1.pop_credit``     ``u_mesh1.station_credit`` 10        M5     none     52
mesh credit e1       d+3   ``u_mesh1.station_credit`` ``u_mesh1.credits``        199       M5     BUFx4    165
                                                      ``u_mesh1.south_ready``
mesh credit e2 1     d+2   ``u_mesh2.pop_credit``     ``u_mesh2.station_credit`` 10        M5     none     53
mesh credit e2       d+3   ``u_mesh2.station_credit`` ``u_mesh2.credits``        199       M5     BUFx4    168
                                                      ``u_mesh2.south_ready``
mesh credit e3 1     d+2   ``u_mesh3.pop_credit``     ``u_mesh3.station_credit`` 10        M5     none     70
mesh credit e3       d+3   ``u_mesh3.station_credit`` ``u_mesh3.credits``        199       M5     BUFx4    145
                                                      ``u_mesh3.south_ready``
mesh ready e0  1     d+1   ``u_engine0/mesh_ready``   ``u_mesh0``                240       M4     BUFx4    226
mesh ready e1  1     d+1   ``u_engine1/mesh_ready``   ``u_mesh1``                240       M4     BUFx4    225
mesh ready e2  1     d+1   ``u_engine2/mesh_ready``   ``u_mesh2``                240       M4     BUFx4    226
mesh ready e3  1     d+1   ``u_engine3/mesh_ready``   ``u_mesh3``                240       M4     BUFx4    228
============== ===== ===== ========================== ========================== ========= ====== ======== ===========

5.7 Reset
---------

The reset pipeline delivers ``rst_n`` to every unit through the same number of
stages. The port stage and the stretch stage stand at the south centre, one
stage under each column, one in the hub of each column, and one beside each
unit, which for an engine is its own reset register. Every unit therefore
resets its registers from edge E+4. The reset buses are listed below.

=========== ===== ===== ============================ ============================ ========= ====== ======== ===========
Bus         Width Cycle From                         To                           Plan (um) Layers Repeater Routed (um)
=========== ===== ===== ============================ ============================ ========= ====== ======== ===========
reset c0    1     E+1   ``u_reset.port_rst_n``       ``u_reset.south_rst_n``      360       M6     BUFx8    316
                        ``u_reset.center_rst_n``
reset c0          E+2   ``u_reset.south_rst_n``      ``u_reset.column_rst_n``     199       M5     BUFx4    215
reset c0          E+3   ``u_reset.column_rst_n``     ``u_engine0/rst_n``          242       M5     BUFx4    310
reset c1    1     E+1   ``u_reset.port_rst_n``       ``u_reset.south_rst_n``      120       M6     BUFx4    104
                        ``u_reset.center_rst_n``
reset c1          E+2   ``u_reset.south_rst_n``      ``u_reset.column_rst_n``     199       M5     BUFx4    195
reset c1          E+3   ``u_reset.column_rst_n``     ``u_engine1/rst_n``          242       M5     BUFx4    309
reset c2    1     E+1   ``u_reset.port_rst_n``       ``u_reset.south_rst_n``      120       M6     BUFx4    51
                        ``u_reset.center_rst_n``
reset c2          E+2   ``u_reset.south_rst_n``      ``u_reset.column_rst_n``     199       M5     BUFx4    203
reset c2          E+3   ``u_reset.column_rst_n``     ``u_engine2/rst_n``          242       M5     BUFx4    295
reset c3    1     E+1   ``u_reset.port_rst_n``       ``u_reset.south_rst_n``      360       M6     BUFx8    261
                        ``u_reset.center_rst_n``
reset c3          E+2   ``u_reset.south_rst_n``      ``u_reset.column_rst_n``     199       M5     BUFx4    189
reset c3          E+3   ``u_reset.column_rst_n``     ``u_engine3/rst_n``          242       M5     BUFx4    335
reset units 20    E+3   ``u_reset.column_rst_n``     ``u_reset.group_rst_n``      340       M6, M7 BUFx4    434
                                                     ``u_reset.lane_rst_n``
                                                     ``u_reset.mesh_rst_n``
                                                     ``u_reset.request_rst_n``
reset units       E+4   ``u_reset.group_rst_n``      ``u_group*``                 340       M6, M7 BUFx4    345
                        ``u_reset.lane_rst_n``       ``u_return*``
                        ``u_reset.mesh_rst_n``       ``u_mesh*``
                        ``u_reset.request_rst_n``    ``u_request``
reset fill  1     E+1   ``u_reset.port_rst_n``       ``u_reset.fill_south_rst_n`` 10        M4     none     83
                        ``u_reset.center_rst_n``
reset fill        E+2   ``u_reset.fill_south_rst_n`` ``u_reset.fill_rst_ahead_n`` 10        M4     none     3
reset fill        E+3   ``u_reset.fill_rst_ahead_n`` ``u_reset.fill_rst_n``       10        M4     none     1
reset fill        E+4   ``u_reset.fill_rst_n``       ``u_fill``                   360       M6     BUFx8    460
=========== ===== ===== ============================ ============================ ========= ====== ======== ===========

5.8 Pixel and Scan Ports
------------------------

The pixel ports and the engine scan chains run straight from the engine pins
on the north edge to the top ports directly above them, with no register.
``scan_en`` runs from the south centre through a buffer tree to every top scan
flop and to the ``scan_en`` pin of every engine, which stands on the engine's
north edge. The top chains start and end at the south edge. The port buses
are listed below.

================= ===== ===== ======================= ======================= ========= ====== ======== ===========
Bus               Width Cycle From                    To                      Plan (um) Layers Repeater Routed (um)
================= ===== ===== ======================= ======================= ========= ====== ======== ===========
pixel e0          34          ``u_engine0/pix_*``     ``pix0_*``              6         M5     none     6
                              ``pix0_ready``          ``u_engine0/pix_ready``
pixel e1          34          ``u_engine1/pix_*``     ``pix1_*``              6         M5     none     6
                              ``pix1_ready``          ``u_engine1/pix_ready``
pixel e2          34          ``u_engine2/pix_*``     ``pix2_*``              6         M5     none     6
                              ``pix2_ready``          ``u_engine2/pix_ready``
pixel e3          34          ``u_engine3/pix_*``     ``pix3_*``              6         M5     none     6
                              ``pix3_ready``          ``u_engine3/pix_ready``
engine chains e0  16          ``u_engine0/scan_out*`` ``scan_out*``           6         M5     none     6
                              ``scan_in*``            ``u_engine0/scan_in*``
engine chains e1  16          ``u_engine1/scan_out*`` ``scan_out*``           6         M5     none     6
                              ``scan_in*``            ``u_engine1/scan_in*``
engine chains e2  16          ``u_engine2/scan_out*`` ``scan_out*``           6         M5     none     6
                              ``scan_in*``            ``u_engine2/scan_in*``
engine chains e3  16          ``u_engine3/scan_out*`` ``scan_out*``           6         M5     none     6
                              ``scan_in*``            ``u_engine3/scan_in*``
scan_en e0        1           ``scan_en``             ``u_engine0/scan_en``   916       Shift  BUFx4    935
scan_en e1        1           ``scan_en``             ``u_engine1/scan_en``   676       Shift  BUFx4    696
scan_en e2        1           ``scan_en``             ``u_engine2/scan_en``   658       Shift  BUFx4    677
scan_en e3        1           ``scan_en``             ``u_engine3/scan_en``   898       Shift  BUFx4    917
top chain inputs  12          ``scan_in*``            ``*/SI``                453       Shift  BUFx4    337
top chain outputs 12          ``u_*``                 ``scan_out*``           453       Shift  BUFx4    263
================= ===== ===== ======================= ======================= ========= ====== ======== ===========

6 Window Latency
================

Every engine and group pair passes exactly one request station and one merge
station, whatever the distance between them. After the request port register
each pair therefore has the same 11 stages, which are the request station, the
queue input, the grant, the bank input register, the SRAM read, the read data
register, the window register, the lane launch, the merge station and the
engine input register for beat 0 and for beat 1. The latency of each pair is
listed below with its longest planned hop on the request path and on the lane.

====== ===== ==== ================ ============= ================ ============= ================
Engine Group Lane Request stations Lane stations Request hop (um) Lane hop (um) Latency (cycles)
====== ===== ==== ================ ============= ================ ============= ================
0      0     0    1                1             215              148           11
0      1     1    1                1             242              282           11
0      2     0    1                1             362              330           11
0      3     1    1                1             482              330           11
1      0     0    1                1             246              165           11
1      1     1    1                1             215              42            11
1      2     0    1                1             242              165           11
1      3     1    1                1             362              330           11
2      0     0    1                1             366              330           11
2      1     1    1                1             246              165           11
2      2     0    1                1             215              42            11
2      3     1    1                1             242              165           11
3      0     0    1                1             485              330           11
3      1     1    1                1             366              330           11
3      2     0    1                1             246              281           11
3      3     1    1                1             215              148           11
====== ===== ==== ================ ============= ================ ============= ================

The window latency is 11 cycles for all 16 pairs, against the limit of 13.
The two cycles left are the reserve for a station that layout may add on any
bus, and such a station adds one cycle to every pair that uses its bus.

7 Verification
==============

``scripts/bus_lengths.tcl`` reads the layer table and every hop table of this
document. It finds the registers of each stage by name in a placed DEF, traces
every bit from register to register through buffers and logic, and compares
the worst bit of each hop with the limit of its layers. It prints one line for
each bus and fails when a hop is over its limit, when nothing connects the
stages of a bus, when a register, pin or port of the table matches nothing,
or when fewer bits than the width reach the first stage. It was run as below
from the repository root.

.. code-block:: sh

   P=$FLOW_HOME/platforms/asap7/lef
   LEF_FILES="$P/asap7_tech_1x_201209.lef $P/asap7sc7p5t_28_R_1x_220121a.lef \
              $P/asap7sc7p5t_28_L_1x_220121a.lef $P/asap7sc7p5t_28_SL_1x_220121a.lef \
              $P/fakeram7_2048x39.lef build/flow/warp_engine/views/warp_engine.lef" \
   DEF_FILE=build/flow/wallowa/placed.def \
   openroad -no_init -exit scripts/bus_lengths.tcl

The bad input in ``tests/cases/bus_lengths`` is a small placed DEF with its
own bus table. One lane passes, the far source of a second lane has its merge
station 600 um away, a request names a queue that is not in the layout, and a
credit station has no connection to its grant. The check must fail with each
line of ``expected.txt``, and it does so when run as below.

.. code-block:: sh

   LEF_FILES="$P/asap7_tech_1x_201209.lef $P/asap7sc7p5t_28_R_1x_220121a.lef" \
   TABLE_FILE=tests/cases/bus_lengths/bus_table.rst \
   DEF_FILE=tests/cases/bus_lengths/station_far.def \
   openroad -no_init -exit scripts/bus_lengths.tcl

7.1 Routed Run
--------------

The routed lengths of section 5 were measured by ``make check-buses-routed``
on the routed top of run T31 (commit 36225b9) after its timing ECO, the
database that the sign-off run F15 judged, and written into the hop tables
from the check's report by ``make bus-table-routed``
(``scripts/bus_table_routed.py``), which changes nothing else in this
document. Every bus holds, and the check ends as quoted below.

.. code-block:: text

   PASS credit g3 e0          1 bits  placed 492/381         plan 485/472         limit 500/500
   PASS lane e0 L1 g3       289 bits  placed 492/308         plan 330/282         limit 500/350
   bus_lengths: all 92 buses of doc/bus_table.rst hold in build/flow/wallowa/eco.def

The results are listed below by kind of bus.

======== ===== ==== ==== ======================== =========== ==========
Buses    Count Pass Fail Longest routed hop       Length (um) Limit (um)
======== ===== ==== ==== ======================== =========== ==========
Request  16    16   0    request e3 g0, hop 2     471         500
Credit   16    16   0    credit g3 e0, hop 1      492         500
Group    4     4    0    window beat 1, hop 2     404         500
Lane     16    16   0    lane e0 L1 g3, hop 1     492         500
Fill     8     8    0    fill g3, hop 1           456         500
Mesh     12    12   0    mesh e0, hop 1           304         350
Reset    6     6    0    reset fill, hop 4        460         500
Ports    14    14   0    scan_en e0               935         1,000
Total    92    92   0
======== ===== ==== ==== ======================== =========== ==========

On the routed top of release 1.0 three hops were over the limit: the credit
hops from group 3 to engine 0 and from group 0 to engine 3 (506 um each) and
the lane hop of engine 0, lane 1, from group 3 (501 um). A credit hop starts
at the group's grant register (``u_group3.u_arbiter.grant_engine[0]`` and
``u_group0.u_arbiter.grant_engine[3]``), which also drives the access of all
16 banks of its group and so stands in the hub. The top's ECO now moves the
far register of every hop over 492 um straight toward its source, by the
excess (``TOP_ECO_HOPS`` in ``flow/layout_stages.mk``). On T31, as on T24, it moved the two
credit stations by 14.1 and 14.4 um and nine return lane registers by 0.5 to
9.2 um. The credit hops that follow grow to 375 and 381 um (limit 500), and
the lane's next hop stays within 308 um (limit 350). The mesh-ready hops are 225 to 228 um against the
plan's 240 um, with ``pop_credit`` in the hub channel beside the credit
station that it feeds (review finding R23).

Lengths end at the engine pins, and the wire inside an engine is left to the
engine's port budgets. The check measures register positions, not the
routes, so a detour of the router is not counted, and the layers of section
5 were not checked.
