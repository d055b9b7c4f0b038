..
   =============================================================================
   design_review.rst
   Design review findings and their fixes
   =============================================================================

###########################
Natrolite-HPE Design Review
###########################

===========
1  Findings
===========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: ordinary traffic, limits, errors and mode
changes, and the budgets. Rows DR-1 to DR-9 come from that review, and rows
DR-10 to DR-12 from a second review of the revised plan. Row DR-13 records a
limit of the requirement itself, found when the rate at a 1,023-cycle round
trip was derived, rows DR-14 to DR-16 come from reading the routed
database of run-15 ahead of revision B, rows DR-17 and DR-18 from
reading the hand-off views back, and rows DR-19 to DR-22 from the review of
revision C's plan, the 1.2 GHz grade; row DR-21 was widened after the
release run of release 1.1. Each finding is listed below with its
failing case, its severity, the fix and the test or run that covers it. A row
reads not yet covered where no run has checked it so far.

+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| ID    | Failing case                    | Severity | Fix, or reason for none     | Test or run                     |
+=======+=================================+==========+=============================+=================================+
| DR-1  | A context held for the round    | high     | The context is attached     | ``test=workload`` (``FIGURE     |
|       | trip plus about eight cycles    |          | when its first request is   | cycles_per_lookup``),           |
|       | allows 256 lookups per 1,031    |          | presented and released when | ``test=rt1023`` (``FIGURE       |
|       | cycles at a 1,023-cycle round   |          | the first beat of its last  | rt1023_cycles_per_lookup``),    |
|       | trip, one per 4.03 cycles,      |          | bucket is in R0, with a     | ``test=reuse`` (the released    |
|       | short of one per four.          |          | result-queue entry and an   | context carries the next        |
|       |                                 |          | overflow-queue entry        | request)                        |
|       |                                 |          | reserved. The new owner's   |                                 |
|       |                                 |          | key and record writes wait  |                                 |
|       |                                 |          | until after R2. The         |                                 |
|       |                                 |          | resulting context life is   |                                 |
|       |                                 |          | derived in the              |                                 |
|       |                                 |          | Natrolite-HPE               |                                 |
|       |                                 |          | Specification, section 2.4. |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-2  | With four comparators, join B   | high     | Lanes 2 and 3 and the       | every run of ``make             |
|       | starting two cycles after join  |          | record fields are copied    | bench-sc4``, with back-to-back  |
|       | A reloads the stored-bucket     |          | into a select register at   | joins in ``test=join`` and      |
|       | register at the end of cycle 4  |          | the end of the second pass. | ``test=workload``               |
|       | while A still selects in cycle  |          |                             |                                 |
|       | 5, so A returns B's pointer,    |          |                             |                                 |
|       | tag or bucket index.            |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-3  | A hopscotch key in an overflow  | high     | The hop-bit test applies to | ``test=overflow`` (key in       |
|       | bucket fails the hop-bit test,  |          | the home bucket and its     | overflow buckets 1, 2 and 3 of  |
|       | because the hop map covers only |          | successor only. Overflow    | a hopscotch table whose home    |
|       | the home bucket and its         |          | slots match on valid bit    | bucket has no hop bit set)      |
|       | successor, and reads as absent. |          | and key in both modes.      |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-4  | ``rst_n`` asserted at the pin   | high     | Both resets are asserted    | ``test=reset_core`` (core reset |
|       | drops ``lookup_ready`` about    |          | and released through        | in mid-traffic, an APB write    |
|       | 340 ps before an edge on an     |          | two-stage synchronizers.    | and a lookup in the first cycle |
|       | untimed path, inside the        |          | The port qualifiers enter   | after release),                 |
|       | neighbour's setup window, while |          | reset one edge before the   | ``test=reset_apb``,             |
|       | the synchronous-reset logic     |          | rest.                       | ``test=reset_min``, with the    |
|       | resets at that edge. A lookup   |          |                             | ready and valid outputs checked |
|       | can be handed to logic in       |          |                             | in every cycle of a reset       |
|       | reset.                          |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-5  | A read accepted just before a   | high     | The transport engine        | ``test=reset_core`` and         |
|       | core reset and answered after a |          | discards the outstanding    | ``test=reset_min`` (stale       |
|       | fixed 1,024-cycle drain, a      |          | reads while ``rst_n`` is    | responses in the drain window,  |
|       | legal round trip of 1,100       |          | asserted, or answers each   | ``DRAIN_BEATS``),               |
|       | cycles, joins the first new     |          | read within 2,000 cycles,   | ``test=stray``                  |
|       | lookup on its context and       |          | as an integration           | (``STRAY_BEATS``, later lookups |
|       | corrupts every later lookup     |          | condition. ``DRAIN_CYCLES`` | correct)                        |
|       | there.                          |          | is 2,048. Stray beats are   |                                 |
|       |                                 |          | dropped and counted.        |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-6  | Case analysis on ``scan_en`` in | medium   | The flow's constraints      | run-10: hold in mode ``shift``  |
|       | the flow's constraints hides    |          | leave ``scan_en`` and       | at FF -5.7 ps on the final      |
|       | either all scan-in hops, about  |          | ``scan_mode`` free. Only    | database, on the response       |
|       | 2,200 hold buffers' worth, or   |          | the sign-off mode files set | register's port paths (open),   |
|       | every clock-gated register from |          | them.                       | with 2,268 hold cells from      |
|       | repair until sign-off.          |          |                             | repair with both scan pins      |
|       |                                 |          |                             | free. Sign-off ran both modes   |
|       |                                 |          |                             | whole (run-10).                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-7  | A register behind a clock gate  | medium   | A clock gate whose          | ``test=reset_core`` and         |
|       | whose enable comes from logic   |          | registers carry a reset has | ``test=reset_min`` (every       |
|       | in reset sees no reset edge, so |          | the synchronized reset in   | descriptor and counter read     |
|       | a descriptor or context state   |          | its enable.                 | after reset) on the RTL, and    |
|       | keeps its power-up value.       |          |                             | sign-off ``gatesim`` from three |
|       |                                 |          |                             | random and one all-ones start   |
|       |                                 |          |                             | on the synthesized and final    |
|       |                                 |          |                             | netlists (22 of 22 runs,        |
|       |                                 |          |                             | run-10).                        |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-8  | A 50 ps advance of the macro    | medium   | The advance is set at FF,   | run-10: macros clocked 53.4 ps  |
|       | clock, set at SS, is about 30   |          | at least 50 ps there and    | or more ahead of the mean       |
|       | ps at FF, where tree delay is   |          | about 85 ps at SS.          | register arrival at FF, hold at |
|       | about 0.59 of that at SS. Macro |          | Registers that drive macro  | the macro inputs +18.5 ps at    |
|       | input hold then has about 3 ps  |          | inputs are not SLVT.        | FF, 0 hold cells at macro       |
|       | of slack over 4,500 inputs,     |          |                             | inputs.                         |
|       | negative with SLVT drivers.     |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-9  | Sized on synthesized area, the  | medium   | Utilization is defined on   | run-10: routed utilization      |
|       | routed design with taps, clock  |          | the routed design. The      | 51.3% by the plan's definition  |
|       | tree and repair cells reaches   |          | outline is derived from the | (``make check-layout``),        |
|       | about 54% utilization against   |          | synthesized cell area with  | outline fixed at RTL freeze at  |
|       | the required 52%.               |          | 15% added for taps, clock   | a core of 241.92 by 314.28 um.  |
|       |                                 |          | tree and repair, which gave |                                 |
|       |                                 |          | a core of 242.41 by 315.36  |                                 |
|       |                                 |          | um in run-02, and is fixed  |                                 |
|       |                                 |          | at RTL freeze from the      |                                 |
|       |                                 |          | first full pass.            |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-10 | Overflow reads are lost when    | high     | A context is released early | ``test=stall``, case (a) (four  |
|       | the request port stalls after   |          | only when its join also     | overflow misses behind a held   |
|       | early releases. With one        |          | reserves an overflow-queue  | request)                        |
|       | request held on ``req_``, the   |          | entry at R0, freed by a     |                                 |
|       | last buckets of four lookups    |          | final result or by the      |                                 |
|       | miss with nonzero overflow      |          | acceptance of the overflow  |                                 |
|       | pointers, and the fourth        |          | request. Otherwise the      |                                 |
|       | internal lookup has nowhere to  |          | context is held, and its    |                                 |
|       | wait.                           |          | overflow read takes a queue |                                 |
|       |                                 |          | entry only while two are    |                                 |
|       |                                 |          | free or is parked on the    |                                 |
|       |                                 |          | held context.               |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-11 | False miss when both candidates | high     | As a rule of the table      | ``test=overflow`` (key in       |
|       | have overflow chains. Key K is  |          | format, software stores an  | candidate 0's chain found, key  |
|       | stored in the chain of          |          | overflowing key only in the | only in candidate 1's chain a   |
|       | candidate Y while candidate X   |          | chain of its candidate 0    | miss)                           |
|       | has none. X later gains a       |          | (home) bucket. The engine   |                                 |
|       | chain, the engine reads X's     |          | is unchanged, since the     |                                 |
|       | chain and misses K.             |          | rule is kept by the         |                                 |
|       |                                 |          | software that writes the    |                                 |
|       |                                 |          | tables.                     |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-12 | Parked results saturate the     | high     | Attach writes take priority | ``test=stall``, case (c) (150   |
|       | single-port record memory. 150  |          | over park writes. No        | back-to-back second buckets     |
|       | second buckets arrive back to   |          | context is attached while a | behind a held result port)      |
|       | back with the result queue full |          | park write waits or a       |                                 |
|       | while new lookups enter, which  |          | parked word waits to be     |                                 |
|       | asks 1.25 accesses a cycle. A   |          | read, and the park queue of |                                 |
|       | new lookup's record write is    |          | 4 entries holds the writes  |                                 |
|       | delayed past its own join,      |          | already queued.             |                                 |
|       | which reads the previous        |          |                             |                                 |
|       | owner's tag, or parking writes  |          |                             |                                 |
|       | pile up.                        |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-13 | The requirement asks one lookup | medium   | None, and the release and   | ``test=rt1023`` (``FIGURE       |
|       | per four cycles for every round |          | attach timing is unchanged. | rt1023_cycles_per_lookup        |
|       | trip under 1,024 cycles. At a   |          | With registered request and | 4.016``, round trips of 1,023   |
|       | round trip of 1,023 cycles a    |          | response ports a context    | and 1,024 cycles) and           |
|       | context lives 1,027 cycles from |          | lives at least the round    | ``test=rt1019,rt1020,rt1020e,   |
|       | attach to attach, one lookup    |          | trip plus 3 cycles, one     | rt1021e`` (4.000, 4.004, 4.000  |
|       | per 4.012 cycles.               |          | lookup per 4.008 cycles at  | and 4.004), each listed as an   |
|       |                                 |          | 1,023, so no release and    | open item of sign-off where it  |
|       |                                 |          | attach timing reaches one   | is above 4.0                    |
|       |                                 |          | per four above a round trip |                                 |
|       |                                 |          | of 1,021 cycles. This       |                                 |
|       |                                 |          | design's context lives one  |                                 |
|       |                                 |          | cycle longer, so it misses  |                                 |
|       |                                 |          | at 1,020 cycles with every  |                                 |
|       |                                 |          | read waiting and at 1,021   |                                 |
|       |                                 |          | with the first read early,  |                                 |
|       |                                 |          | where a release and attach  |                                 |
|       |                                 |          | in one cycle would meet the |                                 |
|       |                                 |          | rate. The derivation is in  |                                 |
|       |                                 |          | the Natrolite-HPE           |                                 |
|       |                                 |          | Specification, section 2.4. |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-14 | Revision B raises the clock by  | medium   | The M8 straps run at half   | Sign-off ir check of run-17 and |
|       | 4.2% on a frozen grid. On       |          | the pitch of the M9 straps  | of revision B on run-17's       |
|       | run-15's database the static    |          | (10.8 um), so current on    | database (run record of run 17) |
|       | drop on VDD was 2.88% at 1.08   |          | the thin M5 straps travels  |                                 |
|       | GHz and 2.96% with revision B's |          | at most 5.4 um to a stack.  |                                 |
|       | clock and workload, before its  |          | M9 and the feed points are  |                                 |
|       | Vt swaps add leakage.           |          | unchanged.                  |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-15 | The register clock skew at SS   | medium   | On the extracted routed     | make check-clocks in run-17     |
|       | was 47.2 ps against 30 ps       |          | database whole clock        |                                 |
|       | (run-15). The tree builder      |          | branches are swapped        |                                 |
|       | balances on estimated wires,    |          | between LVT, SLVT and RVT   |                                 |
|       | and routing adds 24 to 55 ps to |          | at their highest clock      |                                 |
|       | a branch by region, so no       |          | buffer until the spread no  |                                 |
|       | balance before routing holds.   |          | longer narrows. Branches    |                                 |
|       |                                 |          | that reach a macro keep     |                                 |
|       |                                 |          | their Vt.                   |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-16 | Revision B takes 37 ps from     | medium   | Revision A's repair after   | make path-reports               |
|       | every core path. On run-15's    |          | the tree and after global   | PATH_REVISION=revb and the      |
|       | database 514 endpoints missed   |          | routing aims at 40 ps of    | revision B rounds on run-17's   |
|       | 888.9 ps by up to 33.7 ps, with |          | setup slack at SS. Revision | database                        |
|       | 1,753 distinct cells on their   |          | A's limits are unchanged.   |                                 |
|       | worst paths, more than half of  |          |                             |                                 |
|       | the 4% that revision B may      |          |                             |                                 |
|       | touch.                          |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-17 | The block's timing models carry | medium   | None in the model, which    | make views-compare on run-19    |
|       | no OCV. write_timing_model      |          | the tool cannot derate. The | and run-20 (record of the       |
|       | leaves out the constraints'     |          | integration notes give the  | release run)                    |
|       | derates and takes an ideal edge |          | differences by interface,   |                                 |
|       | at the clock pin, so against    |          | and the chip's sign-off     |                                 |
|       | flat timing of the same ports   |          | times the block's ports     |                                 |
|       | the SS model of run-19 reads    |          | flat with the netlist and   |                                 |
|       | the core interfaces' inputs 14  |          | SPEF views.                 |                                 |
|       | to 19 ps better for setup and   |          |                             |                                 |
|       | 55 to 57 ps better for hold,    |          |                             |                                 |
|       | and the APB inputs 17 and 20 ps |          |                             |                                 |
|       | better.                         |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-18 | The abstract view covered every | medium   | The views stage cuts the    | make views in run-19 and run-20 |
|       | occupied layer over the whole   |          | block's routing blockages   | (the abstracts of the release   |
|       | outline, so it hid the keep-out |          | out of those layers' cover, | run)                            |
|       | on M1 to M3 from the chip.      |          | and fails when it finds     |                                 |
|       |                                 |          | none.                       |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-19 | The interfaces file holds the   | high     | Revision C's constraints    | sign-off sdc check of run-22;   |
|       | transport budget at 445 ps or   |          | set the transport delays to | make path-reports               |
|       | more, the half of revision B's  |          | 416.7 ps after sourcing the | PATH_REVISION=revc (run-21)     |
|       | period. Sourced unchanged for   |          | interfaces file. Revisions  |                                 |
|       | revision C, it gives the        |          | A's and B's constraints are |                                 |
|       | transport engine 53% of 833.3   |          | unchanged.                  |                                 |
|       | ps, not the 50% that the        |          |                             |                                 |
|       | limits give it.                 |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-20 | The worst paths of revision C   | high     | No register is cloned. The  | frozen and equiv checks of each |
|       | start at the response register  |          | rounds swap the register's  | round (make                     |
|       | ``u_context/cmd_context[1]``, a |          | Vt and size or swap the     | revc-round-checksN) and         |
|       | scan flop loaded from           |          | cells below it, and the     | check-revc (run-21, run-22)     |
|       | ``rsp_context[1]``. A clone     |          | sizing round keeps every    |                                 |
|       | would add a clock sink that the |          | register out. The project's |                                 |
|       | frozen tree rejects, leave the  |          | check fails on any register |                                 |
|       | scan chains and put more wire   |          | or clock-tree cell added or |                                 |
|       | on the port's half-cycle path.  |          | removed.                    |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-21 | A routed ECO round can take 42  | medium   | make signoff runs the       | make signoff order; run-23's    |
|       | GB of the machine's 47, and     |          | rounds of revisions B and C | routing of every signal net     |
|       | runs beside a sign-off run were |          | first and alone. The        | peaked at 40.8 GB, run alone;   |
|       | killed for memory. Two whole    |          | sign-off runs follow in     | three runs side by side lost    |
|       | sign-off runs side by side hold |          | waves, revision C alone,    | revision A's run to the kernel  |
|       | up to 36 GB, so three side by   |          | then revisions A and B side | in release 1.1's make signoff,  |
|       | side run out too.               |          | by side, each wave once 18  | and make release ran in waves   |
|       |                                 |          | GB are free for each run,   | (runs 25 to 27)                 |
|       |                                 |          | on pinned thread counts.    |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-22 | The specification took the      | medium   | The specification, the      | power and ir checks of run-19,  |
|       | macros at 29 mW, their          |          | integration notes and the   | run-20 and run-22               |
|       | specified power. Sign-off adds  |          | README give cell and macro  |                                 |
|       | that figure to the macros' own  |          | power apart and say that    |                                 |
|       | Liberty power (2.9 mW each,     |          | the drop counts the macros  |                                 |
|       | typical only), so revision A's  |          | twice and is an estimate on |                                 |
|       | 119.9 mW holds 84.0 mW of       |          | the safe side.              |                                 |
|       | macros and the drop counts them |          |                             |                                 |
|       | twice.                          |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+

Runs named ``test=...`` are runs of the testbench selected by plusargs. The
others are checks of the sign-off command or of the project's own scripts, and
their figures are kept in the run records.
