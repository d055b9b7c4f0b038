..
   =============================================================================
   run-11-whole-signoff.rst
   Whole sign-off run on the routed ECO database
   =============================================================================

#####################################################
Runs 11 to 13: whole sign-off and the grid stacks
#####################################################

Run 11 rebuilt the ECO and final stages at commit 63804ee, with the
parasitics of the ECO extracted in a session of its own and the grid's M6
fill removed, and ran ``signoff run signoff/natrolite_hpe.toml --record``
whole, in modes ``func`` and ``shift`` at every corner, on 8 threads. Its
lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  bench        15 of 15 items passed, 105 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 163 s
   PASS  grid         7 of 7 items passed, 448 s
   PASS  gatesim      22 of 22 items passed, 500 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  macros       11 of 11 items passed, 698 s
   PASS  parasitics   3 of 3 items passed, 854 s
   PASS  electrical   13 of 13 items passed, 854 s
   FAIL  slack        32 of 36 items passed, 855 s
           fail hold/func/TT: -0.001609 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 1 of 29941 endpoints miss, by 0.001609 ns in all
           fail hold/func/FF: -0.007773 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 23 of 29941 endpoints miss, by 0.056 ns in all
           fail hold/shift/TT: -0.001609 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 1 of 29939 endpoints miss, by 0.001609 ns in all
           fail hold/shift/FF: -0.007773 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 23 of 29939 endpoints miss, by 0.056 ns in all
   PASS  corners      11 of 11 items passed, 855 s
   PASS  power        4 of 4 items passed, 888 s
   FAIL  drc          3 of 4 items passed, 1128 s
           fail rule/M6.AUX.3: 1170 of 'M6 may not bend' at (93.16, 132.46) in natrolite_hpe, (93.20, 132.46) in natrolite_hpe, (93.16, 132.90) in natrolite_hpe and 1167 more; stock blocks have none
   PASS  rtl          7 of 7 items passed, 1368 s
   PASS  clocks       16 of 16 items passed, 1977 s
   PASS  constrained  19 of 19 items passed, 1978 s
   PASS  exceptions   3 of 3 items passed, 1978 s
   PASS  sdc          21 of 21 items passed, 1978 s
   FAIL  ir           1 of 2 items passed, 2311 s
           fail drop/VDD: 3.1917 % (at most 3), 20.1 mV at u_bucket_store/g_bank[0].g_lane[1].u_sram/u_macro (159.125, 291.984)
   PASS  routing      6 of 6 items passed, 2818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL natrolite_hpe (not signed off): 25 passed; failed: ir, drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The router's patches are back (LVS passes and the M2, M3 and V1 markers of
run 10 are gone), and the SDC check passes with the scan ports' budgets in
mode ``func``. Hold misses by up to 7.8 ps at FF on the response register's
port paths (listed in signoff/pending). The smaller stacks gave two layout
misses: with the M6 fill removed, the pads of V5 (46 nm wide) and V6 (54 nm)
form a bent M6 shape (M6.AUX.3, 1,170 markers), and six rows of cuts a stack
leave too little metal for the static drop budget.

Run 12 rebuilt the same two stages at commit 5aa0d57, where each stack is
placed twice on its M8 strap and the M6 fill is cut to the new pads, in a
build folder of its own (``-D flow=build/flow_alt``). Only the checks that
the grid can change were run on it:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 247 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  drc          3 of 3 items passed, 1535 s
   SIGNOFF PARTIAL natrolite_hpe (not signed off): 3 passed
   figures: ir_drop_pct=2.88 ir_drop_mv=18.16 drc_violations=0

The figures of the final database are listed below (run 11 for timing, the
project's checks on the run 10 database, whose cells and wires are the same).

=========================================  ==================================================
Item                                       Value
=========================================  ==================================================
setup at SS, both modes                    met (+8.1 ps with the flow's constraints)
hold at FF / TT, both modes                -7.8 / -1.6 ps, 23 endpoints at FF (open)
hold at SS                                 met (+2.4 ps)
static IR drop at SS                       2.88% on VDD (18.2 mV, run 12), 3.19% with single stacks (run 11)
DRC (deck, sampled windows)                no judged marker (run 12), 1,170 M6.AUX.3 with single stacks (run 11)
LVS (trace of metal and vias)              pass
gate-level simulation                      22 of 22 runs
equivalence and RTL comparison             pass (168 of 43,222 points on random runs)
crossings                                  6 of 6
power at the workload                      pass
=========================================  ==================================================

Run 12 passes DRC, LVS and the static drop, so the grid stacks are settled.
The DRC deck sampled 160 of the die's 800 windows in each run.

Run 13 is the whole sign-off run on the run 12 database (commit 5aa0d57,
``-D flow=build/flow_alt``, ``--record``), in both modes at every corner. It
ends OPEN: every check passes except slack, whose hold misses are the ones
listed in signoff/pending. Its figures replace run 11's in runs/signoff.csv.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 88 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  crossings    6 of 6 items passed, 162 s
   PASS  gatesim      22 of 22 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  power        4 of 4 items passed, 800 s
   PASS  grid         7 of 7 items passed, 874 s
   PASS  electrical   13 of 13 items passed, 881 s
   PASS  parasitics   3 of 3 items passed, 881 s
   OPEN  slack        32 of 36 items passed, 882 s
           fail hold/func/TT: -0.001609 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 1 of 29941 endpoints miss, by 0.001609 ns in all [open: h ...
           fail hold/func/FF: -0.007773 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 23 of 29941 endpoints miss, by 0.056 ns in all [open: hol ...
           fail hold/shift/TT: -0.001609 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 1 of 29939 endpoints miss, by 0.001609 ns in all [open:  ...
           fail hold/shift/FF: -0.007773 ns (at least 0), rsp_data[28] to u_context/r0_data[28]$_DFF_P_/D; 23 of 29939 endpoints miss, by 0.056 ns in all [open: ho ...
   PASS  corners      11 of 11 items passed, 882 s
   PASS  macros       11 of 11 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 1119 s
   PASS  rtl          7 of 7 items passed, 1342 s
   PASS  ir           2 of 2 items passed, 2062 s
   PASS  exceptions   3 of 3 items passed, 2122 s
   PASS  constrained  19 of 19 items passed, 2122 s
   PASS  clocks       16 of 16 items passed, 2122 s
   PASS  sdc          21 of 21 items passed, 2123 s
   PASS  routing      6 of 6 items passed, 2656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN natrolite_hpe (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
