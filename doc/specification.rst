..
   =============================================================================
   specification.rst
   Design, floorplan and clocking of Natrolite-HPE
   =============================================================================

###########################
Natrolite-HPE Specification
###########################

=========
1  Design
=========

Natrolite-HPE is the remote hash-table probe engine of a key-value RDMA NIC.
It takes a lookup (128-bit key, 3-bit table ID, 16-bit tag), computes two
seeded CRC-32C hashes of the key and reads two 128-byte buckets through the
NIC's transport engine. When both buckets have arrived it compares the key with
their eight slots and returns hit, item pointer and slot. When neither bucket
holds the key, the engine follows the overflow chain for up to three further
reads. Eight table descriptors and the counters are reached over APB.

The block is one flat level, ``natrolite_hpe``, in the ASAP7 PDK. Its main
figures are listed below.

==================  ================================================================================
Item                Value
==================  ================================================================================
Core clock ``clk``  1.08 GHz (925.9 ps)
APB clock ``pclk``  100 MHz, asynchronous to ``clk``
Standard cells      about 50,000 (estimate)
SRAM macros         16 ``fakeram7_64x256`` and 2 ``fakeram_256x128``
Contexts            256
Throughput          one lookup per 4 cycles without overflow reads (section 2.4)
Latency             5 cycles from the response register to the result register, 6 with 4 comparators
Core outline        about 229 by 298 um at 52% utilization (section 8)
Routing layers      signals on M1 to M7, power grid on M8 and M9
==================  ================================================================================

The design has two parameters. ``SLOT_COMPARATORS`` sets the number of 128-bit
key comparators in the join (8, or 4 at a lower area with the same throughput).
``DRAIN_CYCLES`` sets the length of the drain window after a core reset
(default 2,048 cycles).

The ports, the bucket format at bit level, the result fields and the registers
are given in the Natrolite-HPE Interface document, which is the reference for
verification. This document gives the design, its floorplan and its clocking.

============
2  Operation
============

2.1  Lookup
-----------

A lookup is accepted when ``lookup_valid`` and ``lookup_ready`` are high at a
rising edge of ``clk``. The lookup register (L0) selects the descriptor of the
lookup's table. Two pipeline stages (L1 and L2) compute the hashes ``h0`` and
``h1`` with the table's two seeds. L3 forms two bucket indexes and their byte
addresses. In a cuckoo table the candidates are ``h0 & mask`` and
``h1 & mask``. In a hopscotch table candidate 0 is the home bucket
``h0 & mask`` and candidate 1 is its successor ``(index0 + 1) & mask``.

L4 attaches a free context to the lookup, writes the key and the lookup's
record into the key and record memories at the context's row, and presents the
two reads on ``req_``. Both carry the context number, and the candidate bit
tells them apart.

2.2  Join
---------

Each bucket returns as two 512-bit beats in consecutive cycles. Buckets can
arrive in any order. The first bucket of a context to arrive is written into
the bucket memory at the context's row. When the second arrives, the stored
bucket is read back and the key is compared with all eight slots, four of the
stored bucket and four of the arriving one. The lowest matching slot wins, and
candidate 0 wins over candidate 1. A hit returns the slot's item pointer.

2.3  Overflow chain
-------------------

When neither candidate holds the key, the engine reads the bucket named by
candidate 0's overflow pointer, or by candidate 1's if candidate 0's is zero.
If both pointers are zero, the result is a miss. An overflow bucket is compared
alone as it arrives and is not stored. A miss in it with a nonzero pointer
causes the next overflow read. At most three overflow buckets are read. If
the third misses and its pointer is not zero, the result is a miss with status
``HOP_LIMIT``.

2.4  Contexts and throughput
----------------------------

A lookup holds one of the 256 contexts from the cycle in which its first
request is presented until the cycle in which the first beat of its last bucket
is in the response register (R0). The context can be attached again in the
next cycle. The round trip T is counted from a request's acceptance to its
first beat on ``rsp_``, and is at least 8 cycles. With the two requests
accepted in consecutive cycles and the beat held one cycle in R0, a context's
life is T + 2 cycles.

The response port carries four beats per lookup, so it limits the rate to one
lookup per four cycles. The contexts limit it to 256 lookups per T + 2 cycles.
The sustained rate without overflow reads is therefore
max(4, (T + 2) / 256) cycles per lookup, as tabulated below.

+---------------------+----------------------+--------------------------+--------------------------+
| Round trip T        | Context life         | Limit by contexts        | Rate (cycles per lookup) |
| (cycles)            | (cycles)             | (cycles per lookup)      |                          |
+=====================+======================+==========================+==========================+
| 8                   | 10                   | 0.039                    | 4.000                    |
+---------------------+----------------------+--------------------------+--------------------------+
| 1,000               | 1,002                | 3.914                    | 4.000                    |
+---------------------+----------------------+--------------------------+--------------------------+
| 1,022               | 1,024                | 4.000                    | 4.000                    |
+---------------------+----------------------+--------------------------+--------------------------+
| 1,023               | 1,025                | 4.004                    | 4.004                    |
+---------------------+----------------------+--------------------------+--------------------------+

The rate of one lookup per four cycles holds up to a round trip of 1,022
cycles. At 1,023 cycles it is 4.004 cycles per lookup, 0.1% short of the
specification's bound for round trips under 1,024 cycles.

The other resources have room to spare. A lookup takes two request cycles, one
join (a join can start every second cycle), three bucket memory accesses (two
writes and one read) and one key and record write and read.

A context is released this early only when the join reserves at R0 an entry in
the result queue and an entry in the overflow queue. The result, or the
overflow read that follows a miss, then has a place to wait after the context
is gone. Without both reservations the context is held until its result or its
overflow request has left.

2.5  Stalls and parking
-----------------------

``rsp_`` is never refused, and no queue can overflow whatever ``result_ready``
and ``req_ready`` do. When ``result_ready`` stays low, results fill the result
queue and later joins cannot reserve an entry, so their contexts are held. A
result of a held context that the queue cannot take is parked in the context's
record, with a bit in a 256-bit pending map. A parked result leaves through the
result queue before its context is freed.

When ``req_ready`` stays low, requests wait in ``hpe_issue``. An overflow read
after an early release re-enters ``hpe_issue`` as an internal lookup, carrying
key, tag, table, hop count and the overflow bucket's index. It attaches a new
context ahead of external lookups, and its overflow-queue entry was reserved at
R0. A held context continues its chain in place, and an overflow read of a held
context that the request port cannot take is parked in its record like a
result. When no context is free, ``lookup_ready`` falls.

The record memory has a single port. R2 reads of the join take it first, the
record writes of new lookups second and parking writes last. No new lookup is
presented while a parking write waits, and the parking queue holds the writes
already queued. The depths of the control queues are given in the interface
document.

2.6  Disabled tables and stray beats
------------------------------------

A lookup to a disabled table sends no read and returns a miss with status
``DISABLED``. A beat for an idle context, or for a candidate that has no
outstanding read on its context, is dropped and counted in ``STRAY_BEATS``.

================================
3  Bucket format and match rules
================================

3.1  Bucket layout
------------------

A bucket holds four slots, each with a 16-byte key and an 8-byte item pointer,
a hop/valid word and an overflow pointer. It is laid out so that all four keys
arrive in the first beat. The table gives the layout by beat and by lane of the
bucket memory.

=========  ====  ====  ===================================================
Bytes      Beat  Lane  Contents
=========  ====  ====  ===================================================
0 to 31    0     0     keys of slots 0 and 1
32 to 63   0     1     keys of slots 2 and 3
64 to 95   1     2     item pointers of slots 0 to 3
96 to 127  1     3     hop/valid word, overflow pointer, 16 reserved bytes
=========  ====  ====  ===================================================

The hop/valid word holds a valid bit for each slot and, in a hopscotch home
bucket, an 8-bit hop map over the home bucket and its successor. The overflow
pointer holds the index of the next bucket of the chain in the same table, and
zero means none.

3.2  Match rules
----------------

A slot matches when its valid bit is set and its key equals the lookup key in
all 128 bits. In a hopscotch table a slot of the home bucket or its successor
must also have its bit set in the home bucket's hop map. The successor's own
hop map is ignored. A slot of an overflow bucket matches on valid bit and key
alone, in both modes, because the hop map covers only the home bucket and its
successor.

Software must store a key that overflows only in the chain of its candidate 0
bucket, which is the home bucket in hopscotch mode. The engine reads candidate
1's chain only when candidate 0 has none, so a key kept in candidate 1's chain
would be missed once candidate 0 gains a chain. This is a rule of the table
format, and the engine does not check it.

3.3  Result fields
------------------

A result carries hit, slot, item pointer, bucket index, hop count, status and
the lookup's tag. A hit in a candidate bucket gives slot 4c + s for candidate c
and slot s. A hit in an overflow bucket gives its slot s and its number in the
chain as the hop count. The bucket index is the index of the bucket that
decided the result. The full table of cases is in the Natrolite-HPE Interface,
section 5.3.

========
4  Units
========

Each unit is a module in its own file. The table gives each unit's job and its
first size estimate in cells. The last column is entered from the first
synthesis, whose figures then replace the estimates.

+----------------------+---------------------------------------------------+----------+------------+
| Unit                 | Job                                               | Estimate | First      |
|                      |                                                   |          | synthesis  |
+======================+===================================================+==========+============+
| ``hpe_hash``         | two seeded CRC-32C hashes of the key in two       | 6,000    | not yet    |
|                      | stages                                            |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_addr``         | lookup register, descriptor select, bucket        | 2,500    | not yet    |
|                      | indexes and addresses                             |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_issue``        | context allocation, record write, request queue,  | 5,000    | not yet    |
|                      | overflow requests, ``req_`` port                  |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_context``      | arrived flag, outstanding reads, hop count and    | 4,000    | not yet    |
|                      | state of 256 contexts                             |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_bucket_store`` | 16 bucket macros, bank command and write data     | 9,000    | not yet    |
|                      | registers, gather mux                             |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_key_store``    | key and record memories and their arbitration     | 1,500    | not yet    |
|                      |                                                   |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_join``         | key comparators, match select, overflow decision  | 7,000    | not yet    |
|                      |                                                   |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_result``       | result queue, parked results, result register,    | 2,500    | not yet    |
|                      | ``result_`` port                                  |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_regs``         | table descriptors, counters, core side of the APB | 4,000    | not yet    |
|                      | crossing                                          |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| ``hpe_apb``          | APB slave and the APB side of the crossing        | 600      | not yet    |
|                      |                                                   |          | run        |
+----------------------+---------------------------------------------------+----------+------------+
| wrappers             | ``hpe_sram_64x256``, ``hpe_sram_256x128``,        |          | not yet    |
|                      | ``hpe_clock_gate``, ``hpe_sync``,                 |          | run        |
|                      | ``hpe_reset_sync``                                |          |            |
+----------------------+---------------------------------------------------+----------+------------+
| total                |                                                   | 42,100   | not yet    |
|                      |                                                   |          | run        |
+----------------------+---------------------------------------------------+----------+------------+

Clock tree buffers, scan flip-flops and hold repair are expected to bring the
total to about 50,000 cells. With ``SLOT_COMPARATORS`` = 4 the join compares the
eight slots in two passes and keeps four comparators instead of eight.

============
5  Pipelines
============

5.1  Lookup pipeline
--------------------

The lookup path has no latency target. Its stages are elastic, so a stage loads
a new word when it is empty or when the next stage takes its word. The stages
are listed below.

=====  =============  ==========================================================
Stage  Unit           Work
=====  =============  ==========================================================
L0     ``hpe_addr``   lookup register, descriptor select
L1     ``hpe_hash``   first half of both CRC-32C trees
L2     ``hpe_hash``   second half of both CRC-32C trees
L3     ``hpe_addr``   bucket indexes and 64-bit addresses
L4     ``hpe_issue``  context allocation, key and record write, the two requests
=====  =============  ==========================================================

Internal lookups for overflow reads join at L4 ahead of external lookups. Their
address is formed there from the table's base and the overflow index.

5.2  Response pipeline
----------------------

The response register (R0) captures each beat at the east edge. The path from
R0 to the result register takes five cycles without contention. Each stage is
named after the register that ends it, as listed below.

+-------+-----------------------+------------------------------------------------------------------+
| Stage | Unit                  | Work                                                             |
+=======+=======================+==================================================================+
| R0    | ``hpe_context``       | response register, test and set of the arrived flag, write or    |
|       |                       | read, release decision                                           |
+-------+-----------------------+------------------------------------------------------------------+
| R1    | ``hpe_bucket_store``, | bank command and write data registers beside the macros, key and |
|       | ``hpe_key_store``     | record read slot                                                 |
+-------+-----------------------+------------------------------------------------------------------+
| R2    | macros                | bucket memory write or read, key and record read                 |
+-------+-----------------------+------------------------------------------------------------------+
| R3    | ``hpe_join``          | 4:1 bank gather into the stored-bucket register, key and record  |
|       |                       | registers                                                        |
+-------+-----------------------+------------------------------------------------------------------+
| R4    | ``hpe_join``          | eight comparators into the match vector register                 |
+-------+-----------------------+------------------------------------------------------------------+
| R5    | ``hpe_result``        | slot select and pointer mux into the result register on          |
|       |                       | ``result_``                                                      |
+-------+-----------------------+------------------------------------------------------------------+

The join captures the arriving bucket's beats at R0 and R0 + 1, so they need no
memory access. Seen at the ports with the result port free and ready,
``result_valid`` is high at the sixth rising edge after the edge that samples
the second bucket's first beat on ``rsp_``, at the latest.

With ``SLOT_COMPARATORS`` = 4 the comparison takes two passes and the result
register moves to R6, as listed below. A join that starts two cycles later
reloads the stored-bucket register on the edge that ends this join's second
pass, while this join still needs the pointers for its select. Lanes 2 and 3
and the record fields are therefore copied into a select register on that
edge.

+-------+----------------+-------------------------------------------------------------------------+
| Stage | Unit           | Work with 4 comparators                                                 |
+=======+================+=========================================================================+
| R3    | ``hpe_join``   | 4:1 bank gather into the stored-bucket register, key and record         |
|       |                | registers                                                               |
+-------+----------------+-------------------------------------------------------------------------+
| R4    | ``hpe_join``   | first pass over four slots into the partial match register              |
+-------+----------------+-------------------------------------------------------------------------+
| R5    | ``hpe_join``   | second pass into the match vector, lanes 2 and 3 and record fields into |
|       |                | the select register                                                     |
+-------+----------------+-------------------------------------------------------------------------+
| R6    | ``hpe_result`` | slot select and pointer mux into the result register                    |
+-------+----------------+-------------------------------------------------------------------------+

5.3  Ordering rules
-------------------

The pipeline relies on the following rules.

- The arrived-flag test and update takes one cycle, so two buckets of one
  context on consecutive beats are joined once.
- Bucket memory reads and writes leave R1 in arrival order. A bucket written on
  beats t and t + 1 is read correctly by a second bucket whose first beat is at
  t + 2.
- A context released at R0 can be attached in the next cycle while its last
  join is still in R1 to R5. The new owner's key and record writes wait in the
  write queue until after the old owner's R2 reads, and the new owner's
  responses cannot arrive before the 8-cycle minimum round trip.
- R0's key and record reads have priority over the writes in the R1 slot.

===========
6  Memories
===========

All 18 macros are the fakeram views of the PDK. The organisation of each memory
is given below.

+---------------+---------------------+-------+----------------------------------------------------+
| Memory        | Macro               | Count | Organisation                                       |
+===============+=====================+=======+====================================================+
| bucket memory | ``fakeram7_64x256`` | 16    | bank = context[7:6], row = context[5:0], lane =    |
|               |                     |       | 256-bit quarter of the bucket                      |
+---------------+---------------------+-------+----------------------------------------------------+
| key memory    | ``fakeram_256x128`` | 1     | the lookup key, row = context                      |
+---------------+---------------------+-------+----------------------------------------------------+
| record memory | ``fakeram_256x128`` | 1     | the lookup's record, row = context                 |
+---------------+---------------------+-------+----------------------------------------------------+

The bucket memory holds one 128-byte bucket for each of 256 contexts (32 KiB).
A first bucket's beat 0 writes lanes 0 and 1 of its bank and beat 1 writes lanes
2 and 3. A join reads all four lanes of one bank. The macros have no write
mask, so a lane is always written whole.

The macros' Liberty covers only the typical corner. Its clock-to-output delay is
218 ps, and its setup and hold are 50 ps at each input. These figures are
estimates, and a 10% derate on the macros (240 ps clock to output) is applied
in all timing runs.

The record word is written when a context is attached. Its fields are listed
below.

======  ===========================================================
Bits    Field
======  ===========================================================
15:0    tag
18:16   table
19      hopscotch mode
20      overflow read (the context reads one overflow bucket)
22:21   hop number of an overflow read (1 to 3)
54:23   index0, or the overflow bucket's index for an overflow read
86:55   index1
127:87  parked result or parked overflow read
======  ===========================================================

===========================
7  Clocks, modes and resets
===========================

7.1  Clocks and modes
---------------------

The design has two clocks and two modes, named below as in the constraints and
the specification's limits.

========  ========  ==============================  ==============
Clock     Port      Mode ``func``                   Mode ``shift``
========  ========  ==============================  ==============
``clk``   ``clk``   925.9 ps                        10 ns
``pclk``  ``pclk``  10 ns, asynchronous to ``clk``  10 ns
========  ========  ==============================  ==============

Uncertainty is 28 ps for setup and 8 ps for hold on both clocks. OCV is 5% on
cells and nets. In ``shift`` the ports ``scan_en`` and ``scan_mode`` are 1 by
case analysis, and in ``func`` both are 0. The flow's constraints leave
both free, so that placement, clock tree synthesis and hold repair see the
shift and functional paths together. Only the sign-off mode files set them.

All registers and counters live in the ``clk`` domain. The ``pclk`` domain
holds only the APB slave. Register accesses cross in a four-phase
request/acknowledge handshake, whose address and data are held stable while the
request is up. Each direction passes through a two-stage synchronizer
(``hpe_sync``). The raw ``rst_n`` also reaches the ``pclk`` domain through an
``hpe_sync``, so that an APB access can see a core reset.

7.2  Resets
-----------

Each reset is synchronized by a two-stage synchronizer (``hpe_reset_sync``) in
its own domain. Its port reset drives the flip-flops that qualify
``lookup_ready``, ``result_valid``, ``req_valid`` and ``apb_pready``, and is
asserted one edge before the logic reset and released with it. No port can
therefore accept a transfer while the logic behind it is in reset. Functional
flip-flops use synchronous reset, or none in pure datapath registers, so that
each one can become a scan flip-flop. A clock gate whose registers carry a
reset has the logic reset in its enable. In ``scan_mode`` the synchronizers are
bypassed and both resets follow their pins.

The effect of each reset is given below.

+-------------+------------------------------------------------------------------------------------+
| Reset       | Effect                                                                             |
+=============+====================================================================================+
| ``rst_n``   | The ``clk`` domain is reset. ``lookup_ready``, ``result_valid`` and ``req_valid``  |
| alone       | are low and beats on ``rsp_`` are ignored. Lookups in flight are discarded without |
|             | a result. Descriptors and counters are cleared, so every table is disabled. The    |
|             | APB side sees the reset and completes any access with ``apb_pslverr`` and no       |
|             | effect, including one whose crossing was in flight. After release the drain window |
|             | follows (section 7.4).                                                             |
+-------------+------------------------------------------------------------------------------------+
| ``presetn`` | The APB side returns to idle and ``apb_pready`` is low. Lookups continue. A        |
| alone       | crossing already seen by the ``clk`` side is completed there but not reported, and |
|             | the next access waits until the handshake is idle.                                 |
+-------------+------------------------------------------------------------------------------------+
| both        | Both of the above. The two resets can be asserted and released in any order.       |
+-------------+------------------------------------------------------------------------------------+

7.3  Minimum reset lengths
--------------------------

Each synchronizer is a shift register of the pin's level, so the synchronized
reset lasts as long as the pin was seen low and follows it by two or three
edges. A pin must be low across two edges of its clock to be captured at one
of them, because the first edge can fall in the capture flip-flop's setup
window. The core reset must also be seen in the ``pclk`` domain early enough
for the APB side to abort a crossing. The APB side must lower its request
before the ``clk`` side leaves reset, or the ``clk`` side would take the held
request as a new access. The derivation is given below.

+-------------+-----------------------------------------------------------+----------+-------------+
| Reset       | Must reach                                                | Edges    | Minimum     |
|             |                                                           | needed   | length      |
+=============+===========================================================+==========+=============+
| ``rst_n``   | the ``clk`` logic, which needs one capture, after which   | 2        | 8 ``clk``   |
|             | the synchronizer puts the port qualifiers into reset one  | ``clk``  | cycles      |
|             | edge ahead of the logic                                   |          |             |
+-------------+-----------------------------------------------------------+----------+-------------+
| ``rst_n``   | the APB side of a crossing, through a capture in the      | 4        | 4 ``pclk``  |
|             | first stage of ``hpe_sync``, the second stage and one     | ``pclk`` | cycles (40  |
|             | edge that abandons the access and lowers the request      |          | ns)         |
+-------------+-----------------------------------------------------------+----------+-------------+
| ``presetn`` | the ``pclk`` logic, which needs one capture as the        | 2        | 4 ``pclk``  |
|             | ``clk`` logic does                                        | ``pclk`` | cycles (40  |
|             |                                                           |          | ns)         |
+-------------+-----------------------------------------------------------+----------+-------------+

``rst_n`` must be low for the longer of its two figures, which is 40 ns at
100 MHz. The ``clk`` side leaves reset three edges after the pin rises, which
gives the lowered request about 2.8 ns to reach its synchronizer. The figures of
8 ``clk`` cycles and of 4 ``pclk`` cycles for ``presetn`` leave margin over the
two edges that capture needs.

7.4  Drain window and the transport engine's condition
------------------------------------------------------

A response to a read sent before a core reset must not join a lookup accepted
after it. The transport engine must therefore discard this engine's outstanding
reads while ``rst_n`` is asserted, or answer each read within 2,000 cycles of
accepting it. After ``rst_n`` is released ``lookup_ready`` stays low for
``DRAIN_CYCLES`` cycles, and the beats in that window are dropped and counted
in ``DRAIN_BEATS``. APB works normally in the window, so the tables can be
programmed.

A read accepted at cycle a is answered by cycle a + 2,001 at the latest
(beat 1). The core reset lasts at least 8 cycles and the window starts when the
logic reset ends, so it ends after cycle a + 2,056. The default of 2,048 cycles
therefore leaves at least 55 cycles of margin. No context is attached in the
window, so a beat that arrives after it is joined only when it belongs to a
context attached after the window.

============
8  Floorplan
============

8.1  Outline
------------

Utilization is the area of the routed design's standard cells (taps, clock tree
and repair cells included, fill and decap excluded) and macros, over the core
area less the keep-out. The outline is derived below from the first estimate.
It is redone after the first synthesis and fixed at RTL freeze from the first
full pass.

================================================  =================================================
Item                                              Value
================================================  =================================================
bucket macros                                     16 x 33.25 x 46.8 um = 24,898 um2
key and record macros                             2 x 16.72 x 84.0 um = 2,809 um2
macros                                            27,707 um2
standard cells after scan, clock tree and repair  7,800 um2 (estimate)
core area at 52% utilization                      35,507 / 0.52 + 400 (keep-out) = 68,683 um2
width and height at 1.3:1                         229.9 by 298.8 um
outline taken                                     229 by 298 um, aspect 1.30, 52.3% on the estimate
================================================  =================================================

The height fits two bank rows of two macros each (4 x 46.8 = 187.2 um) and a
middle band of 110.8 um for the join, the I/O logic and the keep-out.

8.2  Regions
------------

The regions are placed as listed below, in core coordinates with the origin at
the south-west corner.

+-------------+--------------+---------------+-----------------------------------------------------+
| Region      | x (um)       | y (um)        | Contents                                            |
+=============+==============+===============+=====================================================+
| north bank  | 38 to 219    | 204.4 to 298  | banks 0 (outer) and 1 (inner)                       |
| row         |              |               |                                                     |
+-------------+--------------+---------------+-----------------------------------------------------+
| south bank  | 38 to 219    | 0 to 93.6     | banks 3 (outer) and 2 (inner)                       |
| row         |              |               |                                                     |
+-------------+--------------+---------------+-----------------------------------------------------+
| channel A   | 71.25 to     | both bank     | pins of lanes 0 and 2, write data from              |
|             | 95.25        | rows          | ``rsp_data[255:0]``, 2:1 bank mux                   |
+-------------+--------------+---------------+-----------------------------------------------------+
| channel B   | 161.75 to    | both bank     | pins of lanes 1 and 3, write data from              |
|             | 185.75       | rows          | ``rsp_data[511:256]``, 2:1 bank mux                 |
+-------------+--------------+---------------+-----------------------------------------------------+
| key memory  | 2 to 18.72   | 209 to 293    | pins east, facing the west strip channel            |
+-------------+--------------+---------------+-----------------------------------------------------+
| record      | 2 to 18.72   | 5 to 89       | pins east, facing the west strip channel            |
| memory      |              |               |                                                     |
+-------------+--------------+---------------+-----------------------------------------------------+
| west band   | 0 to 65      | 93.6 to 204.4 | lookup and result I/O, hash, addresses, request     |
|             |              |               | issue, registers                                    |
+-------------+--------------+---------------+-----------------------------------------------------+
| keep-out    | 66.3 to 86.3 | 139 to 159    | process and thermal monitor                         |
+-------------+--------------+---------------+-----------------------------------------------------+
| join        | 89 to 162    | 93.6 to 204.4 | gather, stored-bucket register, comparators, select |
+-------------+--------------+---------------+-----------------------------------------------------+
| east band   | 162 to 229   | 93.6 to 204.4 | response register, context state, bank commands,    |
|             |              |               | request port                                        |
+-------------+--------------+---------------+-----------------------------------------------------+

In each bank row the lane columns are, from west to east, lane 0 (pins east),
channel A, lane 2 (pins west), lane 1 (pins east), channel B and lane 3 (pins
west). The macros' pins are on one vertical edge, with the read data in the
lower quarter. The north row keeps that orientation and the south row is
flipped north to south, so the read pins of both rows face the middle band. The
macros are placed by a script that finds them by master and instance name.

8.3  Keep-out
-------------

The keep-out is 20 by 20 um for the die's process and thermal monitor. It is
centred one third of the die width from the west edge and half way up, which is
(76.3, 149) um on a 229 by 298 um die. The die figures above assume no core
margin. A margin moves the centre in core coordinates, and the floorplan script
computes it from the die outline. The keep-out holds a hard placement blockage
and routing blockages on M1 to M3. The M1 and M2 rails stop at its edges, and
wires on M4 and above may cross it.

8.4  Pins
---------

Pins are placed by interface on their edges. The counts below show that the
busiest edge, the east edge, has a mean pitch of 0.5 um.

==========  ============================================  ====  ================  ===============
Edge        Interfaces                                    Pins  Edge length (um)  Mean pitch (um)
==========  ============================================  ====  ================  ===============
west        ``lookup_``, ``result_``, ``clk``, ``rst_n``  273   298               1.09
east        ``req_``, ``rsp_``                            598   298               0.50
north       ``apb_``, ``pclk``, ``presetn``               83    229               2.76
south-west  ``scan_``                                     36
==========  ============================================  ====  ================  ===============

================================
9  Power grid and static IR drop
================================

Signals are routed on M1 to M7 and the grid's mesh is on M8 and M9. The rails
are on M1 and M2. Vertical M5 straps pick up the rails and the macros' M4 power
pins, and reach M8 through via stacks. M6 and M7 carry no grid straps, so they
stay free for the wide east-west and north-south buses.

The static drop is held to 3% per rail at SS, which is 18.9 mV on each of VDD
and VSS at 0.63 V. The macros are taken at their specified power, 1.5 mW for
each bucket macro and 2.5 mW for each key or record macro, which is 29 mW in
all. The standard cells are taken at the power of the sustained workload run.
The block is a single level, so the whole budget applies to its grid. The
drop is analysed with feed points every 50 um along the M9 straps, which chip
integration must confirm.

==============
10  Clock tree
==============

The clock enters on the west edge and runs on a trunk to the centre of the
die, where the tree fans out to the bands, the four channel segments (A and B
in each bank row) and the west strips.

The macros are clocked ahead of the registers, so that their 50 ps input hold
is met without delay chains. Hold is decided at FF, where the tree is fastest,
so the clock advance of the macros is set there to at least 50 ps. Tree cell
delay at FF is about 0.59 of that at SS, so the advance is about 85 ps at SS.
The registers that drive macro inputs give those 85 ps out of their setup
budget, which leaves 925.9 - 28 - 85 - 50 = 763 ps for clock to output and
wire. This is an estimate, since the macro setup comes from the typical-only
Liberty. These registers are placed beside the macro pins and are not SLVT. The
macro outputs gain the same advance on the gather path. Skew among registers is
held to 30 ps at SS.

===========
11  Budgets
===========

The design is held to the budgets below. The first seven are the
specification's and the others follow from this design.

+----------------------------------------+---------------------------------------------------------+
| Budget                                 | Value                                                   |
+========================================+=========================================================+
| setup at SS, hold at SS and FF, both   | slack at least 0 with 28 ps and 8 ps uncertainty and 5% |
| modes                                  | OCV                                                     |
+----------------------------------------+---------------------------------------------------------+
| utilization of the routed design       | 52%                                                     |
+----------------------------------------+---------------------------------------------------------+
| response register to result port       | at most 6 cycles without contention                     |
+----------------------------------------+---------------------------------------------------------+
| arrived-flag test and update           | 1 cycle                                                 |
+----------------------------------------+---------------------------------------------------------+
| throughput without overflow reads      | one lookup per 4 cycles for round trips under 1,024     |
|                                        | cycles                                                  |
+----------------------------------------+---------------------------------------------------------+
| static IR drop at SS                   | 3% per rail                                             |
+----------------------------------------+---------------------------------------------------------+
| SLVT share                             | at most 25% of cells, held to 15% at 1.08 GHz to leave  |
|                                        | room for revision B                                     |
+----------------------------------------+---------------------------------------------------------+
| context life                           | round trip plus 2 cycles (one lookup per 4.004 cycles   |
|                                        | at a constant 1,023)                                    |
+----------------------------------------+---------------------------------------------------------+
| endpoints with less than 37 ps of      | few enough for the revision B ECO to touch at most 4%   |
| setup slack at 1.08 GHz                | of instances                                            |
+----------------------------------------+---------------------------------------------------------+
| clock advance of the macros at FF      | at least 50 ps (about 85 ps at SS)                      |
+----------------------------------------+---------------------------------------------------------+
| register skew at SS                    | 30 ps                                                   |
+----------------------------------------+---------------------------------------------------------+
| hold cells at macro inputs             | none                                                    |
+----------------------------------------+---------------------------------------------------------+
| scan                                   | 16 chains in ``clk`` balanced within one flip-flop, and |
|                                        | one chain in ``pclk``                                   |
+----------------------------------------+---------------------------------------------------------+

The 37 ps figure is the difference between the two periods,
925.9 - 888.9 ps. An endpoint with less slack than that at 1.08 GHz needs work
at 1.125 GHz.

==============
12  Revision B
==============

Revision B runs the same block at 1.125 GHz (888.9 ps) by timing ECO rounds on
the routed revision A database. The RTL, netlist function, outline, pins,
macros, keep-out, power grid and clock tree structure stay frozen. The rounds
may resize cells, swap their Vt, and insert or move standard cells. Their
figures are given below.

=====================================  ===========================  ==========================
Item                                   Revision A                   Revision B
=====================================  ===========================  ==========================
core clock                             1.08 GHz (925.9 ps)          1.125 GHz (888.9 ps)
``lookup_`` and ``result_`` I/O delay  40% (370 ps)                 40% (355 ps)
``req_`` and ``rsp_`` I/O delay        50% (463 ps)                 50% (445 ps)
setup uncertainty                      28 ps                        27 ps
SLVT share                             at most 25% (15% by design)  at most 25%
instances touched                                                   at most 4% over all rounds
=====================================  ===========================  ==========================

Each round is proved equivalent to the frozen netlist and signed off under its
own configuration, ``natrolite_hpe_revb``, with the same limits. Each round's
WNS, TNS and count of touched instances are recorded.

===========================
13  Protocol model findings
===========================

The findings of the protocol models, and the decisions they fixed, are entered
here when the models have run.

=====================
14  Verification plan
=====================

14.1  Testbench
---------------

The self-checking top-level testbench is written from this specification and
the interface document. A reference model computes each expected result from
the same table image that the bench's transport model serves, and results are
matched by tag. All runs also check, at the ports, the result latency of
section 5.2, the stability of valid/ready payloads, that each request address
is a bucket of the lookup's table, and the number of requests per context. The
runs are listed below.

+----------------------------+---------------------------------------------------------------------+
| Run                        | Contents                                                            |
+============================+=====================================================================+
| ``test=workload``          | Sustained lookups on cuckoo and hopscotch tables, round trips from  |
|                            | 8 to 1,000 cycles, results taken at once. Reports ``FIGURE          |
|                            | cycles_per_lookup`` and gives the activity for power.               |
+----------------------------+---------------------------------------------------------------------+
| ``test=rt1023``            | Constant round trip of 1,023 cycles. Reports ``FIGURE               |
|                            | rt1023_cycles_per_lookup``.                                         |
+----------------------------+---------------------------------------------------------------------+
| ``test=directed_join``     | Two buckets of one context on consecutive beats, interleaved        |
|                            | contexts, a context reallocated in the cycle after its release.     |
+----------------------------+---------------------------------------------------------------------+
| ``test=directed_overflow`` | Chains of one to three reads, the hop limit, hopscotch keys in      |
|                            | overflow buckets 1, 2 and 3.                                        |
+----------------------------+---------------------------------------------------------------------+
| ``test=directed_stall``    | Long ``req_ready`` and ``result_ready`` stalls with parking.        |
+----------------------------+---------------------------------------------------------------------+
| ``test=directed_errors``   | Stray beats, a disabled table, all registers and counters, unmapped |
|                            | addresses and writes to read-only registers.                        |
+----------------------------+---------------------------------------------------------------------+
| ``test=reset_alone``       | Each reset alone in mid-traffic, and an access in the first cycle   |
|                            | after each reset ends.                                              |
+----------------------------+---------------------------------------------------------------------+
| ``test=reset_length``      | Resets at their minimum length, alone and together, from a random   |
|                            | start, swept across an APB crossing, and all registers read after   |
|                            | reset.                                                              |
+----------------------------+---------------------------------------------------------------------+
| ``test=reset_drain``       | A core reset with responses during and after the drain window.      |
+----------------------------+---------------------------------------------------------------------+
| ``test=review_cases``      | The three cases of the second review of the plan (DR-10 to DR-12 of |
|                            | the Natrolite-HPE Design Review).                                   |
+----------------------------+---------------------------------------------------------------------+

The whole bench also runs on a build with ``SLOT_COMPARATORS`` = 4, where the
latency check allows one more cycle.

14.2  Project checks
--------------------

The sign-off command checks the testbench on the RTL and the netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners, the electrical limits, the layout, the power grid and
static IR drop, DRC and LVS. The project's own checks cover the rest, as listed
below.

+---------------------+----------------------------------------------------------------------------+
| Check               | What it holds                                                              |
+=====================+============================================================================+
| scan shift          | a pattern shifted through each of the 17 chains                            |
| simulation          |                                                                            |
+---------------------+----------------------------------------------------------------------------+
| four-state          | no control output unknown after reset (Icarus)                             |
| simulation          |                                                                            |
+---------------------+----------------------------------------------------------------------------+
| floorplan check     | utilization, keep-out, pin sides, macro orientation, scan chains and       |
|                     | routing layers on the placed design                                        |
+---------------------+----------------------------------------------------------------------------+
| protocol models     | the two Murphi models of the context protocol and the response pipeline    |
+---------------------+----------------------------------------------------------------------------+
| SLVT share          | at most 15% at revision A and 25% at revision B                            |
+---------------------+----------------------------------------------------------------------------+
| ECO size            | instances touched by the revision B rounds, at most 4%                     |
+---------------------+----------------------------------------------------------------------------+
