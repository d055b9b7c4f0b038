..
   =============================================================================
   run-28-stray-repair.rst
   Outstanding-read repair laid out in all three revisions
   =============================================================================

########################################################
Runs 28 and 29: the outstanding-read repair laid out
########################################################

Cause and fix
=============

A bucket for a read that was presented on ``req_`` but not yet accepted was
taken as that read's response. ``hpe_context`` set a context's expected-read
flags at attach, and the R0 test took any beat 0 of an expecting context and
candidate. In the case that showed it, a stray for candidate 0 arrived while
``req_ready`` was low, was stored as the candidate 0 bucket and joined when
candidate 1's bucket came, and the real candidate 0 bucket was then dropped as
a stray, so the lookup returned the stray's slot 3 and pointer
0xBADBADBAD0000000 instead of slot 1 of its own bucket.

Commit 8efc993 adds an outstanding flag for each context and candidate, set
from the registered ``req_`` transfer and cleared by the read's beat 0 or by
the next attach. The R0 test that takes a beat 0 reads the outstanding flags,
and the join's test for the other bucket still reads the attach flags, since a
bucket can return before the pair's second request is accepted. Each test
reads one flag array, as before. The bench's ``test=stray`` gained eight cases
of a stray bucket for a presented, unaccepted read (candidate 0, candidate 1
inside the engine and on ``req_``, and an overflow read, each released late
and at the stray's own beat 1). All eight fail on the RTL of commit 3321246
(15 errors with eight comparators, 18 with four) and pass on 8efc993:

.. code-block:: text

   ERROR ... [stray] result mismatch for key c944c51b... table 4
      expected tag 01c0 hit 1 slot 1 pointer 8e28abbe6ceebe89 bucket 00004b7b hops 0 status 0
      seen     tag 01c0 hit 1 slot 2 pointer badbadbad0000000 bucket 00004b7b hops 0 status 0

The two new flag arrays doubled the load on the response context's select
trees. On 8efc993 the R0 test reached the result queue's reservation counter
late at placement:

.. code-block:: text

   u_context/cmd_context[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    59.4
   place19451/Y (BUFx10_ASAP7_75t_L)                          94.8   fanout 14
   clone20984/Y (BUFx4_ASAP7_75t_SL)                         196.0   fanout 11
   ...                                                       893.6   u_result/reserved[2] D
   -24.2   slack (VIOLATED)

Commit b7a3023 gives the expected and the outstanding flags their own copies
of the response context, loaded only with a beat so that synthesis keeps them
apart from ``r0_context``. That run's placement met 1.08 GHz, and the flow
went on from it. The first attempt stopped after placement.

=============================  ===============  ===============
Placement at 1.08 GHz, SS      8efc993          b7a3023
=============================  ===============  ===============
cells after synthesis          77,310           77,601
setup WNS before repair        -166.2 ps        -121.4 ps
setup WNS after repair         -24.2 ps         +6.9 ps
setup TNS after repair         -2,177.0 ps      0.0 ps
failing endpoints              488              0
placed cells, SLVT share       78,573, 0.5%     77,928, 0.3%
=============================  ===============  ===============

For comparison, run-07, whose RTL is the one of release 1.1 apart from the
repair, placed with -2.0 ps and 74,150 cells.

The run
=======

Every stage of revision A ran anew from the RTL of commit b7a3023 on 8
threads (``make final``), with synthesis to placement in a second checkout
of the same RTL and the rest in the working copy, on the same build folder;
the stage hashes read only the contents of their inputs. Revision B's rounds
(``make revb``) followed on run-28's database. Run-28 is revision A and
run-29 revision B. Revision C's rounds did not run on this database in the
time of this run, so revision C has no run of its own on this RTL.

.. code-block:: text

   synth: done in 182 s
   floorplan: done in 16 s
   power: done in 12 s
   scan: done in 12 s
   global_place: done in 452 s
   place: done in 217 s
   scan_stitch: done in 94 s
   cts: done in 4076 s
   global_route: done in 1910 s
   route: done in 7626 s
   eco: done in 347 s
   final: done in 319 s

Revision A took 4 h 14 min to GDS, against 95 minutes in release 1.1. The
time went into the setup repair after the tree (4,076 s for the stage, of
which about 50 minutes in ``repair_timing`` with its 40 ps margin on 3,904
endpoints) and into detailed routing. The router started its first pass
with 26,938 markers and needed seven passes (3,597, 2,379, 117, 27, 5, 5 and
0 markers), at up to 36.0 GB, where run-19 had needed 47 minutes for the
whole stage.

The flow's own timing of each stage, at SS for setup and at FF and SS for
hold:

.. code-block:: text

   corners (cts): setup SS 7.1 / 0.0 ps, hold FF 9.7 / 0.0 ps, hold SS 10.5 ps, lead FF 71.8 ps, 90555 cells, 52.1% utilization, 2840 hold cells (0 at macros)
   corners (global_route): setup SS -31.1 / -271.4 ps, hold FF 5.9 / 0.0 ps, hold SS 2.6 ps, lead FF 69.7 ps, ...
   corners (global_route_repaired): setup SS 13.0 / 0.0 ps, hold FF 9.2 / 0.0 ps, hold SS 10.1 ps, lead FF 69.7 ps, 90714 cells, 52.1% utilization, 2959 hold cells (0 at macros)
   corners (routed): setup SS 19.0 / 0.0 ps, hold FF -7.5 / -30.3 ps, hold SS -4.1 ps, lead FF 78.3 ps, ...
   corners (eco): setup SS 23.3 / 0.0 ps, hold FF 2.3 / 0.0 ps, hold SS 13.5 ps, lead FF 84.4 ps, 90714 cells, 52.1% utilization, 2959 hold cells (0 at macros)

At the final stage the registers of ``clk`` arrive within 15.4 ps of each
other at SS (11.7 ps without 1% at each end) and 25.5 ps at FF, and every
macro leads the mean register arrival by at least 84 ps at FF. Run-28's
routed layout:

.. image:: images/run28_routed.png
   :width: 50%

Revision B
==========

Revision B's first round swapped 72 cells to SLVT in six passes on run-28's
database, timed at 888.9 ps:

.. code-block:: text

   corners (revb_round1_start): setup SS -12.7 / -135.8 ps, hold FF 2.3 / 0.0 ps, hold SS 13.5 ps, lead FF 84.4 ps, ...
   revb: round 1 pass 1, 49 setup endpoints under 3.0 ps at SS
   revb: round 1 pass 1, 60 cells swapped to SLVT
   ...
   revb: round 1 touched 72 cells
   corners (revb_round1): setup SS 2.8 / 0.0 ps, hold FF 2.3 / 0.0 ps, hold SS 13.5 ps, lead FF 84.4 ps, 90714 cells, 52.1% utilization, 2959 hold cells (0 at macros)

Round 2 resized one cell for the flow's margin of 3 ps (setup +4.3 ps at SS
after the edit) and routed its nets again. The router's incremental pass ran
over the whole die: its first pass took 30 minutes at up to 40 GB and left
171 markers, and its second pass was 30% done after another 8 minutes. The
round was stopped at 16:00 UTC, before its database was written, so that the
sign-off runs of revisions A and B could run in the time left. Revision B of
this run (run-29) is therefore round 1's database, made with ``make revb
REVB_ROUNDS=1``; plain ``make revb`` builds round 2 as well, which has not
completed on this layout. Round 1 meets revision B's setup at SS by 2.8 ps in
the flow's timing, without the flow's margin of 3 ps.

Revision B after round 1:

.. image:: images/run29_revb_layout.png
   :width: 50%

Whole sign-off runs
===================

The whole sign-off runs of revisions A and B ran side by side on 7 threads
each (``make signoff-runs`` with the waves of revisions A and B and
``SIGNOFF_FLAGS=--record``) from 16:00 UTC, with the project's checks of
both revisions beside them. At this commit both runs were still running: revision A had passed 18 checks and revision B 19, and each had failed the electrical check on one pin's slew.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3622 s
         fail slew/func/SS: 1 pins over; worst u_bucket_store/place17401/A 0.3368 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_bucket_store/place17401/A 0.3368 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 3626 s
   PASS  corners      11 of 11 items passed, 3626 s

The slew miss is one pin in both revisions. The net ``r0_data[198]`` is
driven by an INVx2 behind the response register and reaches four sinks
spread over 155 um of die height, from the bucket store's buffer at
y = 91.5 um to the join at y = 246.5 um. The routed ECO of the flow repairs
setup and hold, not slew, so the miss reached sign-off. It is listed in
``signoff/pending``; an ECO that upsizes the driver or buffers the net, with
the net routed again, is the fix, and it was not run in this session.

Revision A's run then failed the rtl check:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 5357 s
         fail registers: 2528 of 13268 registers' next states differ from the RTL: u_bucket_store.macro_enable[1], ...
         fail macros: 64 of 4518 macro inputs differ from the RTL: u_bucket_store.g_bank[3].g_lane[3].u_sram.u_macro/addr_in[0], ...
         note: 82 registers of the RTL have no partner: u_result.unpark_state[0], u_key_store.write_count[0], u_context.r0_context_expect[6], ...

The two copies of the response context that b7a3023 adds are equal at every
edge, and synthesis merged them: the netlist holds only
``r0_context_outstanding``, which selects both flag arrays, and the check
finds no partner for ``r0_context_expect``. The registers and macro inputs
behind the expected flags are then reported as different. The equivalence of
the synthesized and final netlists passed. One copy in the RTL, which is what
the netlist already has, is the fix, and it needs a new synthesis and layout.
Both rtl items are listed in ``signoff/pending``.

Sign-off's worst slack of each corner and mode, from the timing reports of
both runs:

=====================  ========================  ========================
Slack (ps)             Run-28 (A, 925.9 ps)      Run-29 (B, 888.9 ps)
=====================  ========================  ========================
setup SS / TT / FF     +23.3 / +171.9 / +220.1   +2.8 / +153.9 / +202.0
setup in shift, SS     +4584.2                   +4585.2
hold SS / TT / FF      +13.5 / +7.7 / +2.3       +13.5 / +7.7 / +2.3
=====================  ========================  ========================

The project's checks of both revisions passed, and each fault case failed as
it must (``check-floorplan``, ``check-layout``, ``check-clocks``,
``check-scan``, ``check-xprop``, ``check-scan-shift``, ``check-revb`` and
``check-revb-clocks``, with their ``-fault`` twins):

.. code-block:: text

   PASS utilization        52.1% (cells 11711.5 + macros 27706.6 um2 over 75630.6 um2 of core less 400.0 of keep-out), target 52% +/- 2
   PASS slvt_budget        2.0% SLVT (1637 of 83013 cells, fill, taps and decap left out), budget 15%
   PASS register_skew  clk 15.4 ps across 13161 registers in func (limit 30.0), 11.7 ps without the outer 1%
   PASS macro_lead     18 macros lead by 84.4 ps or more in func (limit 50.0)
   PASS coverage               13248 of 13248 scan flip-flops on a chain
   PASS touched_cells      72 of 83013 cells (0.09%), limit 4% (3320 cells): added 0, removed 0, resized 72, moved 0
   XPROP PASS
   SCAN SHIFT PASS

What was not run
================

- Revision C's rounds and sign-off run, on this RTL.
- Revision B's second round, stopped in its routing (section "Revision B").
- The hand-off views, their read-back and the model comparison of runs 28
  and 29 (``make views``, ``views-check``, ``views-compare``).
- ``make release``.
