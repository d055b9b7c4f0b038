..
   =============================================================================
   run-04-placed-target.rst
   Placement within the placed-timing target
   =============================================================================

##########################################
Run 04: placement within the timing target
##########################################

Commit 6214ce0 carries the fixes that run 03 called for: queue takes that no
longer wait for the R0 decision, a response register without a load enable,
a request skid whose load does not wait for ``req_ready``, and a registered
table base ahead of the overflow-address sum. Placed at SS:

.. code-block:: text

   setup_wns                -11.9 ps
   setup_tns                -666.8 ps
   violating_endpoints      188
   cells                    74887
   cell_area                10416.3 um2
   slvt_share               0.8%

   rank  slack_ps  failing  startpoint                                    endpoint
   1        -11.9      164  u_context/cmd_context[1]$_DFF_P_              u_key_store/write_queue_key[1][78]$_DFFE_PP_
   2         -1.3       21  u_join/g_one_pass.stored_lowest_r4[0]         u_issue/free_map[203]$_SDFF_PP1_
   3          2.5        0  u_issue/second_valid$_SDFFE_PP0P_             u_addr/l3_addr0[49]$_DFFE_PP_
   4         10.5        0  req_ready                                     u_issue/req_addr[53]$_DFFE_PP_

.. image:: images/run04_placed.png
   :width: 300

The placed WNS of -11.9 ps is within the target of -46 ps (5% of the
period). Synthesis gave 73,968 standard cells and 9,324 um2.

The figures before and after the fixes, at SS after placement:

======  =========  ==========  =========  ====================
Run     WNS (ps)   TNS (ns)    Failing    Worst group
======  =========  ==========  =========  ====================
run-03  -119.8     -229.6      3,879      R0 decision to free map
run-04  -11.9      -0.67       188        R0 decision to write queue
======  =========  ==========  =========  ====================

What is left: the R0 decision still reaches the write queue's load enable
(the attach write that follows a same-cycle release), and the join's select
reaches the free map. Both are within the target and are left to the clock
tree and repair stages. Setup repair in this stage is bounded (two passes on
the worst 5% of failing endpoints) so that the RTL's own depth stays visible.

Not measured: hold, the FF corner, the clock tree, routing and IR drop.
