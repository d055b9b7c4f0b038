..
   =============================================================================
   run-06-first-route.rst
   First global and detailed route
   =============================================================================

################################
Run 06: first route of the block
################################

The tree of run 05 was routed globally on M2 to M7 with a quarter of each
layer's tracks held back. The global route has no overflow and uses 19.4% of
the resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          8706989       1690876           19.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1128727 um
   corners (global_route): setup SS -110.0 / -121992.3 ps, hold FF 0.4 / 0.0 ps

On the global route's parasitics the worst groups at SS are these:

.. code-block:: text

   rank  slack_ps  failing  startpoint                         endpoint
   1       -110.0     1963  rst_n                              u_context/expect1[6]$_SDFF_PP0_
   2        -64.4     2242  u_context/cmd_context[0]$_DFF_P_   u_join/arrive_keys_r1[492]$_DFFE_PP_
   3        -56.7       50  req_ready                          u_issue/req_addr[6]$_DFFE_PP_
   4        -31.6      151  result_ready                       u_result/fifo_word[2][92]$_DFFE_PP_

Diagnosis: the worst group starts at ``rst_n``. With ``scan_mode`` left free
in the flow's constraints, the reset bypass drives the synchronous resets of
about 2,000 flip-flops straight from the pin, and the flow holds that path
to one core period. Neither sign-off mode has the path at that period
(``func`` holds ``scan_mode`` low, and ``shift`` runs at 10 ns), so it
binds the flow alone. The second group is the R0 decision into the queue
load enables, which run 04 left at -11.9 ps on placement parasitics.

Setup repair on the global route's parasitics ran for three minutes without
a single move on 4,428 endpoints and was stopped. The stage now repairs hold
and slew only, which added 225 hold buffers and left hold at FF at +10.0 ps.

Hold in mode ``shift`` was timed on the tree's database with the shift
constraints: +9.9 ps at FF and +18.8 ps at SS, with setup slack of 4.5 ns.

The figures by stage (setup at SS, hold at FF, cells without taps):

=============  =========  ==========  ========  =========  ======  =======  ===========
Stage          WNS (ps)   TNS (ns)    Hold      Overflow   DRC     Cells    Utilization
=============  =========  ==========  ========  =========  ======  =======  ===========
tree           -24.2      -5.74       +9.7      n/a        n/a     80,123   51.5%
global route   -110.0     -121.5      +10.0     0          n/a     80,348   51.5%
=============  =========  ==========  ========  =========  ======  =======  ===========

Utilization counts the cells, taps and macros over the core less the
keep-out.

Detailed routing started with no overflow but with setup not met on the
global route's parasitics. Its first three passes took 17, 18 and 9 minutes
on 8 threads and about 34 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 25340.
   [INFO DRT-0199]   Number of violations = 3603.
   [INFO DRT-0199]   Number of violations = 2160.

Not measured yet: the routed DRC count, setup and hold on extracted
parasitics, the final utilization, the GDS and the layout picture. The
final stage and the shift-mode timing of the routed database follow the
route. The macros' clock lead and the 30 ps skew stay open (run 05), and the
``rst_n`` group needs its own bound in the flow's constraints.
