..
   =============================================================================
   run-14-clean-rebuild.rst
   Whole rebuild from a clean checkout, make signoff end to end
   =============================================================================

##################################################################
Runs 14 to 16: make signoff from a clean checkout
##################################################################

Diagnosis before run 14
=======================

Run 13 left hold open at FF and TT on 22 bits of ``u_context/r0_data`` fed
from ``rsp_data``, and the plan's register skew open at 45.5 ps at SS. Two
traces on the run 13 database (``-D flow=build/flow_alt``) found the causes:

- The port paths. The flow repairs hold in one session with both corners,
  where the port budgets count from the register nearest the mean arrival
  over both corners; sign-off picks that register at each corner alone. At
  global route the repair reported +10.0 ps and the one-corner report of the
  same database +3.9 ps; the routed clock wires then moved the response
  register a further 16 ps (hold -12.0 ps at FF before the Vt swaps).
- The skew. Register arrivals in ``clk`` grouped by their leaf buffer (1,187
  groups) showed the register file's eight clock-gate branches, which the
  tree builder hangs on a tree of their own from the port, 17.6 ps (SS) and
  23.7 ps (FF) ahead of the other registers' mean; they set the early end of
  the spread. The other registers spread 36.6 ps at SS (400 to 437 ps) in a
  west-to-east gradient, the west earlier.

The fixes of commits e468f18 and 1dd0fe5: the flow constraints ask the input
ports of ``clk`` for 25 ps more hold than the interface budgets give (sign-off
reads the budgets alone), and one ``BUFx2`` goes ahead of each clock gate's
clock pin after the tree is built. Two such buffers added 35.7 ps at SS on the
register tree with placement parasitics, twice the lead to be taken away, so
one was kept.

Run 14: clean checkout, commit 1dd0fe5
======================================

The repository was cloned into an empty folder with no ``build/`` and no lock
folder beside it, and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran
from there: every stage from synthesis to GDS, then ``signoff run`` whole in
both modes at every corner, then the project's checks and their fault cases.
The stage times:

.. code-block:: text

   synth: done in 80 s
   floorplan: done in 8 s
   power: done in 7 s
   scan: done in 6 s
   global_place: done in 151 s
   place: done in 59 s
   scan_stitch: done in 41 s
   cts: done in 500 s
   global_route: done in 401 s
   route: done in 2798 s
   eco: done in 109 s
   final: done in 189 s

Global route ended with no overflow, setup -0.7 ps and hold +10.0 ps at FF
(one-corner report; +3.9 ps in run 08); detailed route with 0 markers. The
routed database before the ECO read hold -7.7 ps at FF against the flow's
extra port margin and -5.3 ps at SS; the ECO swapped 14 cells and ended at
+0.6 ps at FF, but it looked at FF alone. The sign-off run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 109 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  crossings    6 of 6 items passed, 125 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  gatesim      22 of 22 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  macros       11 of 11 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  parasitics   3 of 3 items passed, 778 s
   PASS  electrical   13 of 13 items passed, 779 s
   OPEN  slack        34 of 36 items passed, 780 s
           fail hold/func/SS: -0.005314 ns (at least 0), u_addr/u_hash/stage1_side[74]$_DFFE_PP_/QN to u_regs/g_table[1].seed0[16]$_SDFFE_PP0P_/SI; 7 of 29941 endpoints miss, by 0.0161 ns in all [open: ...]
           fail hold/shift/SS: -0.005314 ns (at least 0), u_addr/u_hash/stage1_side[74]$_DFFE_PP_/QN to u_regs/g_table[1].seed0[16]$_SDFFE_PP0P_/SI; 7 of 29939 endpoints miss, by 0.0161 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 781 s
   PASS  power        4 of 4 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  rtl          7 of 7 items passed, 1242 s
   PASS  exceptions   3 of 3 items passed, 1890 s
   PASS  clocks       16 of 16 items passed, 1891 s
   PASS  constrained  19 of 19 items passed, 1891 s
   PASS  sdc          21 of 21 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 2131 s
   PASS  routing      6 of 6 items passed, 2586 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN natrolite_hpe (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads N/A here because the clean folder has no lock beside
it; it passes in the working copy (``signoff lock``). Hold and setup by
corner (both modes alike):

.. code-block:: text

   setup SS  +8.1 ps     hold SS  -5.3 ps (7 endpoints)
   setup TT  +137.0 ps   hold TT  +0.1 ps
   setup FF  +179.8 ps   hold FF  +1.0 ps

The response register's port paths no longer appear: hold at FF and TT is
met. The seven misses at SS are all scan hops (a register's QN straight to
the next one's SI) into the gated register file, whose branches are now
clocked later; the same hop is the worst hold path at TT and FF. With no
cell between the two registers, the ECO's Vt swap of a driving cell could
not reach them, and it did not look at SS. Other figures: IR drop 2.88% on
VDD (18.2 mV) and 2.48% on VSS, power 119.5 mW at the workload, DRC 0 judged
markers in the 160 sampled windows, 73,411 cells after synthesis.

The project's checks after the command: scan (17 chains, 789/790 in
``clk`` and 87 in ``pclk``, no chain on a synchronizer's first stage), scan
shift simulation through all 17 chains (0 errors, 0 unknown), four-state
reset simulation (7,769 samples, 0 failures), floorplan and layout (routed
utilization 51.4%, SLVT 0.3%) pass. The clock check fails on two items:

.. code-block:: text

   FAIL register_skew  clk 44.5 ps across 12631 registers in func (limit 30.0), 31.6 ps without the outer 1%
   FAIL macro_lead     u_bucket_store/g_bank\[1\].g_lane\[1\].u_sram/u_macro leads by 47.4 ps in func (limit 50.0)

The same two items fail in mode ``shift``. Each fault case failed as it
must (floorplan, scan, scan shift, four-state, layout, clocks), and ``make
signoff`` exited non-zero on the clock check, as it should.

At FF the skew fell from 47.8 ps (run 10 database, whose tree run 13 kept)
to 33.5 ps; at SS the gated branches now sit inside the others' spread and
the extremes are the ungated leaves (392.8 to 437.3 ps). The macros' lead
fell under 50 ps at FF on four macros (47.4 to 48.7 ps): the macro tree is
rooted on the clock port, so no earlier tap is left, and it read 50.8 ps on
placement parasitics, 3.4 ps more than routed.

.. image:: images/run14_routed.png
   :width: 300

Run 15: clean checkout, commit 979e6a5
======================================

Two changes answer run 14:

- The routed ECO reads the hold endpoints at SS as well as FF, and works to
  2 ps at both. A failing scan hop has no cell between its two registers,
  so the launching register itself goes to its RVT twin, where its own
  setup paths (from its clock pin, to its D and SI) keep 25 ps at SS.
- The macro tree stays on the clock port, and up to two ``BUFx12`` delay the
  register side of the port net (the register tree and the clock-gate
  branches), so that the macros lead by at least 60 ps on placement
  parasitics. Tried on run 14's register tree, one buffer gave 55.5 ps and
  two 69.0 ps.

The same command ran from a new clean clone. Stage times were synth 89 s,
global place 166 s, tree 671 s, global route 415 s, detailed route 2,734 s,
ECO 122 s and final 208 s. The flow's figures:

.. code-block:: text

   macro_clock: 0 register-side delay buffers, least lead 50.8 ps at FF
   macro_clock: 1 register-side delay buffers, least lead 55.5 ps at FF
   macro_clock: 2 register-side delay buffers, least lead 69.0 ps at FF
   corners (cts): setup SS -8.8 / -83.7 ps, hold FF 9.1 / 0.0 ps, hold SS 10.1 ps, lead FF 69.1 ps, 86619 cells, 51.4% utilization, 2750 hold cells (0 at macros)
   corners (global_route_repaired): setup SS 0.0 / 0.0 ps, hold FF 10.0 / 0.0 ps, hold SS 10.3 ps, lead FF 68.1 ps, 86815 cells, 51.5% utilization, 2930 hold cells (0 at macros)
   corners (routed): setup SS 2.3 / 0.0 ps, hold FF -14.6 / -50.4 ps, hold SS -5.9 ps, lead FF 67.6 ps, 86815 cells, 51.5% utilization, 2930 hold cells (0 at macros)
   eco: round 1, 47 hold endpoints under the margin at FF or SS
   eco: round 2, 8 hold endpoints under the margin at FF or SS
   eco: round 3, 1 hold endpoints under the margin at FF or SS
   eco: 16 launching registers among them
   eco: 55 cells swapped to RVT
   corners (eco): setup SS 2.3 / 0.0 ps, hold FF -3.4 / -3.4 ps, hold SS 2.1 ps, lead FF 67.6 ps, 86815 cells, 51.5% utilization, 2930 hold cells (0 at macros)

The delay ahead of the registers cost setup on the paths into the macros:
the tree stage ended at -8.8 ps, which the repair at global route brought to
0.0. Routed hold at FF reads -14.6 ps with the flow's extra 25 ps on the
ports. The one endpoint left after the ECO (-3.4 ps at FF, the scan hop into
``u_bucket_store/macro_row[3][7]``, whose launching register was already
RVT) reads -3.4 ps only in the flow's two-corner session; sign-off, one
corner at a time, finds no hold path under +2.2 ps at FF.

The sign-off run in that clone met every timing item in both modes:

.. code-block:: text

   setup SS  +2.3 ps     hold SS  +2.1 ps
   setup TT  +121.7 ps   hold TT  +6.1 ps
   setup FF  +167.6 ps   hold FF  +2.3 ps

Its verdict was still SIGNOFF FAIL, on one item only:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 800 s
           fail pending/hold/*: nothing fails under the pending row natrolite_hpe:slack:hold/*: remove the row
   ...
   SIGNOFF FAIL natrolite_hpe (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hold row of signoff/pending described misses that this database no
longer has, and sign-off fails a row that covers nothing. Every other check
passed as in run 14 (IR drop 2.88% on VDD, power 119.5 mW, DRC 0 judged
markers in 160 sampled windows, LVS, gate simulation 22 of 22, mutants,
coverage). The project's checks: scan, scan shift, four-state reset,
floorplan and layout pass (routed utilization 51.5%, SLVT 0.3%), every fault
case failed as it must, and the clock check passes the macros' lead (67.6 ps
or more at FF in both modes) and fails the register skew only:

.. code-block:: text

   FAIL register_skew  clk 47.2 ps across 12631 registers in func (limit 30.0), 30.6 ps without the outer 1%
   PASS macro_lead     18 macros lead by 67.6 ps or more in func (limit 50.0)

Skew at FF is 36.5 ps (25.2 ps without the outer 1%). DR-6 (hold at FF in
mode ``shift``) is met at +2.3 ps, and DR-8 at 67.6 ps of lead with no hold
cell at a macro input (``hold_cells_at_macros 0``, 2,930 hold cells in
all). DR-9: routed utilization 51.5%.

.. image:: images/run15_routed.png
   :width: 300

Run 16: the same database with the stale row removed
====================================================

With the hold row removed from signoff/pending, ``signoff run
signoff/natrolite_hpe.toml -D flow=<run 15's build folder> --record -j 6``
ran whole from the working copy, where the lock is beside the project, on
run 15's databases unchanged.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  grid         7 of 7 items passed, 223 s
   PASS  bench        15 of 15 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  placement    4 of 4 items passed, 451 s
   PASS  gatesim      22 of 22 items passed, 488 s
   PASS  power        4 of 4 items passed, 774 s
   PASS  macros       11 of 11 items passed, 840 s
   PASS  parasitics   3 of 3 items passed, 955 s
   PASS  electrical   13 of 13 items passed, 955 s
   PASS  slack        36 of 36 items passed, 956 s
   PASS  corners      11 of 11 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 1343 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  rtl          7 of 7 items passed, 1660 s
   PASS  exceptions   3 of 3 items passed, 2091 s
   PASS  clocks       16 of 16 items passed, 2091 s
   PASS  constrained  19 of 19 items passed, 2091 s
   PASS  sdc          21 of 21 items passed, 2092 s
   PASS  ir           2 of 2 items passed, 2188 s
   PASS  routing      6 of 6 items passed, 2674 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_lookup=4 bench_rt1023_cycles_per_lookup=4.02 synth_cells=73411 die_area_um2=77237 core_area_um2=76031 cell_area_um2=10981 wire_length_um=9.6717e+05 power_mw=119.53 period_ns=0.9259 setup_slack_ns=0.002313 hold_slack_ns=0.002076 timed_endpoints=60384 exceptions=10 excepted_endpoints=11730 max_delays_ns=10.926
   SIGNOFF PASS natrolite_hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed and the verdict is SIGNOFF PASS, with the figures of run
15 (setup +2.3 ps at SS, hold +2.1 ps at SS, +6.1 ps at TT and +2.3 ps at
FF in both modes, IR drop 2.88% on VDD, power 119.5 mW, 73,411 cells after
synthesis). Its figures replace run 13's in runs/signoff.csv. The margins
are small: 2.3 ps of setup at SS and 2 to 6 ps of hold. The plan's register
skew (47.2 ps at SS against 30 ps) is not a sign-off check; the project's
clock check fails on it, and it stays in signoff/pending.
