..
   =============================================================================
   run-09-first-routed.rst
   First routed, filled and streamed database
   =============================================================================

######################################
Run 09: first routed and streamed pass
######################################

Run 09 routed the global route of run 08 in detail, then placed fillers,
wrote the final database, netlist and parasitics, and streamed the GDS, at
commit 76799c4 on 8 threads. The router reached no violation after six
passes in 50 minutes, at a peak of 35 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25090.
   [INFO DRT-0199]   Number of violations = 3252.
   [INFO DRT-0199]   Number of violations = 2041.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:08:00, elapsed time = 00:50:08, memory = 31376.91 (MB), peak = 35157.34 (MB)
   route: 0 antenna violations
   stream: /work/main/build/flow/final/natrolite_hpe.gds, 149 cells, 0 errors

A first attempt at 361adba routed the same database to the same count and
then stopped in ``filler_placement`` (DPL-0050, no filler for the SLVT
implant) before it wrote anything. The route stage now writes its database
straight after the router, and the final stage places fillers of all three
Vt flavours.

.. image:: images/run09_routed.png
   :width: 320

On the extracted parasitics of the final stage, setup is met at SS and hold
misses by up to 12 ps at FF:

.. code-block:: text

   corners (final): setup SS 8.1 / 0.0 ps, hold FF -12.0 / -197.4 ps, hold SS -9.9 ps,
     lead FF 53.4 ps, 85743 cells, 51.3% utilization, 2268 hold cells (0 at macros)
   u_context/r0_data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  292.4  280.4  -12.0 (VIOLATED)
   u_context/cmd_context[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  289.1  283.1   -5.9 (VIOLATED)

The forty worst endpoints at FF are all in ``u_context``: 37 bits of the
response register ``r0_data``, whose inputs come from ``rsp_data`` through
one input buffer, and three bits of ``cmd_context``. The port's budget counts from the register nearest the mean clock
arrival (240 ps at FF), and ``r0_data`` is clocked 44 ps later. The hold
repair at global route left these with 10 ps of margin, which the extracted
wires took away. The fix is a hold repair on the routed database, which the
new ``eco`` stage does before fill (run 10).

Hold at the macro inputs at FF is met with no hold cell on the way to a
macro: the least slack is +18.5 ps (``u_key_store/record_wdata[111]`` to
the record memory), with 50 ps of library hold and the macros clocked
53.4 ps or more ahead of the mean register arrival.

In mode ``shift`` the same port paths miss hold, by 10.0 ps at FF and 8.2 ps
at SS (``make shift-timing HPE_SHIFT_STAGE=final``), and setup has 4.6 ns
of slack.

The figures of the routed design are listed below.

=========================================  ==================================================
Item                                       Value
=========================================  ==================================================
setup at SS (flow constraints)             +8.1 ps, no violating endpoint
hold at FF / SS                            -12.0 / -9.9 ps (TNS -197.4 / -30.1 ps)
hold at FF at the macro inputs             +18.5 ps, 0 hold cells
hold cells                                 2,268
standard cells (without taps)              78,042, 10,872 um2
utilization (the plan's definition)        51.3%
SLVT share                                 0.3%
register clock skew at SS                  45.5 ps (35.7 ps without the outer 1% at each end)
least macro clock lead at FF               53.4 ps
wire length and vias                       965,621 um, 855,274 vias
router violations                          0
=========================================  ==================================================
