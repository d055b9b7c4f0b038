..
   =============================================================================
   run-08-macro-tree.rst
   Macro clock tree, reset bypass bound, tree and global route
   =============================================================================

##################################################
Run 08: macro clock tree and the reset bypass bound
##################################################

Run 08 took the placement of run 07 (RTL of 0e27259) through scan
stitching, the clock tree and global routing at commit 361adba, on 8 threads.
Two changes came from run 06.

The flow's constraints held ``rst_n`` and ``presetn`` through the
synchronizers' ``scan_mode`` bypass to one core period, which read -110 ps
at global route. That path serves only in test at the 10 ns shift period,
so the flow now bounds every path from the reset pins at ten core periods
and keeps one period on the wire to each synchronizer's first stage.

In run 05 the tree builder put the macros on a tree of their own that was
balanced to the registers, and four macros were clocked after the mean
register arrival at FF. The macros' clock pins are now taken off the clock
net while the register tree is built. They then get a three-level tree of
their own (one buffer for each column of macros in each half of the die,
one for each half, and a root) whose root hangs on the clock port:

.. code-block:: text

   macro_clock: 18 macro clock pins on 5 north and 5 south column buffers
   macro_clock: round 1, tap clk at 62.7 ps, macro tree 169.7 ps, least lead 49.8 ps at FF
   macro_clock: the clock port is the earliest tap

Two other ways were tried on the register tree of this run and dropped.
Hanging each macro straight on the nearest register-tree net that led the
registers by 60 to 110 ps put 75 to 150 um of wire on mid-level tree nets,
and left the macros 277 ps behind the registers at FF. A second
``clock_tree_synthesis`` call for the macro net stops in characterization
(CTS-0065). A macro tree with BUFx24 at the root and the halves read a
least lead of 48.3 ps, no better, because the tree's delay is in its wires
(about 140 um from the die's centre to each bank row).

Repair after the tree met setup and hold at both corners with no hold
cell at a macro input. Global routing has no overflow, and the bounded
setup repair there left nine endpoints within 2.7 ps:

.. code-block:: text

   corners (cts): setup SS 0.6 / 0.0 ps, hold FF 9.9 / 0.0 ps, hold SS 15.4 ps, lead FF 49.8 ps,
     85461 cells, 51.3% utilization, 2026 hold cells (0 at macros)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          8684833       1670208           19.23%             0 /  0 /  0
   corners (global_route_repaired): setup SS -2.7 / -12.2 ps, hold FF 3.9 / 0.0 ps,
     hold SS 13.8 ps, lead FF 51.2 ps, 85743 cells, 51.3% utilization, 2268 hold cells (0 at macros)

The table compares the stages with runs 05 and 06 (setup at SS, hold at FF).

==================  =========  ==========  ========  ========  ==========  ===========  ==========
Stage               WNS (ps)   TNS (ns)    Hold      Overflow  Hold cells  Macro lead   Skew SS
==================  =========  ==========  ========  ========  ==========  ===========  ==========
tree, run 05        -24.2      -5.74       +9.7      n/a       2,172       -22.5 ps     71.3 ps
global, run 06      -110.0     -121.5      +10.0     0         2,397       n/a          n/a
tree, run 08        +0.6       0.0         +9.9      n/a       2,026       +49.8 ps     63.2 ps
global, run 08      -2.7       -0.012      +3.9      0         2,268       +51.2 ps     63.6 ps
==================  =========  ==========  ========  ========  ==========  ===========  ==========

The macro lead is the least over the 18 macros at FF. Skew is the spread
of the register clock arrivals in ``clk`` at SS (40.3 ps without the outer
1% at each end on the tree).

Scan stitching gave 16 chains of 789 and 790 flip-flops in ``clk`` and one
of 87 in ``pclk``.

Still open after this run: the least macro lead at FF is 49.8 ps on the
tree's parasitics against the plan's 50 ps (51.2 ps at global route), and
the register skew at SS is 63 ps against 30 ps. Setup repair at global route
left nine endpoints of one group (``u_key_store/park_count`` to
``u_context/overflow``) within 2.7 ps, which the detailed route is expected
to move.
