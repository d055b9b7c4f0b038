..
   =============================================================================
   run-14-clean-rebuild.rst
   Whole rebuild from a clean checkout, make signoff end to end
   =============================================================================

##################################################################
Runs 14 and 15: make signoff from a clean checkout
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
