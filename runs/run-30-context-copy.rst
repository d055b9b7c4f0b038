..
   =============================================================================
   run-30-context-copy.rst
   One response-context copy and routed transition repair
   =============================================================================

###################################################################
Runs 30 and 31: one response-context copy and transition repair
###################################################################

Cause and fix
=============

Runs 28 and 29 failed two sign-off checks. The rtl check found 2,528
registers and 64 macro inputs different from the RTL, because the RTL of
commit b7a3023 kept two equal copies of the response context for the flag
reads, and synthesis merged them into one register, so the check found no
partner for the second. The electrical check found one pin at 336.8 ps
against the 320 ps transition limit at SS, at the far end of net
``r0_data[198]``, which an INVx2 drives over 155 um. The flow repairs
transition only on estimated wires, up to global routing.

Commit 6e37e80 keeps one copy, ``u_context.r0_context_flags``, which selects
both the expected and the outstanding flags, as the netlist of run-28 already
did. Commit 8974fec adds a transition step to the routed ECO: the driver of
each net with a pin over 310 ps at SS, on the extracted wires, is swapped to
its faster Vt twin, which keeps its footprint, pins and wires, and the swap
is taken back if hold through the driver falls under its margin. On run-28's
database the step swapped that INVx2 to SLVT and the pin went to 305.3 ps:

.. code-block:: text

   eco: transition pass 1, 1 pins over 310.0 ps
   eco: u_context/_10679_ INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_SL for u_bucket_store/place17401/A at 336.82 ps
   eco: transition pass 2, 0 pins over 310.0 ps

The case that the stray bucket repair added to the bench, and the rest of the
bench, pass on 6e37e80 with eight and with four slot comparators.

The run
=======

Every stage of revision A ran anew from the RTL of commit 6e37e80 on 8
threads (``make final``), in a second checkout on a build folder of its own,
with the ECO change of commit 8974fec and its comment shortened in 7ce2276
before the ECO stage started. Run-30 is revision A and run-31 is revision B's
first round on run-30's database (``make revb REVB_ROUNDS=1``).

.. code-block:: text

   synth: done in 221 s
   floorplan: done in 19 s
   power: done in 17 s
   scan: done in 17 s
   global_place: done in 452 s
   place: done in 148 s
   scan_stitch: done in 124 s
   cts: done in 5511 s
   global_route: done in 2534 s
   route: done in 7879 s
   eco: done in 514 s
   final: done in 466 s

Revision A took 4 h 58 min to GDS. The stage after the tree spent most of
its 92 minutes in setup repair with its 40 ps margin, and the router needed
eight passes (27,327, 3,718, 2,419, 90, 8, 7, 7 and 0 markers). Synthesis gave
77,734 cells against 77,601 for b7a3023, and placement ended at -5.3 ps
(57 endpoints) against +6.9 ps. The stages after placement recovered it:

.. code-block:: text

   corners (cts): setup SS 11.1 / 0.0 ps, hold FF 9.7 / 0.0 ps, hold SS 10.1 ps, lead FF 71.4 ps, 90784 cells, 52.2% utilization, 2864 hold cells (0 at macros)
   corners (global_route_repaired): setup SS 36.0 / 0.0 ps, hold FF 10.0 / 0.0 ps, hold SS 10.0 ps, lead FF 78.6 ps, 90986 cells, 52.2% utilization, 2989 hold cells (0 at macros)
   corners (routed): setup SS 32.9 / 0.0 ps, hold FF -17.6 / -121.3 ps, hold SS 0.3 ps, lead FF 72.9 ps, ...
   corners (eco): setup SS 25.4 / 0.0 ps, hold FF -10.6 / -10.6 ps, hold SS 9.5 ps, lead FF 75.4 ps, 90986 cells, 52.2% utilization, 2989 hold cells (0 at macros)

Global routing left no overflow on any layer. In the routed ECO the skew
passes took the register spread at SS from 46.3 to 28.6 ps with 91 clock
buffers, hold repair swapped 34 cells to RVT, and no pin was over the
transition step's 310 ps, so the step swapped nothing. The one hold endpoint
left in the flow's timing is the scan input ``u_addr/l3_index1[13]/SI`` from
port ``scan_in[5]``, at -10.4 ps at FF through two RVT buffers. The flow asks
the input ports for 25 ps more hold than their budgets, so that endpoint
stands at about +14.6 ps against the budget that sign-off reads.

Run-30's routed layout:

.. image:: images/run30_routed.png
   :width: 50%

Revision B
==========

Revision B's first round swapped 124 cells to SLVT in one pass on run-30's
database, timed at 888.9 ps, and its second pass found no setup endpoint
under the round's 3 ps margin:

.. code-block:: text

   corners (revb_round1_start): setup SS -10.6 / -146.5 ps, hold FF -10.4 / -10.4 ps, hold SS 9.5 ps, lead FF 75.4 ps, ...
   revb: round 1 pass 1, 85 setup endpoints under 3.0 ps at SS
   revb: round 1 pass 1, 124 cells swapped to SLVT
   revb: round 1 pass 2, 0 setup endpoints under 3.0 ps at SS
   corners (revb_round1): setup SS 8.5 / 0.0 ps, hold FF -10.4 / -10.4 ps, hold SS 9.5 ps, lead FF 75.4 ps, 90986 cells, 52.2% utilization, 2989 hold cells (0 at macros)

Round 2, which resizes cells and routes their nets again, therefore had
nothing to do, and ``make revb`` now builds round 1 alone unless
``REVB_ROUNDS="1 2"`` is given. The round took 12 minutes. Revision B after
round 1:

.. image:: images/run31_revb_layout.png
   :width: 50%

Whole sign-off runs
===================

The whole sign-off runs of revisions A and B started with
``SIGNOFF_FLAGS=--record`` on 7 threads each, revision A's when run-30's GDS
was written at 23:19 UTC and revision B's when its round ended at 23:31 UTC,
with the project's checks of both revisions beside them. Neither ended.
Each passed 20 checks and failed rtl, and was then in its timing audits at
SS, one session a mode on one thread, each taking about an hour, with ir,
routing, clocks, sdc, constrained, exceptions, levels, goals, faults and
record still to report. Revision B's run was stopped at 01:03 UTC, once
neither could end in the session, so neither run has a verdict and
``runs/signoff.csv`` is not renewed. Both passed the electrical check, and
the rtl check's registers and macros items, which had failed in runs 28 and
29:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 983 s
   PASS  drc          3 of 3 items passed, 2836 s
   FAIL  rtl          6 of 7 items passed, 3688 s
         fail random: 11 differences from the RTL in 64 random runs of 20000 cycles: req_addr[0] in cycle 0, req_addr[1] in cycle 0, req_addr[2] in cycle 0, req_addr[3] in cycle 0, req_addr[4] in cycle 0 and 6 more
   PASS  electrical   13 of 13 items passed, 3973 s
   PASS  slack        36 of 36 items passed, 3975 s

The rtl check left 172 registers undecided, among them the seven bits of
``u_issue.req_addr`` and ``u_issue.second_addr``, the hash stage's key
registers and the key store's write queue, and then read the RTL a second
time optimised. Its random runs differed only at ``req_addr`` in cycle 0,
the power-up state of reset-less registers, which the check's description
says it does not judge. Release 1.1's runs of revisions B and C showed the
same on 5 threads, and the Makefile's pinned 7 threads did not prevent it
here. Revision B's run failed the same item with the same 11 differences.
The item is listed in ``signoff/pending`` with a reason that starts with
'tool:'.

Sign-off's worst slack of each corner and mode, from the timing reports of
both runs:

=====================  ========================  ========================
Slack (ps)             Run-30 (A, 925.9 ps)      Run-31 (B, 888.9 ps)
=====================  ========================  ========================
setup SS / TT / FF     +25.4 / +164.6 / +200.3   +8.5 / +146.6 / +182.2
setup in shift, SS     +4588.2                   +4589.1
hold SS / TT / FF      +9.5 / +8.7 / +5.1        +9.5 / +8.7 / +5.1
=====================  ========================  ========================

The project's checks of both revisions passed, and each fault case failed as
it must (``check-floorplan``, ``check-layout``, ``check-clocks``,
``check-scan``, ``check-xprop``, ``check-scan-shift``, ``check-revb`` and
``check-revb-clocks``, with their ``-fault`` twins):

.. code-block:: text

   PASS utilization        52.2% (cells 11759.2 + macros 27706.6 um2 over 75630.6 um2 of core less 400.0 of keep-out), target 52% +/- 2
   PASS slvt_budget        0.8% SLVT (695 of 83285 cells, fill, taps and decap left out), budget 15%
   PASS register_skew  clk 28.6 ps across 13161 registers in func (limit 30.0), 17.7 ps without the outer 1%
   PASS macro_lead     18 macros lead by 75.4 ps or more in func (limit 50.0)
   PASS coverage               13248 of 13248 scan flip-flops on a chain

The register skew of 28.6 ps leaves 1.4 ps to the plan's 30 ps, where
run-28 had 15.4 ps. The routed tree spread about as much in both runs at SS
(46.3 ps here, 47.3 ps in run-28), but here the ECO's skew passes took back
passes 7 and 8 and ran out of band after 91 clock buffers, where run-28's
swapped 1,291 buffers.

The ir, routing, goals and levels checks of revision A then ran alone in a
run of their own (``signoff run signoff/natrolite_hpe.toml --only
ir,routing,goals,levels``) beside revision A's whole run. The ir and
routing checks passed and levels was not applicable. Goals failed only
because that run had no bench, so it measured none of the goals' figures;
it is no verdict on the goals. The ir check passed with a static drop at SS of 1.58% on VDD (9.93 mV) and 2.10% on VSS
(13.2 mV) at 121 mW, against 3%:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2077 s
           note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 72 points of power.sources

Hand-off views
==============

The views of revisions A and B were written from runs 30 and 31 and read
back (``make views-reva views-revb views-check-reva views-check-revb
views-check-fault views-compare-reva views-compare-revb``), after revision B's
whole run was stopped. Every view read back, both fault cases failed the
read-back, and the SS models were optimistic against flat timing by up to
22.5 ps of setup and 55.8 ps of hold at the inputs (lookup and response),
where release 1.1's were by up to 18.6 and 56.7 ps. Revision B's
differences equal revision A's to within 0.1 ps.

.. code-block:: text

   views-check: natrolite_hpe.v links with 1215585 instances, 18 macros
   views-check: natrolite_hpe_SS.spef leaves 212 drivers unannotated (0 with a load), 0 partly
   views-check-reva: every view reads back
   views-check-fault: both faults fail the read-back

Whole runs to their verdicts
============================

The rtl check alone (``signoff run --only rtl``, 7 threads, signoff 1.6d)
then passed all 7 items on both databases, with 175 compare points left to
its random cycles, so the pending row of its random item was taken out. Both
whole runs were started again with ``--record`` on 7 threads each, revision
A's at 04:53 UTC and revision B's at 04:57 UTC, and both ended after three
hours. The rtl check's random item failed again in both, with the same 11
differences at ``req_addr`` in cycle 0 after the RTL was read a second time
optimised and 172 points were left undecided. The pending row had been taken
out before the runs started, so both runs ended SIGNOFF FAIL on that item
alone. The row is listed again in ``signoff/pending`` with a reason that
starts with 'tool:', and the project's lockstep simulation of the RTL
against the final netlist (``make check-lockstep``) stands in for the item:

.. code-block:: text

   SIGNOFF FAIL natrolite_hpe (not signed off): 26 passed; failed: rtl; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL natrolite_hpe_revb (not signed off): 27 passed; failed: rtl; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them drc, lvs, electrical, slack, clocks,
sdc, constrained, exceptions, ir and routing, and the goals left open are
the three rates under their pending rows. In revision A's run the timing audits at SS
took 47 minutes for mode shift and 45 for mode func, one after the other. ``runs/signoff.csv`` now
holds both runs' figures, and its rows of revision C are still run-24's:

================================  ====================  ====================
Figure                            Run-30 (A)            Run-31 (B)
================================  ====================  ====================
setup slack SS / TT / FF (ps)     +25.4 / +164.6 /      +8.5 / +146.6 /
                                  +200.3                +182.2
hold slack SS / TT / FF (ps)      +9.5 / +8.7 / +5.1    +9.5 / +8.7 / +5.1
register skew, latency (ps)       28.6, 472.6           28.6, 472.6
static drop VDD / VSS at SS       1.58% / 2.10%         1.63% / 2.17%
power at SS (mW)                  121.1                 124.8
================================  ====================  ====================

The lockstep simulation ran on both final netlists, and its fault case, one
AO21x1 in the hash path swapped for an OA21x2, failed with 5,780
mismatches:

.. code-block:: text

   LOCKSTEP PASS cycles=32655 lookups=3097 results=2941 reads=5533 apb=234
   LOCKSTEP FAIL mismatches=5780 errors=0 cycles=32655 lookups=3097 results=2941 reads=5533 apb=234
   check-lockstep-fault: failed as it must

Whole runs with the tool row
============================

With the rtl random item's row listed again, and with every configuration
on ``patience = 8`` (commit 9034a74), revision A's whole run was started
again with ``--record`` on 7 threads at 14:34 UTC on 2026-12-28, beside
revision C's (revision C's record, section 10). It ended after 3 h 17 min:

.. code-block:: text

   OPEN  rtl          6 of 7 items passed, 4461 s
         fail random: 11 differences from the RTL in 64 random runs of 20000 cycles: req_addr[0] in cycle 0, req_addr[1] in cycle 0, req_addr[2] in cycle 0, req_addr[3] in cycle 0, req_addr[4] in cycle 0 and 6 more [open: tool: ...]
   SIGNOFF OPEN natrolite_hpe (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check read the RTL a second time optimised again and left the same
172 points to its random runs, so the longer time-outs changed nothing
there. Every figure equals the first whole run's: setup +25.4/+164.6/+200.3
ps and hold +9.5/+8.7/+5.1 ps at SS/TT/FF, a static drop of 1.58% on VDD
and 2.10% on VSS at 121.1 mW, and ``runs/signoff.csv`` kept revision A's
rows unchanged. Sign-off's clocks check gave a mean register arrival of
472.6 ps at SS for ``clk``, with the 1,279 port registers within 12.7 ps
of it.

Revision B's whole run was started at 15:53 UTC beside the two, on 7
threads. A memory guard run by hand stopped it at 16:53 UTC, when the
machine's available memory fell under 3 GB, to keep the other two runs
alive. 20 checks had passed by then (lock, size, design, structure, equiv,
bench, coverage, crossings, frozen, placement, gatesim, mutants, lvs, grid,
drc, parasitics, electrical, slack, corners and power), and its rtl check
had not ended. Revision B's verdict therefore stays run-31's.

What was not run
================

- ``make release``: its bars allow nothing open, and every revision has
  pending rows (the rates, the rtl random item, and revision C's setup).
- Revision C's rounds, checks and runs are in revision C's record, section 9.
