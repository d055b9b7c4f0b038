..
   =============================================================================
   interface.rst
   Ports, bucket format and registers of Natrolite-HPE
   =============================================================================

#######################
Natrolite-HPE Interface
#######################

=============
1  Interfaces
=============

``natrolite_hpe`` takes lookups from the NIC's queue engine, reads buckets
through the transport engine and returns results to the queue engine. Software
programs the tables and reads the counters over APB. Every port belongs to one
interface, named by its prefix, as listed below.

===========  ================  ==========  ====================  =====================
Prefix       Partner           Edge        Clock                 Handshake
===========  ================  ==========  ====================  =====================
``lookup_``  queue engine      west        ``clk``               valid/ready
``result_``  queue engine      west        ``clk``               valid/ready
``req_``     transport engine  east        ``clk``               valid/ready
``rsp_``     transport engine  east        ``clk``               valid only
``apb_``     register bus      north       ``pclk``              APB3 with wait states
``scan_``    tester            south-west  ``clk`` and ``pclk``  none
===========  ================  ==========  ====================  =====================

On a valid/ready interface a word is transferred at a rising edge at which
both valid and ready are high. The engine's outputs ``result_valid`` and
``req_valid`` stay high, and their payloads stable, until the transfer. The
only exception is a core reset, which lowers both at once. ``lookup_ready`` can
change at any edge and does not depend on ``lookup_valid`` in the same cycle.
The queue engine may lower ``lookup_valid``, or change the lookup, before the
transfer.

========
2  Ports
========

2.1  Clocks and resets
----------------------

The clocks and resets are listed below.

===========  ===  =====  ==================================================================================================
Port         Dir  Width  Description
===========  ===  =====  ==================================================================================================
``clk``      in   1      core clock, 925.9 ps
``rst_n``    in   1      core reset, active low, asynchronous at the pin and synchronized inside
``pclk``     in   1      APB clock, 10 ns, asynchronous to ``clk``. It may stop between APB accesses while no reset is asserted.
``presetn``  in   1      APB reset, active low, synchronized inside
===========  ===  =====  ==================================================================================================

2.2  Lookup and result
----------------------

The lookup port is listed below. Key byte i is ``lookup_key[8i+7:8i]``.

================  ===  =====  ============================
Port              Dir  Width  Description
================  ===  =====  ============================
``lookup_valid``  in   1      a lookup is offered
``lookup_ready``  out  1      the engine can take a lookup
``lookup_key``    in   128    key
``lookup_table``  in   3      table ID
``lookup_tag``    in   16     returned with the result
================  ===  =====  ============================

The result port is listed below. Its fields are defined in section 5.3.

==================  ===  =====  ===========================================================
Port                Dir  Width  Description
==================  ===  =====  ===========================================================
``result_valid``    out  1      a result is offered
``result_ready``    in   1      the queue engine takes the result
``result_hit``      out  1      the key was found
``result_pointer``  out  64     item pointer of the matching slot, 0 on a miss
``result_slot``     out  3      matching slot
``result_hops``     out  2      overflow buckets read (0 to 3)
``result_status``   out  2      0 ``DONE``, 1 ``HOP_LIMIT``, 2 ``DISABLED`` (3 is not used)
``result_bucket``   out  32     index of the deciding bucket
``result_tag``      out  16     the lookup's tag
==================  ===  =====  ===========================================================

2.3  Read request and response
------------------------------

The request port is listed below.

=================  ===  =====  ================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================
``req_valid``      out  1      a read is offered
``req_ready``      in   1      the transport engine takes the read
``req_addr``       out  64     byte address of a 128-byte bucket, bits 6:0 zero
``req_context``    out  8      context number
``req_candidate``  out  1      candidate 0 or 1, 0 for every overflow read
=================  ===  =====  ================================================

The response port is listed below. It has no ready signal. Byte i of a beat is
``rsp_data[8i+7:8i]``.

=================  ===  =====  =========================================================
Port               Dir  Width  Description
=================  ===  =====  =========================================================
``rsp_valid``      in   1      a beat is on the port
``rsp_last``       in   1      0 on beat 0, 1 on beat 1 of a bucket
``rsp_context``    in   8      context number of the read
``rsp_candidate``  in   1      candidate bit of the read
``rsp_data``       in   512    beat 0 holds bucket bytes 0 to 63, beat 1 bytes 64 to 127
=================  ===  =====  =========================================================

2.4  APB and scan
-----------------

The APB port is listed below. It is an APB3 slave in the ``pclk`` domain.

===============  ===  =====  ==========================
Port             Dir  Width  Description
===============  ===  =====  ==========================
``apb_psel``     in   1      select
``apb_penable``  in   1      access phase
``apb_pwrite``   in   1      write
``apb_paddr``    in   12     byte address, word aligned
``apb_pwdata``   in   32     write data
``apb_prdata``   out  32     read data
``apb_pready``   out  1      access complete
``apb_pslverr``  out  1      access error
===============  ===  =====  ==========================

The scan ports are listed below.

=============  ===  =====  ================================================================
Port           Dir  Width  Description
=============  ===  =====  ================================================================
``scan_en``    in   1      shift enable, 0 in functional use
``scan_mode``  in   1      test mode, 0 in functional use
``scan_in``    in   17     chain inputs, chains 0 to 15 in ``clk`` and chain 16 in ``pclk``
``scan_out``   out  17     chain outputs
=============  ===  =====  ================================================================

2.5  Parameters
---------------

The parameters of ``natrolite_hpe`` are listed below.

+----------------------+---------+-------------------------+---------------------------------------+
| Parameter            | Default | Values                  | Effect                                |
+======================+=========+=========================+=======================================+
| ``SLOT_COMPARATORS`` | 8       | 8 or 4                  | key comparators in the join, 4 adds   |
|                      |         |                         | one cycle of latency                  |
+----------------------+---------+-------------------------+---------------------------------------+
| ``DRAIN_CYCLES``     | 2048    | above the transport     | length of the drain window after a    |
|                      |         | engine's answer time of | core reset                            |
|                      |         | 2,000 cycles            |                                       |
+----------------------+---------+-------------------------+---------------------------------------+

============================
3  Hash and bucket addresses
============================

Both hashes are CRC-32C (Castagnoli, reflected polynomial 0x82F63B78). The hash
of a key with a seed is the reflected CRC-32C register update over the 16 key
bytes, byte 0 (``lookup_key[7:0]``) first and each byte least significant bit
first, with the register set to the seed at the start. The final register is
inverted. With a seed of 0xFFFFFFFF this is the standard CRC-32C of the 16
bytes, whose check value for the ASCII string "123456789" is 0xE3069283.

The two hashes are ``h0 = hash(SEED0, key)`` and ``h1 = hash(SEED1, key)``,
with the seeds of the lookup's table. The bucket indexes depend on the table's
mode as listed below.

=========  ===========================  ===================================
Mode       Candidate 0 index            Candidate 1 index
=========  ===========================  ===================================
cuckoo     ``h0 & MASK``                ``h1 & MASK``
hopscotch  ``h0 & MASK`` (home bucket)  ``(index0 + 1) & MASK`` (successor)
=========  ===========================  ===================================

The byte address of bucket index i is ``{BASE[63:7], 7'b0} + (i << 7)``,
computed in 64 bits with wrap-around. An overflow read uses the same formula
with the index from the overflow pointer, and the descriptor of the lookup's
table.

================
4  Bucket format
================

A bucket is 128 bytes, little-endian. Its fields are listed below with their
place in the response beats.

==========================  ==================  ====  ===================
Field                       Bucket bytes        Beat  ``rsp_data`` bits
==========================  ==================  ====  ===================
key of slot s (s = 0 to 3)  16s to 16s + 15     0     128s + 127 to 128s
item pointer of slot s      64 + 8s to 71 + 8s  1     64s + 63 to 64s
hop/valid word              96 to 103           1     319 to 256
overflow pointer            104 to 111          1     383 to 320
reserved                    112 to 127          1     511 to 384, ignored
==========================  ==================  ====  ===================

The fields of the hop/valid word are listed below. The other bits are ignored.

====  ============================================================================================
Bits  Field
====  ============================================================================================
3:0   valid bit of slots 0 to 3
15:8  hop map, bit i (0 to 3) for slot i of the home bucket, bit 4 + i for slot i of the successor
====  ============================================================================================

Bits 31:0 of the overflow pointer hold the index of the overflow bucket in the
same table, and zero means none. Bits 63:32 are ignored.

=================
5  Lookup results
=================

5.1  Match rules
----------------

A slot matches when its valid bit is set and its key equals ``lookup_key`` in
all 128 bits. In a hopscotch table a slot s of the home bucket (candidate 0)
also needs bit s of the home bucket's hop map, and a slot s of the successor
(candidate 1) needs bit 4 + s of the home bucket's hop map. The successor's own
hop map is ignored. A slot of an overflow bucket matches on valid bit and key
alone, in both modes. The lowest matching slot wins, and candidate 0 wins over
candidate 1.

Software must store a key that overflows only in the chain of its candidate 0
bucket (the home bucket in hopscotch mode). The engine does not check this
rule. A key placed in candidate 1's chain is found only while candidate 0's
overflow pointer is zero.

5.2  Overflow chain
-------------------

When both candidates miss, the engine reads the bucket named by candidate 0's
overflow pointer, or by candidate 1's if candidate 0's is zero. If both are
zero the result is a miss with status ``DONE``. Each overflow bucket is
compared as it arrives. A hit ends the lookup. A miss with a zero pointer gives
a miss with status ``DONE``. A miss with a nonzero pointer causes a read of
that bucket, unless this was the third overflow bucket, in which case the
result is a miss with status ``HOP_LIMIT``.

5.3  Result fields
------------------

Every accepted lookup gets one result, unless a core reset discards it. The
result fields for each case are listed below, where c is the candidate, s the
slot and n the number of the overflow bucket in the chain (1 to 3).

==============================================  ===  ====  ========================  ====================  ====  =============
Case                                            hit  slot  pointer                   bucket                hops  status
==============================================  ===  ====  ========================  ====================  ====  =============
hit in candidate c, slot s                      1    4c+s  item pointer of the slot  index of candidate c  0     ``DONE``
hit in overflow bucket n, slot s                1    s     item pointer of the slot  that bucket's index   n     ``DONE``
miss, no overflow read                          0    0     0                         index of candidate 0  0     ``DONE``
miss in overflow bucket n, its pointer zero     0    0     0                         that bucket's index   n     ``DONE``
miss in overflow bucket 3, its pointer nonzero  0    0     0                         bucket 3's index      3     ``HOP_LIMIT``
lookup to a disabled table                      0    0     0                         0                     0     ``DISABLED``
==============================================  ===  ====  ========================  ====================  ====  =============

``result_tag`` is the lookup's tag in all cases. Results can leave in any
order, and the engine does not interpret the tag.

5.4  Latency and throughput
---------------------------

With the result port free and ``result_ready`` high, ``result_valid`` is high
at the sixth rising edge after the edge that samples the second bucket's beat 0
on ``rsp_``, at the latest. With ``SLOT_COMPARATORS`` = 4 this is the seventh
edge. The bound holds for a lookup that needs no overflow read and has no
result ahead of it. No result is ahead of it when ``result_ready`` is high from
that edge on, every lookup whose last bucket arrived earlier and every earlier
lookup to a disabled table has had its result transferred, and no other result
is transferred before its own.

Without overflow reads the engine sustains one lookup per four cycles, the four
response beats of a lookup, while the 256 contexts last. The round trip up to
which they last is derived in the Natrolite-HPE Specification, section 2.4.

=========================
6  Requests and responses
=========================

The transport engine must keep to the rules below. The engine's behaviour is
not defined when they are broken, except for the stray beats of section 9.

- A lookup to an enabled table gives two requests on one context, candidate 0
  and candidate 1, in any order and with any spacing. A disabled-table lookup
  gives none.
- An overflow read gives one request with candidate 0, either on the same
  context or on a newly attached one.
- Each accepted request gets one response of two beats. Beat 0
  (``rsp_last`` = 0) and beat 1 (``rsp_last`` = 1) come in consecutive cycles
  with the same context and candidate.
- Buckets can come back in any order and with any gaps between them.
- The round trip, from a request's acceptance to its beat 0 on ``rsp_``, is at
  least 8 cycles.
- ``rsp_`` is never refused. No internal queue overflows whatever
  ``result_ready`` and ``req_ready`` do, and no result is lost or duplicated.

======================
7  Resets at the ports
======================

Each reset is synchronized in the domain it resets. The port behaviour under each
reset is listed below.

+---------------+----------------------------------------------------------------------------------+
| Condition     | Ports                                                                            |
+===============+==================================================================================+
| ``rst_n``     | ``lookup_ready``, ``result_valid`` and ``req_valid`` are 0 one edge before the   |
| asserted      | rest of the ``clk`` domain enters reset. A transfer can still take place at the  |
|               | third edge after the pin falls, or the fourth when the first capture misses,     |
|               | and none later. Beats on ``rsp_`` are ignored and not counted. An APB access     |
|               | completes with ``apb_pslverr`` = 1 and has no effect.                            |
+---------------+----------------------------------------------------------------------------------+
| ``rst_n``     | Descriptors and counters are 0, so all tables are disabled. ``lookup_ready``     |
| released      | stays 0 for ``DRAIN_CYCLES`` cycles, and every beat in this drain window is      |
|               | dropped and counted in ``DRAIN_BEATS``. The window holds the beats sampled at    |
|               | the 4th to the (``DRAIN_CYCLES`` + 2)th edge after the pin rises, one edge later |
|               | when the synchronizer's first capture misses. ``lookup_ready`` is first high at  |
|               | the (``DRAIN_CYCLES`` + 6)th edge, and a beat between the two is a stray beat.   |
|               | APB works normally.                                                              |
+---------------+----------------------------------------------------------------------------------+
| ``presetn``   | ``apb_pready`` is 0. A transfer can still take place at the third ``pclk`` edge  |
| asserted      | after the pin falls, or the fourth when the first capture misses, and none       |
|               | later. An access in flight when the pin falls may take effect or not. The        |
|               | ``clk`` ports continue. A crossing already seen by the ``clk`` side is completed |
|               | there but not reported.                                                          |
+---------------+----------------------------------------------------------------------------------+
| ``presetn``   | The next access waits until the crossing handshake is idle.                      |
| released      |                                                                                  |
+---------------+----------------------------------------------------------------------------------+
| ``scan_mode`` | The reset synchronizers are bypassed, and both resets follow their pins.         |
| = 1           |                                                                                  |
+---------------+----------------------------------------------------------------------------------+

The APB side sees ``rst_n`` through a synchronizer in the ``pclk`` domain. An
access that is in flight when it sees the core reset is abandoned and completes
with ``apb_pslverr`` = 1.

============
8  Registers
============

8.1  Access
-----------

Registers are 32 bits wide at word-aligned byte addresses, little-endian. An
access takes wait states while it crosses into the ``clk`` domain. An access to
an unmapped address, or a write to a read-only register, completes with
``apb_pslverr`` = 1 and has no effect, and a read then returns 0. ``rst_n``
clears the descriptors and the counters.

8.2  Register map
-----------------

The register map is listed below. Table t (0 to 7) has its descriptor at
offset 0x20 * t.

============  ==================  ======  ==========  =============================================
Offset        Name                Access  Reset       Contents
============  ==================  ======  ==========  =============================================
0x20t + 0x00  ``TABLE_CTRL``      RW      0           mode and enable
0x20t + 0x04  ``TABLE_MASK``      RW      0           bucket index mask
0x20t + 0x08  ``TABLE_BASE_LO``   RW      0           base address bits 31:7
0x20t + 0x0C  ``TABLE_BASE_HI``   RW      0           base address bits 63:32
0x20t + 0x10  ``TABLE_SEED0``     RW      0           seed of hash 0
0x20t + 0x14  ``TABLE_SEED1``     RW      0           seed of hash 1
0x20t + 0x18  reserved                    0           reads 0, writes ignored, no error
0x20t + 0x1C  reserved                    0           reads 0, writes ignored, no error
0x100         ``ID``              RO      0x48504531  block identifier
0x200         ``LOOKUPS``         RO      0           lookups accepted on ``lookup_``
0x204         ``RESULTS``         RO      0           results transferred on ``result_``
0x208         ``HITS``            RO      0           results transferred with hit = 1
0x20C         ``OVERFLOW_READS``  RO      0           overflow read requests accepted on ``req_``
0x210         ``HOP_LIMITS``      RO      0           results transferred with status ``HOP_LIMIT``
0x214         ``STRAY_BEATS``     RO      0           beats dropped outside the drain window
0x218         ``DRAIN_BEATS``     RO      0           beats dropped in the drain window
0x21C         ``DISABLED``        RO      0           results transferred with status ``DISABLED``
============  ==================  ======  ==========  =============================================

8.3  Descriptor fields
----------------------

The descriptor fields are listed below. Bits not listed read 0 and ignore
writes.

=================  ====  ===============================================
Register           Bits  Field
=================  ====  ===============================================
``TABLE_CTRL``     0     enable
``TABLE_CTRL``     1     hopscotch mode (0 is cuckoo)
``TABLE_MASK``     31:0  ``MASK``, ANDed with the hash to give the index
``TABLE_BASE_LO``  31:7  ``BASE[31:7]``
``TABLE_BASE_HI``  31:0  ``BASE[63:32]``
``TABLE_SEED0``    31:0  ``SEED0``
``TABLE_SEED1``    31:0  ``SEED1``
=================  ====  ===============================================

8.4  Counters
-------------

Counters are 32 bits wide, wrap, and are cleared by ``rst_n`` only. The two
beat counters count beats, not buckets, so a dropped bucket adds two. Result
counters count at the transfer on ``result_``. A counter read returns the count
at some cycle between the start of the access and its completion, and no
increment is lost.

======================
9  Concurrent requests
======================

The outcome, or the freedom of order, wherever two requests can meet on one
address or resource is listed below.

+------------------------------------+-------------------------------------------------------------+
| Case                               | Outcome                                                     |
+====================================+=============================================================+
| two buckets of one context on      | The arrived-flag test and update takes one cycle, so the    |
| consecutive beats                  | second bucket finds the first stored and the pair is joined |
|                                    | once.                                                       |
+------------------------------------+-------------------------------------------------------------+
| context released and reallocated   | The new owner's key and record writes land after the old    |
| while its join is in R1 to R5      | owner's R2 reads. Its own responses cannot arrive within 8  |
|                                    | cycles of its first request, so the old join reads the old  |
|                                    | bucket.                                                     |
+------------------------------------+-------------------------------------------------------------+
| key and record write queue against | Reads go first and the writes wait in the write queue.      |
| R2 reads                           |                                                             |
+------------------------------------+-------------------------------------------------------------+
| attach writes against park writes  | Attach writes go first. No new context is attached while    |
| and parked-word reads              | the write queue is full, a park write waits or a parked     |
|                                    | word waits to be read, and park writes go ahead of          |
|                                    | parked-word reads.                                          |
+------------------------------------+-------------------------------------------------------------+
| held outcomes against the result   | A held outcome takes a queue entry only while two are free, |
| and overflow queues                | so that a join's reservation in the same cycle still finds  |
|                                    | one. Otherwise it is parked.                                |
+------------------------------------+-------------------------------------------------------------+
| parked results against the result  | A parked result is read back only while three entries are   |
| queue                              | free, and leaves through the result queue before its        |
|                                    | context is freed. The order among results is free.          |
+------------------------------------+-------------------------------------------------------------+
| overflow reads after early         | Each waits in the overflow-queue entry that its join        |
| releases while ``req_ready`` is    | reserved at R0, and is issued when the port takes it.       |
| low                                |                                                             |
+------------------------------------+-------------------------------------------------------------+
| APB descriptor write against       | A lookup uses the values that hold when it passes L0, and   |
| lookups of that table              | an overflow read those that hold when its address is        |
|                                    | formed. The order against the write is free. An overflow    |
|                                    | read is sent even if the table has been disabled since L0.  |
+------------------------------------+-------------------------------------------------------------+
| counter read while the counter     | The value is the count at some cycle during the access, and |
| counts                             | no increment is lost.                                       |
+------------------------------------+-------------------------------------------------------------+
| beat 0 for an idle context or for  | Dropped with its beat 1, both counted in ``STRAY_BEATS``.   |
| a candidate without an outstanding | A read is outstanding from the edge after its acceptance on |
| read                               | ``req_`` until its beat 0, so a beat 0 sampled at the       |
|                                    | accepting edge is a stray.                                  |
+------------------------------------+-------------------------------------------------------------+
| beat 1 that does not follow an     | Dropped and counted in ``STRAY_BEATS``.                     |
| accepted beat 0 of the same        |                                                             |
| context and candidate              |                                                             |
+------------------------------------+-------------------------------------------------------------+
| responses while ``rst_n`` is       | Ignored and not counted.                                    |
| asserted                           |                                                             |
+------------------------------------+-------------------------------------------------------------+
| responses in the drain window      | Dropped and counted in ``DRAIN_BEATS``.                     |
+------------------------------------+-------------------------------------------------------------+
| responses after the drain window   | Joined only if they belong to a context attached after the  |
|                                    | window, or else dropped as stray beats.                     |
+------------------------------------+-------------------------------------------------------------+
| APB access while the core reset is | Completes with ``apb_pslverr`` = 1 and no effect.           |
| seen                               |                                                             |
+------------------------------------+-------------------------------------------------------------+

The control queues that decide these outcomes are listed below with their
depths in the RTL and the reason that each cannot overflow.

+--------------+-------------------+-------+------------------------------------------------------+
| Queue        | Unit              | Depth | Bound                                                |
+==============+===================+=======+======================================================+
| L3 and its   | ``hpe_addr``      | 2     | Lookups waiting for a context. The lookup pipeline   |
| skid         |                   |       | is elastic, so a full L3 stops the stages behind it  |
| register     |                   |       | and ``lookup_ready`` falls.                          |
+--------------+-------------------+-------+------------------------------------------------------+
| request      | ``hpe_issue``     | 2     | The ``req_`` register and one skid entry. A context  |
| queue        |                   |       | is attached and a request pushed only while the skid |
|              |                   |       | entry is empty.                                      |
+--------------+-------------------+-------+------------------------------------------------------+
| write queue  | ``hpe_key_store`` | 2     | Key and record writes of attached contexts. No       |
|              |                   |       | context is attached while the queue is full.         |
+--------------+-------------------+-------+------------------------------------------------------+
| park queue   | ``hpe_key_store`` | 4     | Record writes of parked outcomes, at most one per    |
|              |                   |       | join and so one per two cycles. Join reads leave the |
|              |                   |       | record memory free at least every second cycle and   |
|              |                   |       | at most two attach writes go ahead, so at most three |
|              |                   |       | writes wait.                                         |
+--------------+-------------------+-------+------------------------------------------------------+
| result queue | ``hpe_result``    | 4     | The result register and three entries. An entry is   |
|              |                   |       | reserved at R0 or when a parked result is read back, |
|              |                   |       | and a held or disabled-table result is taken only    |
|              |                   |       | while enough entries stay free for the reservations. |
+--------------+-------------------+-------+------------------------------------------------------+
| overflow     | ``hpe_issue``     | 4     | Internal lookups for overflow reads. Every entry is  |
| queue        |                   |       | reserved at R0 or checked free before a held         |
|              |                   |       | outcome is taken, and otherwise the read is parked.  |
+--------------+-------------------+-------+------------------------------------------------------+
| pending maps | ``hpe_result``,   | 256   | One bit per context, and a context holds at most one |
|              | ``hpe_issue``     |       | parked word at a time.                               |
+--------------+-------------------+-------+------------------------------------------------------+
| disabled-    | ``hpe_result``    | 1     | A disabled-table result. L3 is held while the        |
| table        |                   |       | register is full.                                    |
| result       |                   |       |                                                      |
| register     |                   |       |                                                      |
+--------------+-------------------+-------+------------------------------------------------------+

=====================
10  Integration notes
=====================

10.1  Transport engine
----------------------

Besides the rules of section 6, the transport engine must meet one condition
across a core reset, for each of this engine's reads that is outstanding while
``rst_n`` is asserted. It chooses for each read whether to discard it or to
answer it within 2,000 cycles of accepting it. A response to a read from before the reset could otherwise join a lookup
attached after the drain window.

10.2  Reset lengths
-------------------

The minimum reset lengths are listed below.

===========  ==============================================================================
Reset        Minimum length
===========  ==============================================================================
``rst_n``    8 ``clk`` cycles and 4 ``pclk`` cycles (40 ns at 100 MHz), whichever is longer
``presetn``  4 ``pclk`` cycles
===========  ==============================================================================

The ``pclk`` figure of ``rst_n`` lets the APB side see the core reset and abort
a crossing before the ``clk`` side leaves reset.

10.3  Scan
----------

In functional use ``scan_en`` and ``scan_mode`` are 0. ``scan_in`` is ignored
while ``scan_en`` is 0. There are 16 chains in
``clk`` (``scan_in[15:0]``, ``scan_out[15:0]``) and one in ``pclk``
(``scan_in[16]``, ``scan_out[16]``). Both clocks run at 10 ns in shift. The RTL
ties ``scan_out`` to 0, and the chains are stitched in the flow.

10.4  I/O budgets
-----------------

The port budgets are listed below, as the share of the period used outside the
block. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

+---------------------------+--------------------------+------------------------+------------------+
| Interface                 | Clock                    | Input and output delay | Revision B       |
|                           |                          |                        | (888.9 ps)       |
+===========================+==========================+========================+==================+
| ``lookup_``, ``result_``  | ``clk``                  | 40%, 370 ps            | 40%, 355 ps      |
+---------------------------+--------------------------+------------------------+------------------+
| ``req_``, ``rsp_``        | ``clk``                  | 50%, 463 ps            | 50%, 445 ps      |
+---------------------------+--------------------------+------------------------+------------------+
| ``apb_``                  | ``pclk``                 | 4.5 ns                 | 4.5 ns           |
+---------------------------+--------------------------+------------------------+------------------+
| ``scan_in``, ``scan_out`` | ``clk`` and ``pclk`` in  | 40% of 10 ns, 4 ns     | 4 ns             |
|                           | shift                    |                        |                  |
+---------------------------+--------------------------+------------------------+------------------+

``rst_n`` and ``presetn`` are asynchronous inputs. They are synchronized inside,
and only a bounded delay is constrained on them.
