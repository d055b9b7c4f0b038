..
   =============================================================================
   run-07-queue-pointers.rst
   Placement with pointer-based write and park queues
   =============================================================================

##############################################
Run 07: placement with pointer-based key queues
##############################################

Commit a4897be changed only the APB bridge's launch condition after run 04.
Placed on 4 threads instead of 8, it reached a different placement and a
worse figure, with one group of paths behind every failing endpoint:

.. code-block:: text

   setup_wns                -53.3 ps
   setup_tns                -35628.8 ps
   violating_endpoints      1362

   rank  slack_ps  failing  startpoint                           endpoint
   1        -53.3     1362  u_context/cmd_context[0]$_DFF_P_     u_key_store/write_queue_key[0][29]$_DFFE_PP_

Diagnosis: the R0 decision chooses the key store's slot (a join read goes
first), the slot's pop shifted the write queue, and the shift switched the
load enables of 264 flops of each entry. The same group had been the worst
in run 04 at -11.9 ps, so run 04's margin rested on a placement, not on the
logic.

Fix (commit 0e27259): the write and park queues keep their entries in place
behind head and tail pointers, so a pop moves only a pointer; the macros'
write-data registers follow the queue heads in every cycle, in the order of
the slot choice, and only the addresses and enables wait for the choice.
The bench passes on seeds 1 to 3 and the function checks pass (control
mutants 20 of 20). Placed again on 8 threads:

.. code-block:: text

   setup_wns                -2.0 ps
   setup_tns                -5.3 ps
   violating_endpoints      4
   cells                    74150
   cell_area                10265.2 um2
   slvt_share               0.1%

   rank  slack_ps  failing  startpoint                           endpoint
   1         -2.0        4  u_context/cmd_context[0]$_DFF_P_     u_key_store/key_we$_SDFF_PP0_
   2          6.6        0  u_result/unpark_state[2]$_DFF_P_     u_key_store/write_queue_key[1][118]$_DFFE_PP_
   3          8.6        0  req_ready                            u_issue/req_addr[2]$_DFFE_PP_

.. image:: images/run07_placed.png
   :width: 300

======  ========  =========  =========  ========  =========================
Run     Commit    Threads    WNS (ps)   TNS (ns)  Failing endpoints
======  ========  =========  =========  ========  =========================
run-04  6214ce0   8          -11.9      -0.67     188
(none)  a4897be   4          -53.3      -35.6     1,362
run-07  0e27259   8          -2.0       -0.005    4
======  ========  =========  =========  ========  =========================

The placed WNS is within the -46 ps target. Setup repair in this stage is
bounded, so the four endpoints left are the RTL's own depth from the R0
decision to the key memory's write enable. Not measured here: hold, the FF
corner, the clock tree and routing.
