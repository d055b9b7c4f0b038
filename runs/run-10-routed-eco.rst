..
   =============================================================================
   run-10-routed-eco.rst
   Grid via stacks and hold repair on the routed database
   =============================================================================

###########################################
Run 10: routed ECO of grid vias and hold
###########################################

Run 10 repaired the routed database of run 09 by a scripted ``eco`` stage at
commit aafbcd8, then rebuilt the final views and ran the sign-off command.
It answers the two misses that the sign-off run on run 09 found before it
was stopped to free memory for the ECO (lock to IR had run; routing and the
SDC checks had not).

The first is DRC rule M6.W.2 (maximum width of M6, 0.64 um), with 311
markers in the windows that the deck sampled:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1162 s
         fail rule/M6.W.2: 311 of 'Max. vertical width of M6 : 640nm' at (93.18, 132.68) in natrolite_hpe, ...

The markers sit where the M5 straps cross the M8 straps. The grid's stacked
vias from M5 to M8 were generated with 20 rows of cuts, which left M6 pads
of 46 by 1,574 nm. The stage regenerates the three via definitions of the
stack with six rows, which gives M6 pads 454 nm tall. No signal wire
changes, because the vias only shrink.

The second is hold at FF on the response register's port paths (-12.0 ps,
run 09). A routed ECO with 81 new hold buffers was tried first. Beside the
sign-off run it ran out of memory twice (35 GB and 29 GB at the kill), and
alone its incremental detailed route reported 2.8 million markers at 80% of
its first pass at 42 GB, so it was stopped. The stage now swaps the cell
that drives each failing endpoint to its RVT twin, which has the same
footprint and pins, and repeats one cell further up for three rounds:

.. code-block:: text

   eco: VIA56_20_1_80_80 from 20 to 6 rows of cuts
   eco: round 1, 51 hold endpoints failing at FF
   eco: round 2, 22 hold endpoints failing at FF
   eco: round 3, 22 hold endpoints failing at FF
   eco: 51 cells swapped to RVT
   corners (final): setup SS 8.1 / 0.0 ps, hold FF -7.8 / -56.0 ps, hold SS 2.4 ps, lead FF 53.4 ps,
     85743 cells, 51.3% utilization, 2268 hold cells (0 at macros)

The 22 endpoints left are 21 bits of ``u_context/r0_data`` and
``u_context/cmd_context[1]``. An ``r0_data`` bit is reached from its
``rsp_data`` port through one input buffer, which is already RVT, so a swap
can take it no further. They need a hold buffer each, which takes a routed
ECO that converges (listed as open).

The layout picture is that of run 09, since the stage changes no wire.

.. image:: images/run09_routed.png
   :width: 320

The table compares runs 09 and 10 (flow constraints, extracted parasitics).

===================================  ===============  ===============
Figure                               run 09           run 10
===================================  ===============  ===============
setup at SS                          +8.1 ps          +8.1 ps
hold at SS                           -9.9 ps          +2.4 ps
hold at FF                           -12.0 ps         -7.8 ps
hold TNS at FF                       -197.4 ps        -56.0 ps
hold at FF in mode ``shift``         -10.0 ps         -5.7 ps
hold at FF at the macro inputs       +18.5 ps         +18.5 ps
hold cells (at macro inputs)         2,268 (0)        2,268 (0)
SLVT share                           0.3%             0.3%
utilization                          51.3%            51.3%
register skew at SS                  45.5 ps          45.5 ps
least macro lead at FF               53.4 ps          53.4 ps
===================================  ===============  ===============

Hold in mode ``shift`` comes from ``make shift-timing HPE_SHIFT_STAGE=final``
(setup in that mode has 4.58 ns of slack at SS). The macro inputs keep
18.5 ps of hold slack at FF with no hold cell on the way to a macro, since
the macros are clocked at least 53.4 ps ahead of the mean register arrival.

The project's checks on the final database, run one by one, gave these
results (each fault case failed as it must):

=====================  ======  =============================================================
Check                  Result  Figure
=====================  ======  =============================================================
floorplan              pass    placed design, 50.5% utilization, 18 macros in orientation
scan                   pass    16 chains of 789 and 790 in ``clk``, 87 in ``pclk``
scan shift simulation  pass    every chain flushed with its traced length and parity
four-state simulation  pass    no control output unknown after reset
layout                 pass    51.3% routed utilization, SLVT 0.3%, keep-out and pins clean
clocks                 fail    register skew 45.5 ps at SS against 30 ps, macro lead 53.4 ps
=====================  ======  =============================================================

The sign-off run on this database was stopped after 35 minutes, once its
DRC and LVS results had shown that the stage had broken the layout:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1471 s
         fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 26.796 63.675 um, ...
   FAIL  ir           1 of 2 items passed, 1697 s
         fail drop/VDD: 3.1917 % (at most 3), 20.1 mV at u_bucket_store/g_bank[0].g_lane[1].u_sram/u_macro (159.125, 291.984)
   FAIL  drc          2 of 9 items passed, 2112 s
         fail rule/M2.S.6: 438 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 2353 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
         fail rule/M6.W.2: 311 of 'Max. vertical width of M6 : 640nm' ...
         fail rule/V1.M2.EN.2: 30147 of 'enclosure of V1 by M2 on one side : 5nm' ...

Three causes were found. The stage extracted parasitics before it wrote its
database, and extraction drops the router's patches, which gave the new M2,
M3 and V1 markers and the shapes missing from the GDS. The grid had also
filled M6 between the stacked pads with 1,350 DRCFILL shapes of the full
1.57 um, so M6.W.2 stayed. Six rows of cuts in place of 20 raised the static
drop on VDD from within the budget (run 09) to 3.19%. The stage now takes its
parasitics from a separate extraction session, removes the M6 fill and
places each stack twice (runs 11 and 12).
