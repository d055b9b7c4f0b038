..
   =============================================================================
   run-02-skid.rst
   Placement with the L3 skid register
   =============================================================================

######################################
Run 02: placement with the L3 skid register
######################################

Commit 4f42d19 placed at a worse figure than run 01:

.. code-block:: text

   setup_wns                -231.4 ps
   setup_tns                -494783.9 ps
   violating_endpoints      4798
   cells                    77231
   cell_area                10646.4 um2

   rank  slack_ps  failing  startpoint                           endpoint
   1       -231.4     4664  u_context/cmd_context[3]$_DFFE_PP_   u_addr/l3_key[79]$_DFFE_PP_
   2       -122.7       81  u_issue/unpark_state[3]$_DFF_P_      u_issue/req_addr[44]$_DFFE_PP_
   3        -35.3       51  req_ready                            u_issue/skid_context[3]$_DFFE_PP_

Diagnosis: the skid moved the endpoint from the hash stages to the L3 and
skid registers, but the chain stayed. The issue unit's ready is
``external || (disabled_valid && disabled_ready)``, and ``disabled_ready``
came from the result queue's free count less this cycle's R0 reservation.
The R0 decision took 520 ps, the queue arithmetic 200 ps more, and the L3
load enable then fanned out to about 450 flops (170 ps of buffers).

Fix (commit 12d7b04): a disabled-table result waits in a holding register of
its own inside hpe_result, so ``disabled_ready`` is a flop; and the overflow
address is summed a cycle ahead of its request while its source stays the
same. Both pass the control smoke runs.
