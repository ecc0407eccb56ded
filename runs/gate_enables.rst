.. ---------------------------------------------------------------------------
.. gate_enables.rst
.. Registered clock gate enables of the top
.. ---------------------------------------------------------------------------

===============================================
Runs gates1 and gates2: Registered Gate Enables
===============================================

1 Cause
=======

Run F7 missed functional setup at SS on 14 clock gate enables of the top,
besides the fill port inputs. Each of these gates serves a whole unit and is
clocked a subtree ahead of its registers (review finding R23), about 270 ps
for a group, while its enable was an OR of up to a dozen bits of far
registers or a port. The worst path of each gate was read from F7's database
and parasitics at SS, as listed below.

================= ====== ================================================== ===========
Gate              Kind   Worst start point                                  Slack (ps)
================= ====== ================================================== ===========
u_return1_lane0   Lane   u_group2.u_crossbar.launch_valid[1]                -65.2
u_group2          Group  u_group2.u_crossbar.launch_valid[3]                -60.6
u_group3          Group  u_request.group_req_valid[12] (request station)    -52.7
u_return2_lane1   Lane   u_group3.u_crossbar.launch_valid[2]                -50.9
u_group1          Group  u_request.group_req_valid[4] (request station)     -50.9
u_group0          Group  u_request.group_req_valid[3] (request station)     -47.7
u_return3_lane0   Lane   u_group2.u_crossbar.launch_valid[3]                -42.9
u_mesh0           Mesh   mesh0_valid (port)                                 -42.5
u_mesh1           Mesh   u_reset.column_rst_n[1]                            -39.9
u_return0_lane1   Lane   u_group1.u_crossbar.launch_valid[0]                -35.1
u_mesh3           Mesh   mesh3_valid (port)                                 -32.3
u_return0_lane0   Lane   u_group2.sram_engine[0]                            -16.0
u_mesh2           Mesh   mesh2_valid (port)                                 -12.6
u_return1_lane1   Lane   u_group3.u_arbiter.grant_engine[1]                 -10.0
================= ====== ================================================== ===========

The F7 path into ``u_group3`` shows where the time goes. The station bit
spends 177 ps on the wire from the return channel and 145 ps more in five
levels of the enable's AND-OR tree, against a gate clock at 346 ps.

.. code-block:: text

   617.61  617.61   u_request.group_req_valid[12]$_SDFF_PP0_/CLK
   105.58  723.19 v u_request.group_req_valid[12]$_SDFF_PP0_/QN
    23.74  899.72 v rebuffer55175/Y (INVx8_ASAP7_75t_SL)
    19.09 1036.75 ^ _134476_/Y (INVx6_ASAP7_75t_SL)
   346.10 1024.10   clock network delay (propagated)
                    -52.71   slack (VIOLATED)

2 Fix
=====

Each group, lane and mesh channel enable is now a register (``gate_enable``)
beside its gate, on the ungated clock (specification, section 8.2). The RTL
change is recorded in the specification's freeze section.

- Group: the register is loaded with the queue, grant, bank, SRAM, read data,
  window and launch bits and both resets as they will stand after the edge,
  so it equals the old enable in every cycle. The request and fill station
  bits stay direct, because their earlier values lie at the engine and fill
  ports.
- Lane: each group keeps a ``launch_ahead`` bit per engine beside its launch
  registers, one cycle ahead of the launch valid bit. The lane register is
  loaded from these and the launch valid bits, which keeps the gate open for
  every beat in a launch register or in the station. It opens when beat 0
  stands in the launch register, five cycles after the grant at which the
  old enable opened.
- Mesh channel: the port register and the station move to the ungated clock,
  and the gate clocks the FIFO alone, whose enable register equals the old
  enable's FIFO terms in every cycle.
- Placement: ``launch_ahead`` joins the launch region of its engine.

The top gains 32 registers (16 enable registers and 16 ``launch_ahead``
bits) and loses the four group bank write bits, which fed only the old
enable.

3 Results
=========

Run gates1 synthesized the top from commit ecf5ae3 and ran the sign-off
command's design, bench and coverage checks (build/signoff_gates/1). Run
gates2 placed the top from commit d31d456 with two threads and ran
``make placed-gates-top`` and ``make equiv-placed-top`` on it. The same gate
report was run on the baseline's placed database, rebuilt from commit
235d018. The figures are listed below.

=================================== =================== ===================
Figure                              Before              After
=================================== =================== ===================
Synthesized cells (gates1)          78,948              79,415
Registers (gates1)                  25,922              25,950
Clock gates kept (gates1)           20                  20
Bench runs passing (gates1)         12 of 12            12 of 12
pixels_per_cycle, latency (gates1)  0.492, 11           0.492, 11
Lines, branches covered (gates1)    99.2%, 98.6%        99.2%, 98.6%
Placed WNS, TNS (ps)                -53.0, -403.3       -29.8, -132.4
Placed hold at FF (ps)              -6.3                -6.4
Group gate enables (ps)             -10.4 to +14.6      +25.4 to +47.4
Lane gate enables (ps)              -69.4 to +2.3       +253.7 to +345.2
Mesh gate enables (ps)              -11.8 to +19.2      +341.8 to +349.5
Gate enable registers (ps)          none                +41.1 or more
=================================== =================== ===================

Placed figures use ideal clocks with each gate clock 150 ps ahead, as
placement times it. The group enables are now limited by the direct fill
station bit (``u_fill.group_fill_valid[2]``, +25.4 ps). In the routed tree a
group gate runs about 270 ps ahead, so the group's direct terms keep about
120 ps less margin than this report shows. The path in section 1 loses 145 ps
of logic against the single OR that remains, which leaves an estimate of
about +50 ps routed, not a measurement.

4 What Was Proved and What Was Only Simulated
=============================================

The checks and their outcome are listed below.

============================================== ==========================================
Check                                          Outcome
============================================== ==========================================
Unit assertions, 12 bench runs, sign-off       pass (gates1, and again at commit 2baa31c)
command's build, seed 1
The same, four-state simulator                 pass, all 12 runs
The same, random start states 1 to 4           pass, runs reset_off, gates and reset_mid
Bad enables, ``make test-gate-enables``        all 3 caught, by a unit assertion and by
                                               the unit's proof
Placed netlist against the RTL (gates2)        equivalent
``make prove-gate-enables``: lane, mesh, group proved, unbounded
``make prove-gate-enables``: mesh data         no counterexample in 32 steps (16 clock
                                               edges with the reset), bounded only
============================================== ==========================================

The proofs are model checks of single units at the RTL, from any state once
the reset has passed. The lane proof shows that the frozen and new lanes give
the same ``ret_valid``, and the same ``ret_data`` whenever it is valid, and
that the gate is open for every beat and reset edge, assuming that each
launch is announced one cycle earlier. The group proof shows that
announcement, and that the registered enable equals the frozen enable in
every cycle, with the frozen bank write bit rebuilt from the grant, assuming
that the fill port holds two credits. The gated registers of the group
therefore see the same clock edges as before. The mesh proof shows the
registered enable equal to the FIFO's needs in every cycle and the frozen and
new channels equal in ``south_ready`` and ``mesh_valid``. Their data was only
checked to the bounded depth, on bit 0, which stands for all 64 because no
control depends on data.

The bus length check on the placed top of gates2 fails 3 of 92 buses by 3
to 9 um, the credit hops of engine 0 from group 3 (506 um) and of engine 3
from group 0 (509 um) and the far lane hop of engine 0 lane 1 from group 3
(503 um), against 500 um. On the baseline placement it fails 2, the far lane
hop of engine 3 lane 0 from group 0 (501 um) and the mesh-ready hop of
engine 1 (382 um), which is now 158 um. These hops sit at their limit, and
the grant registers that drive the credit hops now also feed the group's
enable register in the hub, so the change may have moved them.

The whole top was not compared with its frozen RTL, since the group's SRAMs
and the engines are far too large for the prover, so the port behaviour of
the top is shown by simulation alone. Timing after the clock tree, routing
and sign-off, standby power and the mutant score of the changed units were
not run.
