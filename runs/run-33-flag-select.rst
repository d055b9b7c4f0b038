..
   =============================================================================
   run-33-flag-select.rst
   One-hot flag select at R0 and a new layout
   =============================================================================

##############################################################
Runs 33 to 36: one-hot flag select at R0 and a new layout
##############################################################

Cause
=====

Revision C missed 833.3 ps at SS by 30.3 ps in run-32 (revision C's record,
section 9). Every failing path started at ``u_context/r0_context_flags[1]``,
the registered response context, which selected one entry out of 256 in the
expected and outstanding flag arrays. Each of its bits fanned out to over 600
multiplexer inputs, eight multiplexer levels followed, and the result decided
``store`` and ``join_start``, which enable the bucket store's 1,024 write data
bits and the join's 512-bit key register. 665 of the 666 cells on the failing
paths were already SLVT.

Run-33: flags read one cycle early
==================================

Commit 1987148 registered the five flags of the beat one cycle early, selected
by ``rsp_context`` and with the three updates of the edge forwarded (the clear
of a taken beat 0, the accepted read and the attach). The bench passed, but
the select moved onto the ports' budget: ``rsp_context`` arrives at half the
period, so at 925.9 ps about 414 ps were left for the select, and 340 ps at
833.3 ps. Revision A's flow failed it at placement and lost the rest of the
block at the tree:

.. code-block:: text

   Stage placed: WNS -71.1 ps, TNS -331.1 ps, 5 violating endpoints
   1  -71.1  13  rsp_context[0]  u_context/entry_outstanding1$_SDFF_PP0_
   Stage cts: WNS -116.4 ps, TNS -20165.0 ps, 473 violating endpoints
   1 -116.4  10  rsp_context[1]  u_context/entry_outstanding0$_SDFF_PP0_

The worst path took 461 ps from the port to the register, 165 ps of it in
the buffer tree of the port's fan-out. The repair after the tree stopped with
the whole result queue behind it (``result_ready`` to ``u_result/fifo_word``,
-64.9 ps), and the run was stopped in global routing.

Within the interface's rules a forwarded update never changes a decision: the
edge after a taken beat 0 samples that bucket's beat 1, an accepted read's
beat 0 comes 8 cycles or more later, and an attached context has no
outstanding read. Versions of 1987148 without one of the forwards, or without
all three, passed the whole bench with the new stray cases. Forwards that
reached the wrong entry or came an edge early failed it (see Stray cases).

Fix
===

Commit 06cb7ca keeps the lookup at R0 on the arrays' current state, as in
928fcc3, and loads the context of each beat a second time, decoded into 256
one-hot lines (``u_context.r0_select``). Each flag read is an AND-OR of one
array with these lines, whose fan-out is five, and the clear of a taken beat 0
uses the same lines. The decode of ``rsp_context`` is the only logic before
the edge. ``make check-context-equivalence`` proves the unit equal to that of
928fcc3 at its outputs, flag arrays and beat registers after a reset, by
k-induction with a drain window of 2 cycles, and its fault case, a read of
``outstanding0`` for candidate 1, does not pass.

Both RTL versions were placed by the same flow (928fcc3 in a second
checkout on 4 threads, which gave run-30's placed figure again). The table
gives the worst placed slack at 925.9 ps from the context registers of R0
(``r0_context_flags`` and ``r0_context`` in 928fcc3, ``r0_select`` in
06cb7ca). The R0 paths gained 42 to 53 ps, and the decode from the ports kept
0.4 ps:

==========================================  ==============  ==============
Worst placed slack (ps)                     928fcc3         06cb7ca
==========================================  ==============  ==============
block                                       -5.3            +0.4
R0 context to the bucket store's write data -5.3            +47.7
R0 context to the join's key register       -2.2            +39.5
R0 context to the flag arrays               -2.5            +135.0
``rsp_context`` to the R0 select            (no logic)      +0.4
==========================================  ==============  ==============

Stray cases
===========

Commit 31de0de adds to ``test=stray`` the cases that a lookup moved one cycle
earlier can miss. Every context is held with lookups waiting behind it, so a
context released at R0 is attached again at once, and the testbench's
transport model sends a beat 0 at one exact edge and fails if that edge is
not free. In eight rounds the case sends a stray at the edge that accepts the
new owner's read and the owner's first bucket 8 cycles after it (taken),
strays at the edge after the release and at the edge after the attach, both
candidates' buckets back to back (joined once, with the right result), and a
repeat of a bucket's context and candidate right behind it. The stray counter
must grow by exactly the 36 stray beats sent. The whole bench passes on
06cb7ca (16 of 16 items, the stray run in 0.6 s), and the stray run passes on
seeds 2 to 17.

The case was also run on copies of 1987148, the early read, with the bench
of 31de0de:

==============================================  ===========================================
Copy of 1987148                                 Result
==============================================  ===========================================
no forward of the R0 clear                      passes every run
no forward of the accepted read                 passes every run
no forward of the attach                        passes every run
no forward at all                               passes every run
accepted read forwarded without context compare fails ``test=stray`` (stray count 28 of 36)
attach forwarded without context compare        fails every run (result not out)
accepted read forwarded an edge early           fails ``test=stray`` (context given to a new
                                                lookup while its reads are outstanding)
==============================================  ===========================================

The first four differ from 1987148 only for a beat that the interface does
not allow: a beat 0 on the edge after a taken beat 0 of the same context and
candidate, or a beat 0 one cycle after its read's acceptance. Probes outside
the bench that sent such beats told them apart, and are not kept as tests,
because the interface leaves their outcome undefined (Natrolite-HPE
Interface, section 6).

Run-34: revision A
==================

Every stage of revision A ran anew from the RTL of 06cb7ca on 8 threads
(``make final``), from synthesis at 16:41 UTC:

.. code-block:: text

   synth: done in 209 s
   floorplan: done in 20 s
   power: done in 16 s
   scan: done in 15 s
   global_place: done in 385 s
   place: done in 168 s
   scan_stitch: done in 83 s
   cts: done in 8725 s
   global_route: done in 2267 s

Synthesis gave 78,332 placed cells with the 256 select registers, against
77,734 for 6e37e80. The setup repair after the tree took the worst slack from
-53.5 to +35.4 ps against its 40 ps margin in 658 resizes, 596 of them Vt
swaps, and the hold repair then took most of the stage's 2 h 25 min. Global
routing left no overflow on any layer.

.. code-block:: text

   corners (cts): setup SS 24.2 / 0.0 ps, hold FF 8.8 / 0.0 ps, hold SS 10.0 ps, lead FF 71.3 ps, 91037 cells, 52.3% utilization, 2898 hold cells (0 at macros)
   corners (global_route_repaired): setup SS 30.3 / 0.0 ps, hold FF 10.0 / 0.0 ps, hold SS 10.3 ps, lead FF 64.1 ps, 91407 cells, 52.4% utilization, 3022 hold cells (0 at macros)

The table compares the stages with run-30's:

===================================  ==================  ==================
Revision A, setup SS (ps)            Run-30 (6e37e80)    Run-34 (06cb7ca)
===================================  ==================  ==================
placed                               -5.3                +0.4
after the tree                       +11.1               +24.2
global route, repaired               +36.0               +30.3
===================================  ==================  ==================

After global routing the worst start groups are the decode from the ports
(``rsp_context[7]`` to ``u_context/r0_select[143]``, +30.3 ps) and the result
queue's ``result_ready`` (+37.4 ps). The R0 select reaches the bucket store's
write data at +43.5 ps. Timed with revision C's constraints on the database
after the tree, on estimated wires and before any of its rounds, the worst
register paths were the join's lowest-slot register from the key store
(-54.7 ps) and the bucket store's write data from the R0 select (-49.9 ps),
with 1.0% of the cells SLVT. Run-32's revision C had started from run-30's
database and ended at -30.3 ps with 5,220 cells swapped.

Run-34's placement:

.. image:: images/run34_placed.png
   :width: 50%
