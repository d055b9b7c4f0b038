..
   =============================================================================
   run-19-release.rst
   Release 1.0 run: both revisions from a clean checkout
   =============================================================================

########################################################
Runs 19 and 20: release 1.0 from a clean checkout
########################################################

The run
=======

Release 1.0 is commit eaf1187. The repository was cloned at that commit into
a folder beside the working copy, so that the lock check found the locked
limits, with ``build/`` linked to an empty cache folder. Two commands ran
there, one after the other, with nothing done by hand between or inside
them:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make release

``make signoff`` built revision A to GDS, ran the sign-off command's whole
run on it beside revision B's ECO rounds and the hand-off views with their
read-back, then revision B's whole run beside revision A's own checks, and
revision B's checks last. It exited with status 0 after 3 h 21 min. ``make
release`` then ran ``signoff run --release`` on both configurations, on the
same databases, and make exited with status 2 after 53 minutes, since both runs failed. Run-19 is revision A
and run-20 is revision B. ``make views-compare`` ran afterwards in the same
checkout, on the views of the run.

A first try, at commit 04129d3, was stopped by hand in clock-tree synthesis
after 12 minutes. The abstract view of that commit covered M1 to M3 over
the whole outline and so hid the keep-out from the chip, and commit eaf1187
opens it. No stage had failed, and nothing of that try was kept.

Stage times
-----------

.. code-block:: text

   synth: done in 83 s
   floorplan: done in 9 s
   power: done in 7 s
   scan: done in 7 s
   global_place: done in 150 s
   place: done in 59 s
   scan_stitch: done in 44 s
   cts: done in 1189 s
   global_route: done in 571 s
   route: done in 2971 s
   eco: done in 231 s
   final: done in 212 s
   revb_round1: done in 370 s
   revb_round2: done in 394 s

The flow settings have not changed since run-17, and the stages repeat
exactly on 8 threads. Run-19's final DEF, netlist and extraction equal
run-17's line for line, apart from the date, and the ECO stage made the
same 76 clock-buffer swaps (register spread at SS 41.3 to 27.8 ps). Revision
B's round 1 swapped the same 18 cells to SLVT, and round 2 had nothing to
resize, as in run-18.

The routed layout of run-19, with the supply nets hidden:

.. image:: images/run19_routed.png
   :width: 50%

Revision B's layout after its rounds (run-20):

.. image:: images/run20_revb_layout.png
   :width: 50%

Revision A (run-19)
===================

The whole sign-off run ended SIGNOFF OPEN, with 27 checks passed. The lock
check passed here, since the clone sits beside the locked limits.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 945 s
   PASS  ir           2 of 2 items passed, 2500 s
   PASS  drc          3 of 3 items passed, 1101 s
         note: the deck ran on 160 of the die's 800 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 324 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN natrolite_hpe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===================================
Figure                              Run-19
==================================  ===================================
setup slack, SS / TT / FF           +33.6 / +167.2 / +212.2 ps
hold slack, SS / TT / FF            +2.7 / +6.1 / +4.5 ps
port-register skew at SS, ``clk``   9.8 ps (limit 46.3)
register skew at SS and FF          27.8 and 29.2 ps (project check)
static drop, VDD / VSS              1.55% / 2.08% at 119.9 mW
workload rate                       3.998 cycles a lookup
rate at a 1,023-cycle round trip    4.016, open
die area                            77,237 um2 (goal 77,300)
==================================  ===================================

The project's checks of revision A all passed: floorplan, scan (17 chains,
12,718 flip-flops), scan shift, four-state reset, layout (keep-out, pins,
utilization 51.5%, SLVT 1.2%) and clocks (skew 27.8 ps, macro lead and
unclocked pins, both modes). Each fault case failed as it must.

Revision B (run-20)
===================

Revision B's rounds read run-19's final database. Round 1 found 17
endpoints under 3 ps of setup slack at SS and 888.9 ps, swapped 18 cells to
SLVT and took none back for hold, and round 2 found nothing to resize.

.. code-block:: text

   corners (revb_round1_start): setup SS -2.4 / -4.4 ps, hold FF 3.6 / 0.0 ps, hold SS 2.7 ps, lead FF 62.3 ps
   revb: round 1 pass 1, 18 cells swapped to SLVT
   corners (revb_round1): setup SS 10.2 / 0.0 ps, hold FF 3.6 / 0.0 ps, hold SS 2.7 ps, lead FF 62.3 ps
   revb: 18 cells touched in rounds 1 2

Its whole sign-off run ended SIGNOFF OPEN, with 28 checks passed, on the
same goal alone:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 269 s
   PASS  slack        36 of 36 items passed, 864 s
   PASS  ir           2 of 2 items passed, 2360 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN natrolite_hpe_revb (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

==================================  ===================================
Figure                              Run-20
==================================  ===================================
setup slack, SS / TT / FF           +10.2 / +149.1 / +194.2 ps
hold slack, SS / TT / FF            +2.7 / +6.1 / +4.5 ps
static drop, VDD / VSS              1.61% / 2.15% at 123.5 mW
cells touched against revision A    18 of 79,157 (0.02%), all to SLVT
frozen logic, ports, pins, tree     0 changes, M8 and M9 unchanged
rate at a 1,023-cycle round trip    4.016, open
==================================  ===================================

The lock holds revision A's limits file only, so the lock check of revision
B passed on its one item with the note that its limits are its own. The
project's checks of revision B passed (touched cells, SLVT share, grid on
every layer, keep-out, register skew and macro lead), and its fault case
failed as it must.

Hand-off views
==============

``make views`` wrote both revisions' views, and the read-back passed for
each. The lines of revision A (revision B's are the same, with 166 cells in
its GDS):

.. code-block:: text

   views-check: natrolite_hpe.v links with 1229285 instances, 18 macros
   views-check: natrolite_hpe_SS.spef leaves 212 drivers unannotated (0 with a load), 0 partly
   views-check: natrolite_hpe_TT.spef leaves 212 drivers unannotated (0 with a load), 0 partly
   views-check: natrolite_hpe_FF.spef leaves 212 drivers unannotated (0 with a load), 0 partly
   views-check: natrolite_hpe.func.sdc reads with clocks clk pclk, no unmatched object
   views-check: natrolite_hpe.shift.sdc reads with clocks clk pclk, no unmatched object
   views-check: natrolite_hpe.pwr.v links with 1229285 instances, 18 macros
   views-check: natrolite_hpe.lef is 244.08 by 316.44 um, class BLOCK, 990 signal pins, supplies VSS VDD
   views-check: natrolite_hpe_SS.lib has 992 pins and 1728 arc sets
   views-check: natrolite_hpe_TT.lib has 992 pins and 1728 arc sets
   views-check: natrolite_hpe_FF.lib has 992 pins and 1728 arc sets
   views-check: natrolite_hpe.gds has 165 cells, top ['natrolite_hpe'], 16 fakeram7_64x256, 2 fakeram_256x128
   views-check-reva: every view reads back

The 212 unannotated drivers are OA21 gates of the bucket store whose
outputs, unused bits of ``gather_data``, have no load, so the extraction
writes no parasitics for them. They are a leftover of synthesis that costs
212 cells and no timing. Both fault cases failed the read-back:

.. code-block:: text

   views-check: FAIL natrolite_hpe.lef: ODB-0292
   views-check: FAIL natrolite_hpe.lef holds no macro natrolite_hpe
   views-check: FAIL natrolite_hpe.func.sdc: 1 unmatched objects ({get_ports no_such_port})
   views-check-fault: both faults fail the read-back

The abstract of each revision leaves the keep-out open on M1, M2 and M3
(``views: keep-out opened on 3 layers of the abstract``). In this run the
three model sessions of a revision wrote their logs to one file, because a
shell variable in the file name ran into the next word. The models
themselves were written and read back, and the names are mended after the
release commit.

Timing models against flat timing
---------------------------------

``make views-compare`` timed each SS model in a one-instance wrapper under
the functional constraints, with the port budgets moved from the reference
register to the clock pin by that register's flat arrival after the pin
(``clk`` 392.3 ps early and 445.9 ps late, ``pclk`` 84.9 and 97.6 ps), and
compared it with flat timing of the final database. Revision A, worst slack
in ps:

.. code-block:: text

   interface  side     delay  flat    model   difference
   apb        inputs   max    5043.8  5061.0  17.2
   apb        inputs   min    88.0    108.2   20.2
   apb        outputs  max    5244.8  5240.0  -4.8
   apb        outputs  min    141.3   152.7   11.4
   lookup     inputs   max    84.3    101.5   17.2
   lookup     inputs   min    94.0    150.0   56.0
   lookup     outputs  max    314.1   325.8   11.7
   lookup     outputs  min    171.1   176.2   5.1
   request    inputs   max    103.2   117.4   14.2
   request    inputs   min    55.9    110.8   54.9
   request    outputs  max    171.1   181.6   10.5
   request    outputs  min    95.3    99.2    3.9
   response   inputs   max    39.2    55.1    15.9
   response   inputs   min    69.4    126.1   56.7
   result     inputs   max    78.4    97.0    18.6
   result     inputs   min    74.1    128.7   54.6
   result     outputs  max    362.3   373.7   11.4
   result     outputs  min    86.6    91.0    4.4

Revision B gives the same differences to within 0.1 ps (its flat setup
slack is 17 to 21 ps lower on the core interfaces, as its clock is). Every
difference but two is over the 5 ps that a good model would keep, and the
model is optimistic in all but one. The causes were traced on the lookup
ports:

- ``write_timing_model`` leaves out the constraints' OCV derates. A model
  written with derates of 0.8 and 1.2 had the same arcs and clock-tree paths
  as one written with 0.95 and 1.05. The wrapper applies the constraints'
  5% derate to the model's delay arcs, as a chip would, so the outputs
  differ by 4 to 12 ps. The setup and hold arcs at the inputs are checks
  and take no derate, so the capture clock's 5% on about 420 ps is lost
  there.
- The model takes an ideal edge at the clock pin, since the driving cell is
  left out when it is written (which keeps the driver's delay out of every
  arc). Flat timing has the constraints' ``BUFx4_ASAP7_75t_R`` at ``clk``,
  with a 107.6 ps edge at the pin.
- A model of run-17's database written with that 107.6 ps edge at ``clk``
  moved the lookup input hold difference from +56.0 to +32.2 ps, but the
  input setup difference from +17.2 to +41.0 ps, the output setup
  difference from +11.7 to -13.4 ps and the output hold difference from
  +5.1 to +27.7 ps. No single setting brings every interface within 5 ps.

The difference is therefore explained and not fixed. The integration notes
list it by interface, and they tell the chip to time the block's ports flat
with the netlist and SPEF views, or to keep the margins they give when it
uses the models.

Release bars
============

``make release`` ran both configurations side by side on 7 threads each.
Each failed on the goal of the rate at a 1,023-cycle round trip, the item
that the whole runs list as open, and on nothing else. Every other check
passed, and the record check compared the figures with
``runs/signoff.csv`` and found them equal.

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
         fail bench_rt1023_cycles_per_lookup: 4.016 (at most 4) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL natrolite_hpe (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL natrolite_hpe_revb (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The release bars did not widen the DRC sample, which stayed at 160 of the
800 windows.

Further DRC draws
=================

After the release run, six more draws of the DRC windows ran on run-19's
GDS in the same checkout, ``signoff run signoff/natrolite_hpe.toml --only
drc --seed N`` for seeds 2 to 7, each with its own output folder. Each drew
160 of the 800 windows, and each passed with no marker outside the rules
that stock blocks break too:

.. code-block:: text

   seed  result                          time   stock markers not judged
   2     PASS  drc  3 of 3 items passed  595 s  61,904
   3     PASS  drc  3 of 3 items passed  547 s  63,093
   4     PASS  drc  3 of 3 items passed  594 s  63,495
   5     PASS  drc  3 of 3 items passed  686 s  62,686
   6     PASS  drc  3 of 3 items passed  703 s  61,735
   7     PASS  drc  3 of 3 items passed  607 s  62,460

The report does not name the windows it drew, and the windows could not be
placed reliably from their clips, so the number of distinct windows that the
seven draws covered is not known. If the draws are independent, about 79% of
the die would be covered, but that figure was not checked. Revision B's GDS
had no further draws.

What failed or went unchecked
=============================

- The rate at a 1,023-cycle round trip is 4.016 cycles a lookup in both
  revisions, against the goal of 4.0, which no design with registered ports
  can meet (Natrolite-HPE Specification, section 2.4). It is the one open
  item of both whole runs and fails both release runs.
- The DRC deck ran on 160 of the die's 800 windows in each run. Six more
  draws on revision A passed, but how many distinct windows the seven
  draws covered is not known, and revision B had one draw only.
- The macros have typical-only Liberty, so every figure through them,
  power and drop included, is an estimate.
- The timing models are optimistic by up to 57 ps against flat timing
  (above).
- The scan shift simulation ran on revision A's netlist only. Revision B's
  chains rest on its frozen check (logic, pins and clock tree unchanged,
  18 cells resized).
