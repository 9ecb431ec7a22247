.. ===========================================================================
.. interface.rst  Ports, words and registers of umq_top
.. ===========================================================================

=====================================
Cantanhede-UMQ interface specification
=====================================

Cantanhede-UMQ (``umq_top``) is the unexpected-message match index of an
800 Gb/s NIC. It stores arriving MPI headers that found no posted receive
and hands each one to the first receive that claims it, oldest first. This
document states what is seen at the ports and registers, fully enough to
verify the block from it. The internal organisation is in the plan.

1. Ports
========

All core ports are synchronous to the rising edge of ``clk`` and all APB
ports to the rising edge of ``pclk``. The two clocks are asynchronous. The
top's ports are listed in the table below.

============== ====== ===== ==============================================
Port           Dir    Width Description
============== ====== ===== ==============================================
clk            in     1     core clock, 840 ps
rst_n          in     1     core reset, asynchronous assert, active low
ev_valid       in     1     event offered
ev_ready       out    1     event accepted when both are high
ev_data        in     72    event word (section 2)
res_valid      out    1     result offered
res_ready      in     1     result taken when both are high
res_data       out    64    result word (section 3)
pclk           in     1     APB clock, 10 ns
presetn        in     1     APB reset, asynchronous assert, active low
apb_psel       in     1     APB select
apb_penable    in     1     APB enable
apb_pwrite     in     1     APB write
apb_paddr      in     12    APB byte address
apb_pwdata     in     32    APB write data
apb_prdata     out    32    APB read data
apb_pready     out    1     APB ready
apb_pslverr    out    1     APB error
scan_en        in     1     scan shift enable
scan_in        in     18    scan chain inputs
scan_out       out    18    scan chain outputs
============== ====== ===== ==============================================

The event and result ports follow the usual valid/ready rules. A source must
hold ``ev_valid`` and ``ev_data`` until the transfer; ``ev_ready`` may fall
in any cycle. The block holds ``res_valid`` and ``res_data`` until
``res_ready`` takes them. ``scan_en`` is 0 in functional operation.

2. Event word
=============

Each accepted event is stamped, steered and answered with exactly one result.
The fields of ``ev_data`` are listed below.

======= ======== ==========================================================
Bits    Field    Meaning
======= ======== ==========================================================
71:70   op       0 insert, 1 receive, 2 cancel, 3 reserved
69      any_src  receive from any source
68      any_tag  receive with any tag
67:56   src      source index
55:40   tag      tag
39:16   handle   header handle (insert, cancel)
15:0    len      header length (insert); entry and check bits (cancel)
======= ======== ==========================================================

The event kinds are defined as follows.

* Insert (op 0, both flags 0). The header (src, tag, handle, len) is stamped
  with the arrival count and stored at the tail of its key's chain, the key
  being (src, tag). Slice ``src[2:0]`` holds it.
* Receive (op 1). With ``any_src`` 0 the receive searches slice
  ``src[2:0]`` for source ``src``; with ``any_src`` 1 it searches every
  slice and ``src`` is ignored. With ``any_tag`` 0 only headers with tag
  ``tag`` match; with ``any_tag`` 1 every tag matches. The oldest matching
  header is removed and returned.
* Cancel (op 2, both flags 0). Removes the header named by src, tag, handle
  and, in ``len``, the entry index (``len[15:8]``) and stamp check bits
  (``len[7:0]``) that its stored result returned.
* Error. Op 3, an insert with either flag set, and a cancel with either flag
  set are answered with an error result and change nothing.

The arrival count is a 24-bit counter that advances by one for every insert,
stored or refused. The stamp of an insert is the count before it advances.
Stamp ``a`` is older than stamp ``b`` when ``(b - a) mod 2^24`` lies in
1 to 2^23 - 1. The block keeps no two live stamps 2^23 or more apart
(section 4.4), so this order is total over the stored headers.

3. Result word
==============

Results leave in event order, one per accepted event. Aged spill notices
(section 4.4) are results of their own and take their place in that order.
The fields of ``res_data`` are listed below.

======= ======== ==========================================================
Bits    Field    Meaning
======= ======== ==========================================================
63:61   kind     result kind (table below)
60:54   --       0
53:52   cause    kind 1: first cause of the refusal (section 4.3); else 0
51:40   src      source index
39:16   handle   handle
15:0    info     length, or entry and check bits, or the event's len
======= ======== ==========================================================

The kinds, and what ``src``, ``handle`` and ``info`` carry for each, are
listed below. "Event" means the fields of the event being answered;
"header" means the fields stored with the removed header.

==== ============ ================= ==========================================
Kind Name         src, handle, info When
==== ============ ================= ==========================================
0    stored       event, event,     insert stored; info is the entry index
                  entry and check   (15:8) and the stamp's low byte (7:0)
1    refused      event             insert refused (section 4.3)
2    matched      header            receive matched; the header is removed
3    no match     event             receive found no matching header
4    cancelled    header            cancel removed the named header
5    not found    event             cancel named no live header
6    aged spill   header            notice of an aged header removed
7    error        event             reserved op, or a flag on insert/cancel
==== ============ ================= ==========================================

For an any-source receive that finds no match, ``src`` is the event's field,
as given.

The ``cause`` field belongs to release 1.2, which is not yet made. The
present design, as release 1.1, gives 0 in bits 60:52 of every result. Release 1.2 changes only bits 53:52 of a refused insert's
result, and every other bit of every result is as in release 1.1.

Each slice has 256 header entries. A stored header takes the lowest-numbered
entry of its slice that is free after every earlier event. An entry is free
again for every event after the one that removed its header, with one
exception: the entry of a header matched by an any-source receive stays
taken until the next any-source receive is accepted, and so do the nodes
that the header alone used (section 4.3). Such nodes serve no key in the
meantime, so an insert of the same key needs new ones. A slice learns whether its
candidate won only after the reduction, and the rule lets it place most later
inserts before that verdict arrives.

4. Behaviour
============

4.1 Matching
------------

A receive takes the oldest stored header that matches it, over every slice
that it searches. Headers of one key leave in arrival order. A header is
returned by at most one result and, unless it is refused, every inserted
header is returned by exactly one matched, cancelled or aged spill result,
or is still stored.

4.2 Cancel
----------

A cancel succeeds when entry ``len[15:8]`` of slice ``src[2:0]`` holds a live
header whose source, tag and handle equal the cancel's and whose stamp's low
byte equals ``len[7:0]``. The header is then removed and returned as
cancelled. Otherwise the result is not found and nothing changes, also when
the entry once held that header and has been matched, cancelled or spilled
since.

4.3 Capacity and refusal
------------------------

Each slice holds at most 256 headers, and at most 64 nodes at each of its
four tag levels. A key's path uses one level-1 node for its source, one
level-2 node for (src, tag[15:12]), one level-3 node for (src, tag[15:8]) and
one level-4 node for (src, tag[15:4]); headers of one source share the nodes
of their common prefixes. An insert is refused, with no change, exactly when
its slice is disabled (section 5), or its slice already holds 256 headers, or
one of the nodes that its key needs does not exist and that level already
holds 64 nodes. This is judged against the state that every earlier event
left, in which the entry and nodes of a header matched by the latest
any-source receive are still taken (section 3). Refused inserts still
advance the arrival count.

From release 1.2 the refused result gives, in ``cause``, the first of the
three conditions above that holds, in the order listed below. It is judged
on the same state as the refusal itself. In release 1.1 the field is 0.

===== ===========================================================
Cause Condition
===== ===========================================================
1     the slice is disabled (SLICE_EN bit ``src[2:0]`` is 0)
2     the slice already holds 256 headers
3     a node that the key needs does not exist, and its level
      already holds 64 nodes
===== ===========================================================

A disabled slice therefore gives cause 1 even when it is also full, and a
full header store gives cause 2 even when a tag level is also full.

4.4 Ageing
----------

Before an insert with stamp ``S`` is stored, each slice gives up its oldest
header ``h`` for as long as ``(S - h) mod 2^24`` is 2^23 or more. Each header
given up is removed and answered with an aged spill result. These results
come after the results of all earlier events and before the insert's own.
When several headers are spilled ahead of one insert, their order among
themselves is free. A header whose stamp is younger than that bound is never
spilled. Ageing is judged ahead of every insert that is not an error, stored
or refused, and before its refusal is judged.

A load of the arrival count (section 5) can make headers old in this sense,
and they are spilled ahead of the next insert. The count should only be
loaded forward, to a value outside the range from the oldest to the youngest
stamp stored at any time from the write until STATUS bit 0 clears. A load
back into that range is judged by the same rule, so a slice whose oldest
header is stamped after the loaded value gives up every header it holds
ahead of the next insert, while the other slices keep theirs. The order of
the headers kept against later inserts is then free.

4.5 Order of requests that meet
-------------------------------

Events take effect in the order in which they are accepted, as if each were
carried out alone before the next began. The cases below follow from that
rule and are tested.

========================================== ==================================
Case                                       Outcome
========================================== ==================================
insert, then receive of the same key in    the receive matches the header
the next cycle
two inserts under one new source in        both stored on one path; no node
consecutive cycles                         leaks
any-source receive against an older        the receive sees the state after
removal or insert in any slice             the older event
younger fixed receive behind a waiting     the older any-source receive takes
any-source receive                         the header first
cancel and a receive of the same header    the older wins; the younger gets
                                           not found or the next header
cancel of a header already matched         not found, nothing changes
spill against a receive of the same        the older wins; no young header is
header                                     spilled
count load against inserts in flight       order free; load with no inserts
                                           offered and wait for STATUS[0] = 0
insert into a full level, existing key     stored while HDR has room
========================================== ==================================

4.6 Back-pressure
-----------------

While ``res_ready`` is low the block keeps accepting events until its
internal queues are full, then holds ``ev_ready`` low. No result is lost or
reordered, whatever the pattern of ``res_ready``.

4.7 Performance
---------------

With no other traffic, a result is presented at most 20 cycles after its
event was accepted, any-source receives included. An any-source receive with
a fixed tag is excluded, since it searches every source that holds headers.
The block accepts one event per cycle while its queues have room. Error
results wait in a two-entry queue behind the results of earlier events, so
more than two errors within the latency of a slice's result hold
``ev_ready`` low (every fifth event an error gives 0.79 events per cycle).

5. APB registers
================

The APB port is APB3, with 32-bit registers at word addresses.
``apb_pready`` is high in every cycle outside the APB reset, so accesses
complete without wait states. An access to an unlisted address, and a write
to a read-only register, completes with ``apb_pslverr`` high and changes
nothing. An address with ``apb_paddr[1:0]`` not zero is unlisted. The
registers are listed below.

====== ============= ==== ========== ============================================
Offset Name          Type Reset      Contents
====== ============= ==== ========== ============================================
0x000  ID            RO   0x554D5101 identification
0x004  SLICE_EN      RW   0xFF       bit k enables slice k
0x008  COUNT_LOAD    RW   0          bits 23:0: a write loads the arrival count
0x00C  STATUS        RO   --         bit 0 load pending, bit 1 core in reset
0x010  ARRIVAL       RO   0          bits 23:0: arrival count
0x020  EV_INSERT     RO   0          events with op 0 accepted, errors included
0x024  EV_RECEIVE    RO   0          receives accepted
0x028  EV_CANCEL     RO   0          events with op 2 accepted, errors included
0x02C  EV_RESERVED   RO   0          events with op 3 accepted
0x030  RES_KIND0     RO   0          results of kind 0 taken at res_*
...    ...           ...  ...        kind k at 0x030 + 4k
0x04C  RES_KIND7     RO   0          results of kind 7 taken at res_*
0x050  OCC0          RO   0          bits 8:0: headers held by slice 0
...    ...           ...  ...        slice k at 0x050 + 4k
0x06C  OCC7          RO   0          bits 8:0: headers held by slice 7
====== ============= ==== ========== ============================================

The counters are 32 bits wide and wrap. They count in the core domain and are
copied to the APB domain continuously, so a read returns a value at most
2 us old. ARRIVAL and OCC are copied the same way. Bits that the table does
not list read 0. A write ignores bits 31:8 of SLICE_EN and bits 31:24 of
COUNT_LOAD, and still takes the bits below them.

A disabled slice refuses every insert. It still answers receives and cancels
and still ages, so it can be drained. A change of SLICE_EN applies to every
insert accepted 2 us or more after the write, and may already apply to
inserts accepted before the write completed that are still in flight.

A write to COUNT_LOAD sets STATUS bit 0, and the core loads the written value
into the arrival count. From the cycle in which the request reaches the
core, the block issues no event to its slices, so ``ev_ready`` falls once
its two-entry input buffer is full. The load takes effect once the block has
formed the result of every event issued before then, up to three of which
may still wait for ``res_ready``. The wait therefore grows with the events in
flight. Bit 0 clears once the load has taken effect. Events held in the
input buffer are issued after the load, and the first insert issued is
stamped with the loaded value.

6. Resets
=========

The two domains reset independently. Each reset is asserted asynchronously
and released through a synchronizer in its own domain.

========== ================================================================
Reset      Effect
========== ================================================================
rst_n      Clears every slice (headers, nodes, free lists, walks), the
           queues, credits, the arrival count and the counters. Events in
           flight are lost and get no result. ``ev_ready`` and
           ``res_valid`` are low from the assertion until every slice is out
           of reset; the first event may then be offered in the cycle in
           which ``ev_ready`` rises. The APB registers keep their values. A
           count load that is pending, or written during the reset, takes
           effect after it. STATUS bit 1 reads 1 from the assertion of
           ``rst_n`` until ``ev_ready`` may rise. Both changes reach STATUS
           through a two-stage synchronizer within two ``pclk`` cycles, the
           assertion after the next ``clk`` edge.
presetn    Returns SLICE_EN, COUNT_LOAD and the APB copies of the counters to
           their reset values and holds ``apb_pready`` low. Core traffic is
           not disturbed, except that every slice is enabled again once the
           reset value of SLICE_EN reaches the core. A count load that had
           not taken effect is abandoned, except that one already crossing
           to the core may still take effect up to one ``pclk`` cycle and
           three ``clk`` cycles (12.5 ns) after the assertion. The counters
           themselves are not cleared, and the APB copies show them again
           within 2 us after the reset ends.
========== ================================================================

7. Scan
=======

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Chains 0 to 15
run through the slices, two per slice (slice k holds chains 2k and 2k+1),
chain 16 through the core domain of the spine and chain 17 through its APB
domain. Scan flops hold the complement of their data, so each chain shifts
either the pattern or its complement; the scan shift test states which.
