.. ---------------------------------------------------------------------------
.. handoff_views.rst
.. Hand-off views of both levels, run V1
.. ---------------------------------------------------------------------------

=====================================
Run V1: Hand-Off Views of Both Levels
=====================================

``make views`` wrote and checked the hand-off views of both levels from the
baseline build of commit 235d018, on two threads. The engine's final
database there is the one that sign-off run F6 judged (its DEF is byte for
byte F6's), and the top's is the one of run F7 (likewise), so the views and
the tables generated from them belong to the databases of F6 and F7. The
engine's views took about 2 minutes and the top's about 3.5.

The project's SDC sources the sign-off command's SDC procedures to find the
register nearest the mean clock arrival, and only this machine has them, so it
cannot be handed off as it stands. The views flow reads the project's SDC on
the routed level with all three corners loaded and writes it out with
``write_sdc``, so the reference becomes a fixed ``-reference_pin`` and every
delay a number. Each file is then read alone, on the hand-off netlist,
abstracts and parasitics, and must time exactly as the project's SDC did. The
summaries of the top's functional mode read, for both SDCs:

::

   SS  max worst -63.719 tns -5963.268 inputs 969 -63.719 2386.200 outputs 182 17.272 23103.635
   FF  min worst -3.824 tns -34.814 inputs 969 -0.394 22357.074 outputs 182 25.933 6871.086

The reference register lies within 0.3 ps of the mean at every corner of the
top, and within 0.1 ps at the engine:

::

   SS  mean 575.641 reference 575.468 u_group0.u_rotate.bank_word[512]$_DFFE_PP_/CLK
   FF  mean 389.465 reference 389.740 u_group0.u_rotate.bank_word[512]$_DFFE_PP_/CLK

Two first versions of the flow failed and were changed:

- Extracting the parasitics afresh in each corner's session gave 983,420
  pieces of metal on the engine where the flow's final report had 983,494,
  and Liberty tables that differed from the views the top was laid out with
  by 0.01 ps in places. The views now take the parasitics that the flow wrote
  beside the final database, and the engine's Liberty views are identical to
  the published ones.
- The GDS check first compared shape counts cell by cell and failed on the
  top: 235 standard cells below the engine hold every shape twice in the
  top's GDS, because the merge joins the kit's cells and the engine's cells of
  the same name. The shapes coincide, so the check now compares the distinct
  shapes of each cell and reports the repeated ones.

The check lines of the top read:

::

   view abstract: wallowa 959.040 x 573.210 um, 1083 signal pins
   view abstract: wallowa PASS
   gds cells: warp_engine placed 4 of 4
   gds cells: warp_engine holds 239 cells here and 239 in build/views/warp_engine/warp_engine.gds, 909928 distinct shapes there
   gds cells: 235 cells below warp_engine hold some shapes more than once, such as ['AND2x2_ASAP7_75t_L', 'AND2x2_ASAP7_75t_R', 'AND2x2_ASAP7_75t_SL']
   gds cells: wallowa PASS

The views before and after the run are listed below.

================================= ================================== ==================================
View                              Before                             After (V1)
================================= ================================== ==================================
Engine LEF and Liberty            For the top's layout only, slow,   Hand-off set, SS, TT and FF,
                                  typical and fast                   equal to the published ones
Top LEF and Liberty               None                               SS, TT and FF, 1,083 pins
Netlists and SPEF                 Flow results only                  Both levels, SPEF per corner
SDC                               Project SDC, which sources the     One file per mode and level,
                                  sign-off procedures                timing equal, sources nothing
GDS                               Flow results                       Both levels, engine layout
                                                                     merged four times and checked
Bad inputs that the checks fail   None                               Six (``make test-views``), four
                                                                     that miss and two that cannot
                                                                     be read
================================= ================================== ==================================

The pin tables written from the views showed that the 66 pins of ``mesh2``
stand between those of the fill port's east half (review finding R29).

Not checked here: the Liberty views against flat timing of both levels
(``make flat-timing`` reads the sign-off runs' own parasitics, not these
views), the top's abstract in a chip-level route, and the hand-off SDC in the
sign-off command's own constraint checks. The top's GDS is a new merge of
F7's database, not the file on which F7 ran drc and lvs. Power in the shift
mode was not measured, and the ``scan_en`` workaround of the integration
notes rests on the slack of F7 and flat timing, not on a simulation with
delays.
