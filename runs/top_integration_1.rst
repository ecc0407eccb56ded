.. ---------------------------------------------------------------------------
.. top_integration_1.rst
.. Integrated top and engine rebuilt, with port buffers
.. ---------------------------------------------------------------------------

=====================================================
Runs T15, T16, F9 and K5: Integrated Top and Engine
=====================================================

Run T15 is the first top built with every change merged since run K3: the
registered clock gate enables (review finding R23), the planned scan enable
tree (R25), the SRAM clock taps and spacing (R24, R28), the pop-credit region
and the supply path redesign of both levels. Run T16 rebuilds both levels from
committed files on an empty build folder at commit 829b855, on 8 cores, and
gives T15's figures again to the tenth of a picosecond, except for the four
port buffers below. F9 is the engine's whole sign-off run on that rebuild, and
K5 runs the top's slack, electrical, power and ir checks on T16's ECO
database.

1 Port Buffers
==============

Sign-off's electrical check of T15 found three input ports (mesh0_data[8],
[13] and [16]) that drive logic without a buffer. Their buffers were already
gone in the final DEF, taken out by repair after placement. The top's timing
ECO now puts the port buffer back before every load of an input port that is
not a buffer or an inverter, beside the pin. In T16 it inserted four, and the
port buffer items of K5 pass. The ECO report's slack is unchanged by them.

2 Results
=========

The table gives the top's figures at each stage of T16 (the flow's own
reports, functional mode) and K5.

============================ ============ ============ =============
Figure                       Global route Final        After the ECO
============================ ============ ============ =============
Setup WNS at SS (ps)         -106.5       -72.7        -72.7
Setup TNS at SS (ps)         --           -2,594.3     -2,467.5
Hold WNS at FF (ps)          +2.0         -12.5        -4.9
Cells                        --           139,016      139,307
Design area (um2)            344,411      344,411      344,440
Router markers               --           0            0
============================ ============ ============ =============

The global route ends 4,445 tracks over the router's adjusted capacity on
4,310 gcell edges, with no edge short of tracks.

Run F9 on the engine (verdict line of the command):

::

  SIGNOFF PASS warp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: power_mw=66.026 setup_slack_ns=0.003249 hold_slack_ns=0.000739 die_area_um2=25866

Run K5 on the top (excerpts):

::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 15 pins over; worst lane7447_1/A 0.3647 ns (at most 0.32), lane2425_1/A 0.3611 ns
  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.075054 ns, u_group2.u_bank_address.column[4]$_DFF_P_/QN to
             u_group2.g_bank[15].u_bank.word_address[4]$_DFF_P_/D; 145 of 57876 endpoints miss, by 2.91 ns in all
        fail hold/func/FF: -0.000267 ns, fill_data[22] to u_fill.input_words[37]$_DFFE_PP_/D; 1 of 57876 endpoints
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=834.82 period_ns=0.678 setup_slack_ns=-0.075054 hold_slack_ns=-0.000267

Shift setup meets at every corner in K5. The slew misses are on return lane
repeater nets at every corner in both modes (15 pins at SS, 10 at TT, 9 at
FF). The lane drivers and repeaters are dont_touch so that repair keeps the
planned spacing, so neither repair before routing nor the ECO sizes or splits
them. The fix belongs in the lane plan (a shorter segment on the hops that
carry these nets) and was not tried.

3 Not Run
=========

No whole sign-off run of the top was made on T15 or T16, so its drc, LVS,
routing, levels and mutant checks were not run on this layout. The project's
flat timing, idle power and total IR drop checks were not run on it either.
The picture in the README is of T15's ECO database, which T16 repeats but for
the four port buffers.
