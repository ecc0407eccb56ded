.. ---------------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their fixes
.. ---------------------------------------------------------------------------

==========================
Wallowa-GDC Design Review
==========================

1 First Review
==============

The plan was reviewed before any design work, in three independent passes that
had only the requirements and the plan. The passes covered ordinary operation,
limits, errors and mode changes, and the budgets. Each finding below comes with
a failing case that was checked against the plan and the kit files, and the
plan was changed as stated. Sections named in the fix column are those of the
specification unless another document is named.

The serious findings are listed below.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R1   | The projector state resets to off, so the    | Serious  | Every gate enable includes the reset as  | reset_off (in four     |
|      | engine root gate stays closed through reset. |          | it stands one stage ahead in the reset   | states, and on the     |
|      | Credits, queue pointers and pix_valid keep   |          | pipeline (specification, section 8.2).   | netlist from random    |
|      | their power-up values, and a credit counter  |          |                                          | start states),         |
|      | that starts at 7 sends 7 requests into a     |          |                                          | reset_mid              |
|      | 4-entry queue. The engine hangs.             |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R2   | Group 3 is idle and its gate is closed when  | Serious  | Each enable also includes the valid bits | gates                  |
|      | a fill beat for view 3 arrives. The beat is  |          | one stage upstream. The fill port holds  |                        |
|      | never granted and the next one overwrites    |          | 2 write credits per group and lowers     |                        |
|      | it. A first request into an idle group is    |          | fill_ready when a beat has none          |                        |
|      | lost in the same way, and the last read is   |          | (sections 7.3 and 8.2).                  |                        |
|      | lost when the gate closes between the grant  |          |                                          |                        |
|      | and the SRAM edge.                           |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R3   | Source x = 0.5 gives origin -1, which reads  | Serious  | The origin is clamped to the configured  | band_edges             |
|      | column 511. Origin 510 wraps block column    |          | band, taps outside the band fold onto    |                        |
|      | 128 to 0, and y0 = -1 reads ring row 31. A   |          | its edge pixel, and the view pair is at  |                        |
|      | view angle of 7.5 pairs view 7 with view 8,  |          | most (6, 7) (sections 4.3 and 4.4).      |                        |
|      | which truncates to view 0.                   |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R4   | Engine 2 is blanked at row 300 while it      | Serious  | Blank and off take effect at the end of  | blank_on               |
|      | holds vertex rows 4 to 7. Row 8 cannot be    |          | the frame, vertex beats are accepted and |                        |
|      | written, mesh_ready stays low and the on     |          | dropped while the projector is not on,   |                        |
|      | packet behind it never arrives.              |          | and a frame beat clears the ring and the |                        |
|      |                                              |          | counters (section 5). The interface      |                        |
|      |                                              |          | document gives the order that the host   |                        |
|      |                                              |          | uses.                                    |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R5   | pix_ready is low for 200 cycles, as in a     | Serious  | A pixel enters the pipeline only against | panel                  |
|      | horizontal blanking interval. Credits and    |          | a reserved slot of the 32-entry output   |                        |
|      | queue entries are freed on arrival and the   |          | buffer (section 6.3).                    |                        |
|      | lanes cannot stall, so about 100 pixels      |          |                                          |                        |
|      | arrive for an output buffer of no stated     |          |                                          |                        |
|      | depth.                                       |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R6   | Engines draw views (0, 1), (2, 3), (4, 5)    | Serious  | Each lane keeps its last window and      | workload, with         |
|      | and (6, 7). Engine 0 crosses to (1, 2), so   |          | reuses it while view and origin repeat.  | staggered view         |
|      | group 2 serves three engines at 1.2 windows  |          | At about five times magnification this   | crossings, reporting   |
|      | per cycle and each gets 0.33 pixel per       |          | removes most requests (section 6.1).     | the slowest engine     |
|      | cycle. With crossings at x = 640, 1,280 and  |          |                                          |                        |
|      | 1,920 the slowest engine averages exactly    |          |                                          |                        |
|      | 0.400 before any other loss.                 |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R7   | Sign-off times an inserted enable in some    | Serious  | scan_en is held at 0 in func and timed   | signoff --early on     |
|      | mode. In func the scan_en tree from the      |          | in shift with the scan budget of 2.0 ns  | both levels in both    |
|      | south strip to the engines (about 875 um and |          | (section 8.1).                           | modes                  |
|      | 20,000 loads) needs about 710 ps against 658 |          |                                          |                        |
|      | ps. An ICG whose test enable is held at 1    |          |                                          |                        |
|      | passes no clock edge in the timer, so hold   |          |                                          |                        |
|      | in shift would go unrepaired.                |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

The minor findings are listed below.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R8   | Repeated M4 runs at about 1.00 ps/um with    | Minor    | Hops of 500 um run only on M6 or M7 with | Placed timing of the   |
|      | BUFx4 at SS, so a hop of 500 um needs about  |          | BUFx8 or stronger, hops on M4 are at     | lane and request paths |
|      | 500 ps against about 450 ps left after       |          | most 350 um, and the bus table names the |                        |
|      | clock-to-output, setup, uncertainty and OCV. |          | repeater of each bus (section 11.2).     |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R9   | The registers and multiplexers of the top    | Minor    | The planned 36,000 stays the synthesized | Cell count of the      |
|      | come to about 37,000 synthesized cells, with |          | count and layout buffers are counted     | first synthesis and    |
|      | about 10,000 lane repeaters and 3,400 SRAM   |          | apart. The top has 12 chains, and the    | the scan stitch report |
|      | hold buffers still to come. Eight top chains |          | pin channels leave room for hold buffers |                        |
|      | would hold about 2,700 flops each.           |          | (sections 8.1 and 9.2).                  |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R10  | About 14,400 sinks at the clock-slew limit   | Minor    | The engine insertion delay is budgeted   | Flat timing and the    |
|      | of 60 ps need a root gate, four buffer       |          | at 280 ps, and the top is balanced       | clock check at both    |
|      | levels and a leaf gate, about 270 ps at SS.  |          | against the engine timing model (section | levels                 |
|      | A top balanced to 180 ps misses the port     |          | 8.3).                                    |                        |
|      | skew window of 34 ps by about 90 ps.         |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R11  | M6 and M8 are both horizontal, so via stacks | Minor    | Narrow vertical M7 straps at a coarse    | signoff grid and IR    |
|      | form only where straps happen to overlap,    |          | pitch cross the engine M6 pins (section  | checks at the top      |
|      | and a misaligned engine gets no connection.  |          | 10.3).                                   |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R12  | With strict priority for fill, a refill of   | Minor    | Fill is a fifth requester of the round-  | fill_burst             |
|      | one block row (128 beats) stops every read   |          | robin arbiter and holds 2 write credits  |                        |
|      | from that group for 128 cycles.              |          | per group (section 7.1).                 |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R13  | Switching lane 0 of engine 0 from group 2    | Minor    | No change. With window reuse a lane      | workload, whose rate   |
|      | (11 cycles) to group 0 (about 9 cycles)      |          | drains only at a view crossing, about    | includes the drains    |
|      | could start 2 cycles before the full drain   |          | three times a line, and a rule tied to   |                        |
|      | ends.                                        |          | measured latencies would break when a    |                        |
|      |                                              |          | station is added. Every pair now has the |                        |
|      |                                              |          | same stages (section 7.2), so the early  |                        |
|      |                                              |          | start would gain nothing.                |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

The fix of R9 has not held so far. The first synthesis gave 83,963 cells at
the top and 85,398 per engine (run S1 of the run table), because of the
window pipelines, the launch registers for four engines and one inverter for
each flop. Both figures stand as open items with their causes.

2 Second Review
===============

A later review of the plan found the cases below, and the plan was changed as
stated.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R14  | Returned windows had nowhere to wait. A      | Serious  | Each lane has a window buffer of 8       | lane_skew              |
|      | window could arrive on a lane while a queued |          | slots. A request reserves a slot, and    |                        |
|      | pixel still needed the window before it in   |          | the slot is freed only after a later     |                        |
|      | the same place, and overwrite it.            |          | window on the lane has been filtered     |                        |
|      |                                              |          | (section 6.2).                           |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R15  | The next frame beat could arrive while the   | Serious  | A frame beat waits, with mesh_ready low, | frame_change           |
|      | last lines of a frame were still in the      |          | until the frame in progress has left the |                        |
|      | pipeline, and clear the vertex ring and the  |          | pixel port. Pending settings load at the |                        |
|      | counters under them.                         |          | frame beat (section 5.1).                |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R16  | A fill beat could be overtaken by a later    | Serious  | A request that leaves its port register  | fill_visibility        |
|      | read of the same block, and no time was      |          | 13 cycles (T_vis) or more after the fill |                        |
|      | given after which a read returns the new     |          | handshake returns the new data. The      |                        |
|      | data.                                        |          | bound is given in the interface          |                        |
|      |                                              |          | document, section 7.1.                   |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R17  | The window kept for reuse survived a frame   | Serious  | The reuse tags of both lanes are cleared | frame_change           |
|      | change. The first pixel of a new frame could |          | at every frame beat (section 6.1).       |                        |
|      | reuse a window read before the store was     |          |                                          |                        |
|      | refilled.                                    |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

3 Findings from Layout
======================

Layout of the planned design found the faults below in the plan itself. They
change the architecture, so each fix goes through the same review before it
is built.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R18  | About 2,300 lane wires cross each column     | Serious  | The lanes are split between the two      | Global-route trials G0 |
|      | boundary between x = 360 and 600 um over the |          | macro rows. The lane of each engine      | to G24, runs H1 to H3, |
|      | upper macro row. There M6 is the only        |          | whose near group stands under it         | top route T11          |
|      | horizontal layer, since the macros block M1  |          | launches and merges in the hub channel   |                        |
|      | to M4 and M7 is vertical, and it holds about |          | and crosses over the lower row, so each  |                        |
|      | 2,240 tracks. The plan's 65% counted M4      |          | row carries 1,152 lane wires (section    |                        |
|      | tracks that the macros block.                |          | 9.3). M8 stays for power only.           |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R19  | The plan's cell counts leave out the window  | Minor    | No change to the design. The counts are  | Run S1, open items     |
|      | buffer that R14 added and the inverter that  |          | recorded as open items against the plan: |                        |
|      | every ASAP7 flop needs while synthesis keeps |          | 85,089 per engine and 79,203 at the top. |                        |
|      | register polarity for equivalence.           |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

4 Review of the Split Return Path
=================================

The fix of R18 changes the floorplan and the lane stations, so it was worked
through the same cases as the plan: hop lengths and cycles, area of the
channels, the other buses that share the rows, and the clock. The findings
are listed below.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R20  | A hub lane whose merge station stands in     | Serious  | The hub lane of engine E is lane E mod 2,| Bus table, section 5.4 |
|      | another column than its engine (engine 0,    |          | whose near group is under the engine, so |                        |
|      | lane 1, merged above group 1) has a last hop |          | every hub merge station stands in its    |                        |
|      | of about 550 um from the hub to the engine   |          | engine's column and its last hop is the  |                        |
|      | pins, over the 500 um limit of M6 and M7.    |          | 210 um rise over the upper row.          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R21  | The hub channel of 30 um holds the group     | Minor    | The hub channel is 40 um, with the lane  | Runs H1 to H3          |
|      | logic and now up to 576 launch and 288 merge |          | stations in its top 16 um; the window    |                        |
|      | flops of the hub lanes in each column, with  |          | latency stays 11 cycles, since no        |                        |
|      | their BUFx12f drivers.                       |          | register was added.                      |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R22  | The fill distribution (636 bits each way     | Serious  | The south strip is 40 um, and bus nets   | Run H3, top route T11  |
|      | from the centre) was held to M6 and M7 in a  |          | that stay inside it may use M4 as well   |                        |
|      | 30 um south strip, about 430 M6 tracks. A    |          | (section 9.3).                           |                        |
|      | trial detailed route left 190,000 violations |          |                                          |                        |
|      | there, most of them M6 shorts.               |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R23  | A clock gate that serves a whole unit is     | Serious  | The tree builder may copy clock gates.   | Top clock tree, run    |
|      | clocked a subtree ahead of its registers, so |          | Run F7 still missed 14 gate enables by   | T11; unit assertions,  |
|      | an enable that comes from a far register or  |          | up to 65.2 ps, so each group, lane and   | gates run; runs gates1 |
|      | a port loses that time. After the first top  |          | mesh channel enable is now a register    | and gates2             |
|      | clock tree the lane, group and mesh gate     |          | beside its gate, and the mesh port and   |                        |
|      | enables missed setup by up to 170 ps.        |          | station moved to the ungated clock       |                        |
|      |                                              |          | (sections 1.1 and 8.2). Every such       |                        |
|      |                                              |          | enable meets at placement (run gates2).  |                        |
|      |                                              |          | Routed timing is not yet measured.       |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R24  | Neighbouring SRAM pairs stand back to back   | Minor    | The slot of each SRAM is its width plus  | Runs K2 and K3         |
|      | 0.028 um apart over the full 166.6 um        |          | the 0.072 um M4 spacing of wide metal,   |                        |
|      | height, below the M4 spacing between their   |          | rounded up to a site, so neighbouring    |                        |
|      | obstructions. The router left 24 markers,    |          | pairs stand 0.082 um apart               |                        |
|      | one at each such seam.                       |          | (specification, section 9.2). The flow's |                        |
|      |                                              |          | router check finds no marker in runs K2  |                        |
|      |                                              |          | and K3.                                  |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R25  | In the shift mode the top's scan enable      | Serious  | The enable has a tree of its own, built  | Runs N1 to N4, make    |
|      | reaches the engines through the repair's     |          | before placement repair and kept from    | scan-enable-top, flat  |
|      | fanout tree, about 50 buffers and 2.5 ns     |          | it, with separate branches to the engine | timing                 |
|      | after the port, against the 1.0 ns that the  |          | pins (specification, section 8.5). The   |                        |
|      | engine's budget leaves to the top.           |          | engine pins take it 392 to 496 ps after  |                        |
|      |                                              |          | the port (run N2), and shift timing      |                        |
|      |                                              |          | meets in sign-off (run N4) but for hold  |                        |
|      |                                              |          | misses of 0.6 ps that do not start at    |                        |
|      |                                              |          | scan_en.                                 |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

5 Findings from the Top's Sign-Off
==================================

The whole sign-off runs F5 and F7 of the top (runs/top_signoff_2.rst) pass
drc, routing, LVS and the level check, and the findings below come from
their timing and drop reports. The path lists were read from the reports of
F5 and of run F3, whose figures F5 and F7 repeat exactly.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R26  | 401 of the 619 functional setup misses at SS | Serious  | The timing ECO of the top splits input   | Runs K3 and K4, open   |
|      | (TNS -4.68 of -7.61 ns, worst -63.4 ps) are  |          | port registers that lead the mean clock  | items                  |
|      | fill port inputs. The budgets count from the |          | arrival off their leaf with a clock      |                        |
|      | mean clock arrival, taken at a register      |          | buffer, and takes out hold buffers that  |                        |
|      | clocked at 623 ps, while the fill input      |          | port paths missing setup no longer need  |                        |
|      | register is clocked at 538 ps; hold repair   |          | (340 in run K3), both judged on          |                        |
|      | also left two buffers (57 ps) before its D.  |          | sign-off's extraction. In run K4, 38     |                        |
|      |                                              |          | fill port inputs miss setup, worst -45.5 |                        |
|      |                                              |          | ps (TNS -0.82 ns), against 401 in F7.    |                        |
|      |                                              |          | The clock tree still puts the fill input |                        |
|      |                                              |          | register about 20 ps ahead of the mean   |                        |
|      |                                              |          | before the ECO.                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R27  | The static drop is 149 mV (21%) at each      | Serious  | The solver draws an engine's current at  | Runs F7, P1 and P2,    |
|      | engine's supply node and 108 mV at the top's |          | the centres of its pin shapes, which     | make ir-total          |
|      | worst cell, in the north strip; the median   |          | were whole M6 straps. The pins are now   |                        |
|      | cell drops 19 mV (2.7%), against 2% for the  |          | pads under the top's M7 straps, the      |                        |
|      | top. Each engine draws about 94 mA through   |          | engine's macro grid lines those straps   |                        |
|      | M7 straps every 21.6 um.                     |          | up with them, M8 and M9 are a mesh fed   |                        |
|      |                                              |          | at 228 bumps per supply, and the north   |                        |
|      |                                              |          | strip has an M6 pair (section 10). Runs  |                        |
|      |                                              |          | P1 and P2: engine 0.76% and 0.96%, top   |                        |
|      |                                              |          | 1.20% and 1.35%, 1.18% and 1.35% over    |                        |
|      |                                              |          | both levels.                             |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R28  | 184 of the 190 functional hold misses at FF  | Serious  | Each SRAM clock hangs on its bank's      | Runs K3 and K4         |
|      | lie on the fill path into the SRAMs (fill    |          | branch, up to two levels above the leaf, |                        |
|      | station to fill entry, and fill entry to     |          | so that it leads the bank registers      |                        |
|      | write data), worst -19.0 ps, mostly in group |          | where that reach allows (22 of 64 SRAMs  |                        |
|      | 2, whose registers are clocked latest        |          | by 5 ps in run K3). A timing ECO stage   |                        |
|      | (median 599 ps at SS, against 579 ps for all |          | on the routed top, timed on OpenROAD's   |                        |
|      | top registers).                              |          | extraction, which gives sign-off's       |                        |
|      |                                              |          | slacks, puts delay cells before every    |                        |
|      |                                              |          | endpoint under 5 ps of hold. Sign-off's  |                        |
|      |                                              |          | functional hold at FF is +1.8 ps with no |                        |
|      |                                              |          | endpoint failing (run K4).               |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

6 Findings from the Hand-Off Views
==================================

The pin tables written from the hand-off views of run V1 showed the fault
below in the top's pin plan.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R29  | The mesh port of engine 2 enters below the   | Minor    | None yet. The pins of mesh2 can move     | Run V1, integration    |
|      | engine's west end, at x = 486.9 to 499.4 um, |          | east of the fill port, or the fill port  | notes                  |
|      | inside the east half of the fill port (x =   |          | can leave a gap for them (section 9.5).  |                        |
|      | 480.6 to 524.2 um). Its 66 pins stand on     |          | Either changes the top's pin script and  |                        |
|      | tracks between 83 pins of fill_data, so the  |          | the first hop of mesh channel 2.         |                        |
|      | chip must bring the fill bus and the mesh    |          |                                          |                        |
|      | stream of engine 2 side by side into one     |          |                                          |                        |
|      | stretch of the edge.                         |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

7 Review of the Supply Path
===========================

The supply path of specification section 10 changes the power plan, so it was
worked through the cases that it can break: area, the routing tracks that the
straps take at both levels, the via rules, and the hold of the engine's
routing. Neither level changes its area or outline, and the engine's straps
and routing tracks are the same as before. The findings are listed below,
with the runs that measured them.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R30  | Core M7 every 10.8 um takes 12 of the 169 M7 | Minor    | The gate allows 15,000 tracks. After     | Run P2, open items     |
|      | tracks in each 10.8 um (7.1%, from 3.6%),    |          | repair 2,919 tracks were over (T14:      |                        |
|      | and the engine M7 straps 20 (11.9%) over the |          | 1,192), and the detailed route closed    |                        |
|      | engines. The first global route of the top   |          | with the 24 markers of R24. P2 ran on 4  |                        |
|      | in run P2 was 13,997 tracks over the         |          | threads and T14 on 8, which alone        |                        |
|      | router's adjusted capacity, against 1,731 in |          | changed the engine's tree and repair, so |                        |
|      | T14 and the 10,000 of the route gate, mostly |          | the grid's share of the overflow is not  |                        |
|      | on M4 and M6 in the south strip and the hub  |          | known.                                   |                        |
|      | channel. M7 itself was 137 over, and the     |          |                                          |                        |
|      | horizontal layers lost no capacity.          |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R31  | The top's own V6 arrays, where two 0.288 um  | Minor    | None. These arrays passed the deck in    | Run P2                 |
|      | straps cross, take the wide-strap rule's     |          | run F7, and the other arrays of the new  |                        |
|      | four bar cuts, 2.05 ohm. At the fill input   |          | grid use the cut pitches that passed     |                        |
|      | cells that is 1.4 mV of the 11.8 mV expected |          | there (section 10.3). The fill input     |                        |
|      | in the top.                                  |          | cells dropped 5.8 mV (VDD) and 6.9 mV    |                        |
|      |                                              |          | (VSS) in P2.                             |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R32  | The engine's straps and tracks are           | Minor    | Sign-off slack of run P1 meets all 36    | Run P1                 |
|      | unchanged, but it was rebuilt on 4 threads   |          | items: setup +3.2 ps and hold +0.7 ps at |                        |
|      | against 8, which changed its clock tree and  |          | SS.                                      |                        |
|      | repair from placement on (35 more cells,     |          |                                          |                        |
|      | SLVT 8.4% against 6.6%). Its functional hold |          |                                          |                        |
|      | at SS had 0.2 ps to spare.                   |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R33  | With the pads as feed points, the engine's   | Minor    | None yet. The engine meets its share by  | Run P1                 |
|      | worst VSS node is the mesh SRAM at its west  |          | 0.3 mV. A VSS pad column at the west end |                        |
|      | end (0.96% in run P1, against 1.0%). The VSS |          | of the straps needs an M7 strap of the   |                        |
|      | pad columns stand 5.4 um east of the VDD     |          | top there as well.                       |                        |
|      | ones, so only one of them lies over the 16.7 |          |                                          |                        |
|      | um wide SRAM, and none west of x = 11.4 um.  |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R34  | The solver ties an engine's pads into one    | Minor    | None in the grid. The top's drop at the  | Run P2                 |
|      | node, so the top's drop at an engine is a    |          | engines is 0.42% at most, against 2.0%,  |                        |
|      | mean over its pads, and the engine's own run |          | which leaves room for the spread between |                        |
|      | feeds every pad at one voltage. In run P2    |          | pads.                                    |                        |
|      | the V6 arrays of engine 0 carry 0.16 to 0.98 |          |                                          |                        |
|      | mA each, so a pad far from the bumps sits    |          |                                          |                        |
|      | lower than the figure that the two runs add  |          |                                          |                        |
|      | up.                                          |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+

The plan of commit 116ded6 was then reviewed independently, in a pass that
had no part in it. That pass read the plan, the kit's technology LEF, the
ir folders of runs F6, F7 and I4 and the routed F7 database, solved its own
resistor model of the M8 and M9 mesh and counted the signal wires of F7. It
made no layout or sign-off run. It found the plan sound on area, on the
tracks of M6, M8 and M9 and on the fit of every via array, and raised the
findings below. The fix column gives what runs P1 and P2 measured since.

+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by             |
+======+==============================================+==========+==========================================+========================+
| R35  | The expected drop at the fill input cells    | Serious  | Sign-off's ir check with the bump feed   | Run P2                 |
|      | (11.8 mV) is optimistic. Each 10.8 um M7     |          | measured 5.8 mV (VDD) and 6.9 mV (VSS)   |                        |
|      | segment feeds one V6 crossing 4.4 um from    |          | there, and the top's worst node is 1.20% |                        |
|      | its end, so it drops 0.24 I R rather than    |          | and 1.35%, on clock buffers in the pin   |                        |
|      | I R / 8, and the clock root and fill input   |          | channels, against 2.0%. The south strip  |                        |
|      | registers reach 10.7 uA/um2 over a 10.8 um   |          | was not widened.                         |                        |
|      | square near x = 510 um, against 5.9 in the   |          |                                          |                        |
|      | plan. Trial I4 read 2.28% at a clock buffer  |          |                                          |                        |
|      | there.                                       |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R36  | The last bump column of each supply stands   | Minor    | The top's drop at the engines' pads is   | Run P2                 |
|      | 42 um from the east or west edge, so the     |          | 0.42% (VDD) and 0.39% (VSS) in P2. The   |                        |
|      | pads of engine 3's east end may sit near     |          | solver's mean over the pads still hides  |                        |
|      | 9.0 mV (1.29%), which the solver's mean over |          | the worst pad (R34).                     |                        |
|      | the pads hides.                              |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R37  | The top's V6 arrays on two 0.288 um straps   | Minor    | None yet. As R31.                        | Run P2                 |
|      | are four bars, 2.05 ohm, where 16 square     |          |                                          |                        |
|      | cuts at 0.078 um would give 0.51 ohm.        |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R38  | The core's own M7 straps over the engines    | Minor    | None checked yet. The strap count of the | Run P2                 |
|      | could collide with the engine M7 straps,     |          | built grid has not been compared with    |                        |
|      | whose phase differs for each engine, and the |          | the plan.                                |                        |
|      | north M8 pair's VDD strap ends within 0.04   |          |                                          |                        |
|      | um of the core's top edge.                   |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R39  | A changed engine grid reruns the engine's    | Minor    | The engine was rebuilt whole and its     | Runs P1 and P2         |
|      | flow, which keeps neither its routing nor    |          | slack check passes (hold +0.7 ps at SS). |                        |
|      | its +0.2 ps of functional hold at SS. The    |          | The coupling to the top's M7 is not      |                        |
|      | top's M7 now covers 10% of the engine,       |          | extracted at either level.               |                        |
|      | against 2.7% before.                         |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
| R40  | The loads of section 10.1 add up to 829.0 mW | Minor    | None yet. The difference is 0.6% of the  | Run F7                 |
|      | rather than 834.3 mW, and F7 gives 7.43 mW   |          | current.                                 |                        |
|      | for each SRAM rather than 7.35 mW.           |          |                                          |                        |
+------+----------------------------------------------+----------+------------------------------------------+------------------------+
