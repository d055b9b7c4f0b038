..
   =============================================================================
   run-05-scan-and-tree.rst
   Scan chains and the first clock trees
   =============================================================================

#########################################
Run 05: scan chains and the first trees
#########################################

The placed database of run 04 (commit 6214ce0) was stitched and given its
clock trees. Stitching by location built 16 chains of 788 and 789 flip-flops
in ``clk`` and one chain of 87 in ``pclk``, removed the 17 tie cells on
``scan_out`` and added a buffer at each scan port. The scan check traced
every chain:

.. code-block:: text

   scan: 12622 flip-flops in clk, 87 in pclk
   scan: 17 chains, clk lengths 788 789, pclk length 87, 17 tie cells removed, 34 port buffers
   timing (stitched): WNS -19.6 ps, TNS -3326.9 ps, 622 violating endpoints, 74971 cells, SLVT 0.8%
   PASS chain_trace            17 chains from scan_in to scan_out
   PASS core_balance           clk chains of 788 789 flip-flops
   PASS coverage               12709 of 12709 scan flip-flops on a chain

The placed WNS moved from -11.9 ps to -19.6 ps because the scan inputs load
the R0 decision's fan-out (``u_context/cmd_context``).

**First tree.** The tree was built with sink clusters of at most 24 flip-flops
and 40 um, with the macros taken off the tree and hung back on early tree
nets by estimated wire delay. The register arrivals spread by 148 ps at SS.
The west band and the SRAM strip were clocked about 70 ps after the middle
band, and the 1,240 gated flip-flops 75 ps before the rest:

.. code-block:: text

   corner       mean   earliest     latest  spread_98     spread
   slow        439.3      363.3      511.0      137.5      147.7
   fast        270.9      211.0      321.1      102.1      110.1

The macro hook-up failed at the same time. Eighteen buffers on upper tree
nets loaded those nets with long wires, and the measured leads at FF came out
between -5 and 45 ps. Hold repair then reached -139 ps at the bucket memory's
write data.

**Fix.** Sink clustering was left to the tree builder, and the macros stay
on the tree while it is built, which gives them a macro tree of their own.
The spread fell to 71 ps, and to 52 ps without the earliest and latest 1%.

The figures before and after, at SS after repair (hold at FF):

========  =========  ==========  ========  ===========  ===========
Tree      WNS (ps)   TNS (ns)    Hold      Spread (ps)  Hold cells
========  =========  ==========  ========  ===========  ===========
first     -26.5      -5.31       +10.0     147.7        2,135
second    -24.2      -5.74       +9.7      71.3         2,172
========  =========  ==========  ========  ===========  ===========

**Not met.** The builder balances the macro tree against the registers with
delay buffers, so the macros lead the mean register arrival by 20 to 75 ps
at SS but by -22 to 36 ps at FF, short of the 50 ps that the plan sets. Hold
repair meets their input hold with a 10 ps margin, and after global routing
183 of the 2,172 hold cells stand on the way into a macro input. The skew
target of 30 ps is not met either. Both are left to the next tree.
