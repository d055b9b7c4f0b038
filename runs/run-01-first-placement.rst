..
   =============================================================================
   run-01-first-placement.rst
   First synthesis and placement of the full design
   =============================================================================

####################################
Run 01: first synthesis and placement
####################################

The first complete RTL, with eight slot comparators, was synthesized by ORFS
and taken through the project's floorplan, power-grid, scan-swap and
placement stages. Synthesis gave 72,977 standard cells and 9,156 um2 of cell
area, against the plan's estimate of about 50,000 cells. With four
comparators the design grows to 75,453 cells, because the select registers
that four comparators need outweigh the comparators they save, so eight stays.

The placed design reached these figures (placed summary):

.. code-block:: text

   setup_wns                -175.0 ps
   setup_tns                -437969.0 ps
   violating_endpoints      4397
   cells                    75561
   cell_area                10434.6 um2
   slvt_share               0.8%

4,306 of the 4,397 failing endpoints shared one start point:

.. code-block:: text

   rank  slack_ps  failing  startpoint                           endpoint
   1       -175.0     4306  u_context/cmd_context[3]$_DFFE_PP_   u_addr/u_hash/stage1_key[108]$_DFFE_PP_
   2       -149.6       89  u_issue/unpark_state[3]$_DFF_P_      u_issue/req_addr[46]$_DFFE_PP_

Diagnosis: the path ran for 33 cells from the R0 context decision in
hpe_context, through the result queue's reservation, into the issue unit's
ready for L3 and back through the elastic ready chain of L3 and the hash
stages, ending at every load enable of the lookup pipeline. The second group
is the overflow address, a table-base mux and a 57-bit sum into the request
register.

Fix: a skid register behind L3, so that the issue unit's ready no longer
reaches the hash stages (commit 4f42d19). Run 02 shows whether it was enough.
