.. ---------------------------------------------------------------------------
.. specification.rst
.. Wallowa-GDC design specification
.. ---------------------------------------------------------------------------

==========================
Wallowa-GDC Specification
==========================

1 Design
========

Wallowa-GDC is a four-projector light-field warp subsystem in ASAP7, clocked
at 1.475 GHz (678 ps). Four copies of one hardened engine partition,
``warp_engine``, sit along the north edge of the top level, ``wallowa``. The
top level holds the view store of 64 ``fakeram7_2048x39`` macros, the fill
port, the mesh channels, the request network and the return lanes.

Each engine reads a calibration mesh from its own 64-bit stream, interpolates
it per output pixel, fetches a 4x4 source window from each of two adjacent
views, filters each view with a bicubic kernel, blends the two views by their
diffusion weights, applies a 3x3 color-matching matrix, dithers the result to
10 bits per color and sends it to its projector transmitter.

The levels are listed below.

=========== =============== ========= ===================== ======================
Level       Module          Copies    Instances             Macros
=========== =============== ========= ===================== ======================
Top         ``wallowa``     1         ``wallowa``           64 ``fakeram7_2048x39``
Engine      ``warp_engine`` 4         ``u_engine0`` to 3    1 ``fakeram_256x64``
=========== =============== ========= ===================== ======================

The sizing parameter ``ROWS_PER_CYCLE`` gives the window rows that a lane
filters per cycle. It is 2, which gives the peak rate of 0.5 pixel per cycle
per engine. At 1 the peak rate would be 0.25 pixel per cycle, below the
sustained target of 0.4, so 1 is not used.

2 Data Formats
==============

2.1 Source pixel
----------------

A source pixel is 36 bits, three colors of 12 bits. Each color is a floating
point number with an 8-bit significand and a 4-bit exponent, after "High
Quality Geometry Distortion Tool for Use with LCD and DLP Projectors", section
"Proposal of a Floating Point Number Format". Its linear value is the
significand shifted left by the exponent, 23 bits at most.

The fields of a source pixel are listed below.

============ ======================= ====================================
Bits         Field                   Meaning
============ ======================= ====================================
7:0          red significand         unsigned
11:8         red exponent            0 to 15
19:12        green significand
23:20        green exponent
31:24        blue significand
35:32        blue exponent
============ ======================= ====================================

2.2 Store word
--------------

A store word is 39 bits, the pixel in bits 35:0 and one parity bit per color in
bits 38:36 (red, green, blue from bit 36 up). A parity bit is the XOR of the
12 bits of its color, so that each color with its parity bit holds an even
number of ones.

2.3 Output pixel
----------------

An output pixel is 30 bits, red in bits 9:0, green in 19:10 and blue in 29:20,
each an unsigned 10-bit value.

2.4 Window and beats
--------------------

A window is 4x4 source pixels of one view, at origin (x0, y0). Window pixel
(i, j), column i and row j, is source pixel (x0 + i, y0 + j). A window travels
as two 288-bit beats. Beat 0 holds rows 0 and 1, beat 1 holds rows 2 and 3.
Within a beat, pixel (i, j) lies in bits 36 (4 (j mod 2) + i) + 35 to
36 (4 (j mod 2) + i).

2.5 Fill block
--------------

A fill beat carries one aligned 4x4 block in ``fill_data``, pixel (i, j) of the
block in bits 36 (4 j + i) + 35 to 36 (4 j + i). ``fill_addr`` is the 13-bit
block address {view[2:0], block row[2:0], block column[6:0]}. The block holds
source pixels x = 4 column + i and rows y with (y div 4) mod 8 = block row.

3 View Store
============

The store holds 8 views. View v lies in group v mod 4 at view slot v div 4.
Each group has 16 banks, one ``fakeram7_2048x39`` each, and bank
b = 4 (y mod 4) + (x mod 4) holds pixel (x, y) of every view of its group at
word {slot, (y div 4) mod 8, x div 4}. Each view is a band of 512 columns and
a ring of 32 rows, so source row y shares its place with rows y + 32 k.

A fill beat writes one pixel into each of the 16 banks of group view mod 4,
every bank at the same word. A window read at origin (x0, y0) reads every bank
of one group once. Bank (bx, by) reads column x0 div 4, plus one where
bx < x0 mod 4, and block row (y0 div 4) mod 8, plus one (mod 8) where
by < y0 mod 4. The rotate stage then puts the bank outputs into window order.

4 Engine Arithmetic
===================

The arithmetic is exact integer arithmetic. In this section, floor division
and arithmetic right shifts round toward minus infinity, and clamp(a, lo, hi)
is min(max(a, lo), hi). The reference model in ``model/`` implements every
formula of this section, and the bench compares each output pixel with it.

4.1 Mesh vertex
---------------

A vertex is one 64-bit mesh beat of kind 0. Its fields are listed below.

========= ================== ==========================================
Bits      Field              Format
========= ================== ==========================================
15:0      source x           unsigned, 11 integer and 5 fraction bits
31:16     source y           unsigned, 11 integer and 5 fraction bits
43:32     view angle         unsigned, 4 integer and 8 fraction bits
51:44     diffusion weight   unsigned integer, 0 to 255
59:52     reserved           ignored
63:60     kind               0
========= ================== ==========================================

Source positions follow "High Quality Geometry Distortion Tool for Use with
LCD and DLP Projectors", section "Repositioning Accuracy": 1/32 pixel.

4.2 Mesh interpolation
----------------------

A frame of width Wo and height Ho output pixels has C = ceil(Wo / 64) + 1
vertex columns and R = ceil(Ho / 64) + 1 vertex rows, one vertex every 64
pixels in each axis. Vertex (c, r) maps output pixel (64 c, 64 r). Output
pixel (X, Y) lies in cell (cx, cy) = (X div 64, Y div 64) at offset
(fx, fy) = (X mod 64, Y mod 64). For each vertex field F, the pixel's value is

  F = (F(cx, cy) (64 - fx) (64 - fy) + F(cx + 1, cy) fx (64 - fy)
  + F(cx, cy + 1) (64 - fx) fy + F(cx + 1, cy + 1) fx fy + 2048) >> 12

which gives sx, sy (16 bits), angle a (12 bits) and weight s (8 bits).

4.3 Views, origins and phases
-----------------------------

The view angle is clamped to at most 7.0: ac = min(a, 0x700). The pixel reads
views v = min(ac >> 8, 6) and v + 1, and f = ac - 256 v is the angle fraction,
0 to 256.

In each axis, the natural origin is n = (s >> 5) - 1 and the phase is
p = s mod 32, where s is sx or sy. The configured band width W (4 to 512) and
band height H (4 to 2048) bound the windows. The window origin is
ox = clamp(nx, 0, W - 4) and oy = clamp(ny, 0, H - 4). Both views use the same
origin. The request carries ox and oy mod 32.

4.4 Kernel and folding
----------------------

The kernel is the cubic convolution kernel with a = -0.5 at 32 phases. Its
coefficients for phase q are integers K[q][0..3] with a sum of 256:

- K[q][0] = (-q^3 + 64 q^2 - 1024 q + 128) >> 8
- K[q][2] = (-3 q^3 + 128 q^2 + 1024 q + 128) >> 8
- K[q][3] = (q^3 - 32 q^2 + 128) >> 8
- K[q][1] = 256 - K[q][0] - K[q][2] - K[q][3]

Tap k of an axis lies at n + k. Taps outside the band fold onto its edge
pixel: tap k reads window index t(k) = clamp(n + k, 0, S - 1) - o, where S is
W or H and o the clamped origin, and the folded coefficient of index j is
E[j], the sum of K[p][k] over the taps with t(k) = j. Inside the band,
t(k) = k and E = K[p].

4.5 Filter
----------

For each view, window row j (0 to 3) and color c, the horizontal filter forms

  Hs[j] = sum over i of Ex[i] sig(i, j) 2^exp(i, j),  Hr[j] = (Hs[j] + 128) >> 8

and the vertical filter forms

  Vs = sum over j of Ey[j] Hr[j],  V = clamp((Vs + 128) >> 8, 0, 2^23 - 1)

Hs needs 33 signed bits, Hr 25 and Vs 35.

4.6 View blend
--------------

The diffusion weight widens the blend: the two views get the weights
wa = 256 - f + s and wb = f + s, with a sum of 256 + 2 s. The blend is
normalized by a reciprocal of that sum from a 256-entry table,

  Rc(s) = (2^24 + 128 + s) div (256 + 2 s)

  B = min(((wa Va + wb Vb) Rc(s) + 2^23) >> 24, 2^23 - 1)

for each color, where Va and Vb are the filtered values of views v and v + 1.

4.7 Color matrix
----------------

The matrix M has nine signed 12-bit entries, 1024 being 1.0. For output color
i, with colors numbered red 0, green 1, blue 2,

  C[i] = clamp((M[i][0] B[0] + M[i][1] B[1] + M[i][2] B[2] + 512) >> 10, 0, 2^23 - 1)

After reset M is the identity.

4.8 Dither
----------

The dither follows "High Quality Geometry Distortion Tool for Use with LCD and
DLP Projectors", section "Improving Color Accuracy of The Display": a 13-bit
noise word, combined from a spatial pattern that moves from frame to frame and
a pseudo-random generator, is added before the 23-bit value is cut to 10 bits.
The same noise serves the three colors of a pixel:

  D = min((C + N) >> 13, 1023),  N = 512 P[(Y + T) mod 4][(X + T) mod 4] + (L mod 512)

where P is the 4x4 ordered-dither matrix given below, T is the frame number mod 4 and L is the pseudo-random word. With
dither off, N = 0.

The ordered-dither matrix P[row][column] is listed below.

====== ==== ==== ==== ====
Row    0    1    2    3
====== ==== ==== ==== ====
0      0    8    2    10
1      12   4    14   6
2      3    11   1    9
3      15   7    13   5
====== ==== ==== ==== ====

L is a 16-bit Fibonacci shift register with taps 16, 14, 13 and 11: each step
shifts left and puts bit 15 XOR bit 13 XOR bit 12 XOR bit 10 into bit 0. At
each frame start it is loaded with {frame number, 0x5A}, and it steps once
after each output pixel of the frame, in raster order. The frame number counts
frame starts from 0 after reset, modulo 256, so the first frame is number 1.

5 Mesh Stream
=============

The mesh stream is a 64-bit valid/ready stream per engine. Bits 63:60 of every
beat give its kind. A vertex beat (kind 0) carries one vertex, and the other
kinds carry configuration. Beats of unknown kind are accepted and ignored.

The beat kinds are listed below.

===== ========== ===================================================================
Kind  Name       Fields
===== ========== ===================================================================
0     vertex     section 4.1
1     frame      Wo in bits 11:0 (1 to 4032), Ho in bits 23:12 (1 to 4095)
2     band       W in bits 9:0 (4 to 512), H in bits 21:10 (4 to 2048)
3     matrix     row i in bits 1:0 (0 to 2), M[i][0] in 13:2, M[i][1] in 25:14, M[i][2] in 37:26
4     state      0 off, 1 on, 2 blank, in bits 1:0
5     dither     enable in bit 0
===== ========== ===================================================================

5.1 Frames
----------

A frame beat starts a frame: it clears the vertex ring and the pixel counters,
steps the frame number and loads the pending band, matrix and dither settings
into the registers that the pixel pipeline uses. The R x C vertex beats of the
frame follow in raster order, row 0 first. Band, matrix and dither beats write
pending registers at any time and never stall the stream, so every line of a
frame uses the settings that stood at its frame beat.

A frame beat that arrives while a frame is in progress waits, with
``mesh_ready`` low, until every pixel of that frame that can be drawn has left
the pixel port. When all of its vertices have arrived, that is the whole
frame. When some have not, the frame ends early with the pixels whose vertices
are present, and the rest of it is never drawn.

5.2 Vertex ring
---------------

The ring holds four vertex rows in ``fakeram_256x64``, row r at words
64 (r mod 4) to 64 (r mod 4) + 63. Vertex row r is accepted once the engine
has begun cell row r - 3, since rows r - 4 and earlier are then no longer read.
Rows 0 to 3 are accepted at once after a frame beat. A pixel of cell row cy is
issued once vertex row cy + 1 is complete.

5.3 Projector state
-------------------

Blank and off take effect at the end of the frame in progress, or at once when
no frame is in progress. While the state is not on, frame beats and vertex
beats are accepted and dropped, so the stream never stalls. The first frame
beat after an on beat starts a frame. Off also returns the band, matrix and
dither settings, pending and in use, to their reset values. After reset the
state is off.

With the state blank or off and the pipeline empty, the engine root clock gate
stops every engine register except those of the configuration decoder and the
mesh input.

6 Engine Pipeline
=================

6.1 Requests and lanes
----------------------

The engine issues at most one window request per cycle on its request port,
naming the group, view slot and origin. Lane 0 carries windows from groups 0
and 2 and lane 1 from groups 1 and 3. Adjacent views differ in group parity,
so the two windows of a pixel always use both lanes.

A pixel whose view and origin on a lane equal those of the lane's previous
window reuses that window and sends no request. A frame beat clears the reuse
tags of both lanes, so the first pixel of every frame requests both windows.

The engine holds four credits per group. A request spends one credit of its
group, and the group returns it on ``req_credit`` when its arbiter takes the
request from its queue. Before a lane requests from a group other than the
one it last used, every window already requested on that lane must have
arrived, so windows on a lane arrive in request order.

6.2 Window buffer
-----------------

Each lane has a window buffer of ``WINDOW_SLOTS`` = 8 slots. A request
reserves the next slot of its lane, the returning beats are written into it,
and the slot is freed when a later pixel that uses a new window on that lane
has been filtered. No window is overwritten while a queued pixel still needs
it, whatever the order and delay of the returns.

6.3 Pixel queue and output buffer
---------------------------------

The pixel queue holds the phases, folded-coefficient selections, view weights
and lane slots of each pixel in flight, 16 entries deep. A pixel enters the
pipeline only against a free entry of the 32-entry output buffer of
``pixel_output``, which is freed when the transmitter takes the pixel, so
backpressure on ``pix_ready`` stops requests before any storage overruns.

7 Top Level
===========

7.1 Requests and arbitration
----------------------------

The request network registers each engine's request once on its way to each
group, so a request is in its group's queue two cycles after it leaves the
engine's port register. Each group has a 4-entry request queue for each engine
and a 2-entry fill write queue. A round-robin arbiter over these five serves
one per cycle. An engine granted in cycle t is not eligible in cycle t + 1,
because its window occupies the lane for two cycles.

7.2 Latency
-----------

The stages of every path from an engine to a group and back are listed below,
with the cycle in which each register holds the request or its window.

===== ============================================ ================================
Cycle Register                                     Place
===== ============================================ ================================
0     Request port register                        Engine
1     Request station                              Return channel
2     Request queue input                          Hub of the group
3     Grant and 16 bank addresses                  Hub of the group
4     Bank input register                          Pin channel beside each bank
5     SRAM read (address sampled at its start)     Macro
6     Read data register and parity check          Hub
7     Rotated window, both beats                   Hub
8     Lane launch, beat 0                          Return channel above the group
9     Lane station and merge, beat 0               Return channel above the near group
10    Engine input register, beat 0                Engine
11    Engine input register, beat 1                Engine
===== ============================================ ================================

Every engine and group pair has these stages, so the window latency without
contention is 11 cycles everywhere, against the limit of 13.

7.3 Fill
--------

A fill beat is taken into the fill input register when ``fill_valid`` and
``fill_ready`` are both high at a clock edge. The port holds two write credits
per group and spends one when it passes a beat to that group's write queue.
``fill_ready`` is low while the input register holds a beat whose group has
no credit.

8 Clocking, Reset and Modes
===========================

There is one clock, ``clk``. The modes are ``func`` (678 ps) and ``shift``
(scan shift, 5 ns). ``scan_en`` is held at 0 in ``func`` and timed in
``shift``. Every clock gate is a ``clock_gate`` wrapper around an ASAP7
integrated clock gate whose test enable is ``scan_en``.

``rst_n`` is a synchronous, active-low reset. The reset pipeline registers it
at the south edge and delivers it to every group, lane, mesh channel and
engine through the same number of stages, so every part enters and leaves
reset in the same cycle. Each gate enable is the OR of the valid bits of the
stages it clocks, those of the stage upstream and the reset one stage ahead in
the reset pipeline, so that a gate opens for the first arrival, stays open
until the last read has left the SRAM, and passes the edges that a
synchronous reset needs.
