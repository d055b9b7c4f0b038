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
DR-10 to DR-12 from a second review of the revised plan. Each finding is listed
below with its failing case, its severity, the fix and the test or run that
covers it.

+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| ID    | Failing case                    | Severity | Fix, or reason for none     | Test or run                     |
+=======+=================================+==========+=============================+=================================+
| DR-1  | A context held for the round    | high     | The context is attached     | ``test=workload`` (``FIGURE     |
|       | trip plus about eight cycles    |          | when its first request is   | cycles_per_lookup``),           |
|       | allows 256 lookups per 1,031    |          | presented and released when | ``test=rt1023``,                |
|       | cycles at a 1,023-cycle round   |          | the first beat of its last  | ``test=directed_join``          |
|       | trip, one per 4.03 cycles,      |          | bucket is in R0, with a     | (reallocation in the cycle      |
|       | short of one per four.          |          | result-queue entry          | after release)                  |
|       |                                 |          | reserved. The new owner's   |                                 |
|       |                                 |          | key and record writes wait  |                                 |
|       |                                 |          | until after R2. The life is |                                 |
|       |                                 |          | the round trip plus 2       |                                 |
|       |                                 |          | cycles, one lookup per      |                                 |
|       |                                 |          | 4.004 cycles at 1,023.      |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-2  | With four comparators, join B   | high     | Lanes 2 and 3 and the       | every run on the                |
|       | starting two cycles after join  |          | record fields are copied    | ``SLOT_COMPARATORS`` = 4 build, |
|       | A reloads the stored-bucket     |          | into a select register at   | with joins every second beat in |
|       | register at the end of cycle 4  |          | the end of the second pass. | ``test=workload`` and           |
|       | while A still selects in cycle  |          |                             | ``test=directed_join``          |
|       | 5, so A returns B's pointer,    |          |                             |                                 |
|       | tag or bucket index.            |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-3  | A hopscotch key in an overflow  | high     | The hop-bit test applies to | ``test=directed_overflow`` (key |
|       | bucket fails the hop-bit test,  |          | the home bucket and its     | in overflow buckets 1, 2 and 3  |
|       | because the hop map covers only |          | successor only. Overflow    | of a hopscotch table)           |
|       | the home bucket and its         |          | slots match on valid bit    |                                 |
|       | successor, and reads as absent. |          | and key in both modes.      |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-4  | ``rst_n`` asserted at the pin   | high     | Both resets are asserted    | ``test=reset_alone`` (each      |
|       | drops ``lookup_ready`` about    |          | and released through        | reset alone in mid-traffic, an  |
|       | 340 ps before an edge on an     |          | two-stage synchronizers.    | access in the first cycle after |
|       | untimed path, inside the        |          | The port qualifiers enter   | release, no handshake while in  |
|       | neighbour's setup window, while |          | reset one edge before the   | reset)                          |
|       | the synchronous-reset logic     |          | rest.                       |                                 |
|       | resets at that edge. A lookup   |          |                             |                                 |
|       | can be handed to logic in       |          |                             |                                 |
|       | reset.                          |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-5  | A read accepted just before a   | high     | The transport engine        | ``test=reset_drain``            |
|       | core reset and answered after a |          | discards the outstanding    | (``DRAIN_BEATS``),              |
|       | fixed 1,024-cycle drain, a      |          | reads while ``rst_n`` is    | ``test=directed_errors``        |
|       | legal round trip of 1,100       |          | asserted, or answers each   | (``STRAY_BEATS``, later lookups |
|       | cycles, joins the first new     |          | read within 2,000 cycles,   | correct)                        |
|       | lookup on its context and       |          | as an integration           |                                 |
|       | corrupts every later lookup     |          | condition. ``DRAIN_CYCLES`` |                                 |
|       | there.                          |          | is 2,048. Stray beats are   |                                 |
|       |                                 |          | dropped and counted.        |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-6  | Case analysis on ``scan_en`` in | medium   | The flow's constraints      | sign-off slack in mode          |
|       | the flow's constraints hides    |          | leave ``scan_en`` and       | ``shift`` at FF after the first |
|       | either all scan-in hops, about  |          | ``scan_mode`` free. Only    | full pass, hold slack in the    |
|       | 2,200 hold buffers' worth, or   |          | the sign-off mode files set | run table                       |
|       | every clock-gated register from |          | them.                       |                                 |
|       | repair until sign-off.          |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-7  | A register behind a clock gate  | medium   | A clock gate whose          | sign-off ``gatesim`` from       |
|       | whose enable comes from logic   |          | registers carry a reset has | random and all-ones starts,     |
|       | in reset sees no reset edge, so |          | the synchronized reset in   | ``test=reset_length`` (every    |
|       | a descriptor or context state   |          | its enable.                 | descriptor and counter read     |
|       | keeps its power-up value.       |          |                             | after reset)                    |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-8  | A 50 ps advance of the macro    | medium   | The advance is set at FF,   | sign-off hold at FF at every    |
|       | clock, set at SS, is about 30   |          | at least 50 ps there and    | macro input in the first full   |
|       | ps at FF, where tree delay is   |          | about 85 ps at SS.          | pass, hold cells at macro       |
|       | about 0.59 of that at SS. Macro |          | Registers that drive macro  | inputs counted in the run table |
|       | input hold then has about 3 ps  |          | inputs are not SLVT.        |                                 |
|       | of slack over 4,500 inputs,     |          |                             |                                 |
|       | negative with SLVT drivers.     |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-9  | Sized on synthesized area, the  | medium   | Utilization is defined on   | ``scripts/check_floorplan.tcl`` |
|       | routed design with taps, clock  |          | the routed design. The cell | at every stage, failing the     |
|       | tree and repair cells reaches   |          | estimate grows to 7,800 um2 | final layout away from 52%,     |
|       | about 54% utilization against   |          | and the core to about 229   | outline and aspect held in CI   |
|       | the required 52%.               |          | by 298 um, and the outline  |                                 |
|       |                                 |          | is fixed at RTL freeze from |                                 |
|       |                                 |          | the first full pass.        |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-10 | Overflow reads are lost when    | high     | A context is released early | ``test=review_cases`` (four     |
|       | the request port stalls after   |          | only when its join also     | overflow misses behind a held   |
|       | early releases. With one        |          | reserves an overflow-queue  | request)                        |
|       | request held on ``req_``, the   |          | entry at R0, freed by a     |                                 |
|       | last buckets of four lookups    |          | final result or by the      |                                 |
|       | miss with nonzero overflow      |          | acceptance of the overflow  |                                 |
|       | pointers, and the fourth        |          | request. Otherwise the      |                                 |
|       | internal lookup has nowhere to  |          | context is held. The queue  |                                 |
|       | wait.                           |          | has an entry for every join |                                 |
|       |                                 |          | in flight.                  |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-11 | False miss when both candidates | high     | As a rule of the table      | ``test=review_cases`` (K in X's |
|       | have overflow chains. Key K is  |          | format, software stores an  | chain found, K only in Y's      |
|       | stored in the chain of          |          | overflowing key only in the | chain a miss)                   |
|       | candidate Y while candidate X   |          | chain of its candidate 0    |                                 |
|       | has none. X later gains a       |          | (home) bucket. The engine   |                                 |
|       | chain, the engine reads X's     |          | is unchanged, since the     |                                 |
|       | chain and misses K.             |          | rule is kept by the         |                                 |
|       |                                 |          | software that writes the    |                                 |
|       |                                 |          | tables.                     |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+
| DR-12 | Parked results saturate the     | high     | New lookups' record writes  | ``test=review_cases`` (150      |
|       | single-port record memory. 150  |          | take priority over parking  | back-to-back second buckets     |
|       | second buckets arrive back to   |          | writes, no new lookup is    | behind a full result queue)     |
|       | back with the result queue full |          | presented while a parking   |                                 |
|       | while new lookups enter, which  |          | write waits, and the        |                                 |
|       | asks 1.25 accesses a cycle. A   |          | parking queue holds the     |                                 |
|       | new lookup's record write is    |          | writes already queued.      |                                 |
|       | delayed past its own join,      |          |                             |                                 |
|       | which reads the previous        |          |                             |                                 |
|       | owner's tag, or parking writes  |          |                             |                                 |
|       | pile up.                        |          |                             |                                 |
+-------+---------------------------------+----------+-----------------------------+---------------------------------+

Runs named ``test=...`` are runs of the testbench selected by plusargs. The
others are checks of the sign-off command or of the project's own scripts, and
their figures are kept in the run records.
