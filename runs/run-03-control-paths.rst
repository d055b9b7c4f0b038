..
   =============================================================================
   run-03-control-paths.rst
   Placement after the control-path fixes
   =============================================================================

###################################
Run 03: after the control-path fixes
###################################

Commit 12d7b04 halved the negative slack:

.. code-block:: text

   setup_wns                -119.8 ps
   setup_tns                -229603.9 ps
   violating_endpoints      3879
   cells                    77404
   cell_area                10684.1 um2
   slvt_share               0.8%

   rank  slack_ps  failing  startpoint                           endpoint
   1       -119.8     3805  u_context/cmd_context[0]$_DFFE_PP_   u_issue/free_map[87]$_SDFF_PP1_
   2        -35.6       26  req_ready                            u_issue/req_context[6]$_DFFE_PP_
   3        -32.0       24  u_issue/unpark_state[3]$_DFF_P_      u_issue/overflow_addr_q[58]$_DFF_P_
   4        -18.3       23  rsp_valid                            u_context/r0_data[56]$_DFFE_PP_

.. image:: images/run03_placed.png
   :width: 300

Diagnosis:

* Group 1 is the R0 decision (the one-cycle flag test over 256 contexts, 520
  ps at SS) feeding the result queue's and the overflow queue's takes of a
  held context's outcome, whose release sets a bit of the free map.
* Group 2 is the late ``req_ready`` input (463 ps) into the skid register's
  load enable and the request register, across the die from the east edge.
* Group 3 is the table-base mux (a long wire to the descriptor registers) and
  a rippling 57-bit sum.
* Group 4 is ``rsp_valid`` driving the load enable of the 523 response
  register flops.

Fix (commit 600c8ba): the takes count a same-cycle R0 reservation as made
(two free entries for a held outcome, three for a parked-result read); the
response register loads in every cycle, qualified by ``r0_valid``; the request
skid copies every pushed word while empty. The overflow address gains a
registered table base ahead of the sum. Run 04 measures the first three.
