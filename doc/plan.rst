.. ===========================================================================
.. plan.rst  Specification of umq_top and umq_slice
.. ===========================================================================

============================
Cantanhede-UMQ specification
============================

1. Design
=========

Cantanhede-UMQ (``umq_top``) is the unexpected-message match index of an
800 Gb/s NIC, built in ASAP7 for an 840 ps core clock. It holds MPI headers
that arrived before a matching receive was posted, and hands each one to the
first receive that claims it, oldest first. What is seen at the ports and
registers is specified in the Cantanhede-UMQ interface specification. This
document gives the organisation behind those ports, its budgets and its
physical plan. Stage-by-stage detail of a slice is in the slice design
description.

A spine takes one event per cycle at the south edge, stamps it, and steers
it to one of eight slices or to all eight. Each slice (``umq_slice``) is a
hardened partition that holds a multibit trie in ten SRAM macros and serves
the sources with ``src[2:0]`` equal to its index. The spine returns exactly
one result per event, in event order.

An event flows as follows. The intake captures it, decodes and stamps it,
takes a credit for each slice it goes to, enters it in the order queue and
sends it up the request bus (REQ) through one station to the slice port. The
slice walks its trie from the root through the source level, four tag levels
and the header store, one SRAM read per level, and returns a reply down the
reply bus (RSP) through one station into its reply queue at the south end.
The result stage takes the head of the order queue, pops its reply (or all
eight replies of an any-source receive), builds the result word and
presents it on ``res_*``. The replies of an any-source receive are also
reduced to the oldest as soon as all eight have arrived, and the verdict
goes up the commit bus (CMT). Each slice reports its oldest live
stamp and its occupancy on its status bus (STS), from which the intake
decides ageing. The arrangement is sketched below.

::

           west (mirrored)        spine          east
        +-----------------+   +----------+   +-----------------+
        |    u_slice_6    |   |          |   |    u_slice_7    |  pair 3
        +-----------------+   |   mid    |   +-----------------+
        |    u_slice_4    |   | station  |   |    u_slice_5    |  pair 2
        +-----------------+   |          |   +-----------------+
        |    u_slice_2    |   |   near   |   |    u_slice_3    |  pair 1
        +-----------------+   | station  |   +-----------------+
        |    u_slice_0    |   |          |   |    u_slice_1    |  pair 0
        +-----------------+   |south end |   +-----------------+
                      APB     ev_*  res_*     scan      (south edge)

The main figures are listed below. Figures marked planned or estimated rest
on this document's derivations, not on any run.

=============================== ============================== ======================
Item                            Value                          Basis
=============================== ============================== ======================
Core clock                      840 ps (1.19 GHz)              requirement
APB clock                       10 ns, asynchronous to core    requirement
Cells per slice                 26,000                         requirements' estimate
Cells per slice, corrected      64,120                         synthesis (12.4)
Cells of the top's own logic    12,000                         requirements' estimate
Top's own cells, corrected      23,534                         synthesis (12.4)
SRAM macros                     80 (ten per slice)             plan
Walk contexts per slice         12 (WALKS, accepted 12 to 24)  set at synthesis (3.3)
Uncontended latency             15 cycles (limit 20)           planned
Sustained throughput            0.9 events per cycle or more   requirement
Slice outline (core)            193.05 x 221.67 um             RTL freeze
Top outline                     433.08 x 930.96 um             RTL freeze
Idle over full-load power       15% or less                    requirement
SLVT share at each level        25% or less                    requirement
Static IR drop                  2% per rail (0.5% + 1.5%)      requirement
=============================== ============================== ======================

2. Operations and results
=========================

Every accepted event is stamped, steered and answered. The event word, the
result word and the register map are given bit by bit in the interface
specification (sections 2, 3 and 5) and are not repeated here. The mapping
from events to slice requests and results is listed below.

=========================== ============= ========== ==========================
Event                       Slice request Slices     Result kinds
=========================== ============= ========== ==========================
insert                      0 insert      ``src``    stored (0), refused (1)
receive, fixed source       1 receive     ``src``    matched (2), no match (3)
receive, any source         2 any-source  all eight  matched (2), no match (3)
cancel                      3 cancel      ``src``    cancelled (4),
                                                     not found (5)
spill, issued by the spine  4 spill       one        aged spill (6), or none
op 3, or a flag on an       none          none       error (7)
insert or a cancel
=========================== ============= ========== ==========================

"``src``" means slice ``src[2:0]``. The ``any_tag`` flag of a receive travels
as ``req_any_tag``. Stamps, the arrival count and their order are as the
interface specification (section 2) defines them.

A slice echoes the request's source, handle and length in every reply that
carries the event's fields (stored, refused, no match, not found). A stored
reply carries in ``rsp_len`` the entry index (bits 15:8) and the stamp's low
byte (bits 7:0). A stored header takes the lowest-numbered free entry of its
slice, judged after every earlier event (section 4.2).

Error events never reach a slice. The intake puts their result word (kind
7, with the event's source, handle and length) in a two-entry local queue,
and the result stage presents it when its turn comes in the order queue.

An any-source receive goes to all eight slices. Each replies with its
candidate (kind 2, with the header's stamp) or with kind 3. The reduction
takes the oldest candidate and sends commit to its slice and cancel to the
rest, and the result stage returns it as matched. When every slice replies kind 3, the result is
no match with the event's source.

A spill is an event that the spine issues on its own (section 6.5). Its
kind 6 reply becomes an aged spill result in the spill's place in the order.
Its kind 3 reply is discarded, produces no result, and only returns the
credit.

3. Slice memories and formats
=============================

3.1 Memories
------------

Each slice holds ten macros behind the wrappers ``umq_sram_64x256`` and
``umq_sram_256x128``. Every node holds, for each child, a pointer and the
oldest stamp below it, and names its oldest child, so a walk can follow the
oldest branch and a removal can recompute a node from one read. The levels
are listed below.

========== ============================ ========= =============================
Level      Storage                      Entries   Contents of one entry
========== ============================ ========= =============================
root       flops                        1 node    64 children (one per SRC
                                                  node): valid, oldest stamp,
                                                  and the SRC node's oldest
                                                  child (3 b)
SRC        1 fakeram7_64x256            64 x 256  8 sources: valid, T1 pointer
                                                  (6 b), stamp (24 b); the
                                                  oldest index is in the root
T1 to T3   2 fakeram7_64x256 each,      64 x 512  16 children: valid, pointer
           side by side                           (6 b), stamp (24 b); oldest
                                                  index (4 b); 500 b used
T4         2 fakeram7_64x256            64 x 512  16 children: header pointer
                                                  (8 b), stamp (24 b); 512 b
T4 summary flops, beside T4             64 x 20   16 valid bits and the oldest
                                                  index of each T4 node
HDR        1 fakeram_256x128            256 x 128 handle, length, source, tag,
                                                  stamp, next and back
                                                  pointers; tail pointer in a
                                                  chain's head
========== ============================ ========= =============================

The exact layout of each word is the slice design description's.

3.2 Indexing
------------

A source's slice-local index is ``src[11:3]``. Its SRC node is ``src[11:6]``
and its child in that node is ``src[5:3]``, so SRC needs no allocation. Tag
level n (1 to 4) is indexed by ``tag[19-4n:16-4n]``. A key (source, tag)
therefore has one T1 node for its source, one T2 node for (source,
``tag[15:12]``), one T3 node for (source, ``tag[15:8]``) and one T4 node for
(source, ``tag[15:4]``), and headers of one source share the nodes of their
common prefixes. The T4 child of a key points at the head of its chain. The
chain links headers of one key in arrival order through next and back
pointers, and its head holds the tail pointer.

3.3 State in flops
------------------

Besides the root and the T4 summary, a slice keeps these in flops:

* a free list per level T1 to T4 (a 64-bit bitmap with a find-first
  encoder) and one for HDR (a 256-bit bitmap, which hands out the
  lowest-numbered free entry),
* a live bit per HDR entry, set when the entry is allocated for an insert
  and cleared when its header is removed or at reset (it is the complement
  of the entry's free bit),
* WALKS walk contexts (planned 16, from 12 to 24), each holding one
  operation in flight and what its later writes need.

Every write to a macro is a read-modify-write of the latest word. The slice
design description spaces its pipeline passes so that each stage reads its
macro in one cycle and writes it in the next, and every read then sees every
earlier write.

WALKS sizes the context table and the hazard comparators. It was expected
to move the slice's cell count most, and to be set after the first
full-size synthesis to bring the slice nearest 26,000 cells. Synthesis at
each accepted value (runs record "Size and WALKS", commit 4aab2e0) shows
that each context costs about 135 cells, so the count moves by about 1,600
cells over the accepted range and stays about twice the estimate at every
value (section 12.4). WALKS is set to 12, the accepted value nearest the
smallest slice.

3.4 Trust after reset
---------------------

A reset clears no SRAM, so no word is trusted until it has been written.
Nodes T1 to T4 and HDR entries are written whole when allocated and are
reached only through valid pointers. An SRC node whose root child is not
valid reads as empty. The memory models return valid data only in the cycle
after a read, so read data is used in that cycle and never later.

4. Slice pipelines
==================

4.1 Walk
--------

A request is sampled at the slice's port register, enters the intake queue
(sixteen entries, one per credit) and starts its walk in intake order
(section 5.1). With the queue empty it reaches the root stage in the next
cycle. The walk reads the root (flops), then SRC, T1, T2, T3, T4 and
HDR. Each SRAM's read data selects the next macro's address in the same
cycle, with no register between them. The hop budget at SS is given below.

============================== =========
Hop item                       ps
============================== =========
SRAM clock to output           240
select and valid check         150
forwarding allowance           40
wire                           80
setup at the next macro        50
setup uncertainty              25
left for placement             255
total                          840
============================== =========

A hop that misses in placed timing gets a register. The slice may spend up
to four such cycles and the spine one (section 9).

The walk's choice at each level depends on its kind:

* A fixed-key walk (a receive with fixed source and tag, a cancel, an
  insert) takes the child that its key names.
* A fixed-source walk with any tag takes child ``src[5:3]`` in SRC and
  then, at every tag level, the node's oldest child.
* An any-source walk with any tag and a spill take the oldest child at
  every level, from the root down.
* An any-source walk with a fixed tag visits, in turn, every source of the
  slice that holds headers, walks the tag levels with the fixed tag, and
  keeps the oldest match. It is exempt from the latency limit.

While a walk reads each level it also computes, in a side pipeline off its
critical path, the oldest child other than the one it follows (the
runner-up, stamp and index). A removal then needs no compare tree of its
own.

The reply register takes the result of the walk. A slice's replies leave in
the order its requests arrived, because the spine pairs replies with events
by order alone.

4.2 Insert
----------

An insert walks its key like a fixed receive. The first level at which its
path has no node, and every level below it, need a new node. At its decision
point, which comes in intake order after every older operation of the slice
has decided what it frees, the insert is refused exactly when one of these
holds:

* its slice is disabled (``cfg_enable`` is 0),
* a level that its path lacks has no free node,
* the header store has no free entry.

This is judged on the state that every older operation leaves. Nodes and
entries that younger inserts may take later play no part, and nothing is
reserved at intake. A refused insert changes nothing.

A stored insert takes a free node at each level that it lacks and the
lowest-numbered free HDR entry. It writes each new node whole with its one
child, writes the parent's child field (valid, pointer and its own stamp),
writes the SRC word whole when the root child was not valid, and updates the
T4 summary and the root. An append to an existing chain reads the head for
the tail pointer, writes the new entry, links it after the tail and moves
the head's tail pointer to it. A new key's entry is its own head and tail.
The live bit of the entry is set. The new stamp is the youngest in the slice
(section 6.5), so no existing oldest stamp or oldest index changes.

While an older any-source receive holds a candidate in the slice, its
verdict decides whether the candidate is removed. The interface
specification keeps the entry and the emptied nodes of a committed
candidate taken until the next any-source receive, so an insert's entry and
refusal do not depend on the verdict. On commit the slice clears the
entry's live bit and parks the entry and the emptied nodes in one held
register, which returns them to the free lists when the next any-source
request reaches the header stage of its walk, whatever its outcome, or is
answered from the cache. An insert
of the candidate's own key waits for the verdict on the source lock
(section 5.2). When the next any-source request has been answered with two
offers before the commit arrives (section 4.4), the set is freed at the
commit instead, and an insert behind that request waits for the verdict
only where the verdict could change its entry or its refusal (slice design
description, sections 2.6 and 5.7).

4.3 Removal
-----------

A removal is a committed any-source candidate, a matched fixed receive, a
successful cancel or a spill. A removal of a chain's head first reads the
stamp of its successor from HDR. For an any-source candidate this read is
made during the hold, before the verdict arrives. The new stamps then
follow, level by level from T4 up to the root, in a short compare chain:

* The key's T4 child takes the successor's stamp, or becomes invalid when
  there is none.
* Each node's new oldest stamp and index are the older of its rewritten
  child and its runner-up.
* The parent's child field takes that stamp, or becomes invalid when the
  node is empty.

Every level's rewrite is a read-modify-write of the latest word with known
fields, so the removal needs no compare tree of its own. An SRC word, which
eight sources share, is changed only in the removal's own child, and the
root entry of that node is recomputed from the written word. Nodes that
become empty return to their free lists, and the removed entry returns to
the HDR free list with its live bit cleared. A committed any-source
candidate is the exception of section 4.2: its entry and emptied nodes
return as that section gives.

A cancel checks that the named entry is live and that its source, tag,
handle and stamp low byte equal the cancel's. It then unlinks the entry
through its back and next pointers, and updates the head's tail pointer when
the entry was the tail. When the entry is a chain's head, the path is
rewritten as for a receive, and otherwise no stamp changes. A cancel
searches no chain, so its latency equals a fixed receive's at any depth.

4.4 Any-source hold
-------------------

Each slice answers an any-source receive with its candidate or with kind 3,
and holds the candidate. The candidate's path keeps its pending marks
(section 5.2) until the verdict has been applied. Every slice gets exactly
one ``cmt_valid`` for each any-source receive, in request order. On commit
the slice removes the candidate (section 4.3). On cancel it releases the
marks and writes nothing. A slice with no candidate ignores the verdict's
value. A slice keeps its clock gate open from the intake of an any-source
receive until its verdict has arrived.

A slice holds at most two offers at a time. While its held candidate's
verdict is due, the next any-source any-tag receive is answered with two
offers, the held candidate and the oldest header without it, and the spine
picks between them with the earlier verdict (section 10.4). This needs the
held candidate to be the slice's oldest header, so it applies only when
that candidate came from an any-tag walk, from the cache or from a promoted
second offer. After a fixed-tag candidate, which need not be the oldest,
the receive waits for the verdict. A third
any-source receive waits at the root until the earliest verdict has been
applied (section 5.3).

5. Order and hazards in a slice
===============================

Events take effect as if each were carried out alone, in the order the spine
accepted them (interface specification, section 4.5). Inside a slice, the
rules below give that result while walks overlap.

5.1 Walk order
--------------

Walks start in intake order and keep that order at every level. An
operation that waits holds up every younger operation of its slice, and a
walk that restarts from its top has no younger operation in flight ahead of
it. No younger operation can therefore pass an older wildcard walk or
any-source search before that older operation has its final candidate or
has found no match.

5.2 Pending marks
-----------------

Every operation marks each word of its path from the cycle in which it reads
the word until its rewrite of that word is written, or until it knows that it
writes nothing. The marked words are the root's child entries, the SRC and
T1 to T4 node words, the T4 summary entries, and the HDR entries that the
operation reads or writes (chain head, tail, neighbours, named entry). An
insert's writes count as rewrites. An any-source candidate keeps its marks
through the hold. The slice design description holds the marks as one lock
per context on the operation's source, which covers the source's T1 to T4
nodes, its HDR entries and its child of the SRC word.

5.3 Waits, restarts and forwarding
----------------------------------

A later operation that reaches a word marked by an older one waits when it
depends on that word. What it depends on, and how it resumes, is listed
below.

======================== ================================ ====================
Operation                Depends on                       Resumes
======================== ================================ ====================
fixed-key walk (receive  its own child's pointer and      with the rewritten
with fixed source and    valid bit, the chain head, and   word, by forwarding
tag, cancel)             for a cancel the named entry     or by reading it
                         and its neighbours               after the write
oldest-branch walk (any  a rewrite of the branch it       from its top (the
tag, any source, spill)  follows, and a root that has     root, or the SRC
                         not settled since the last SRC   node for a fixed
                         write                            source) once the
                                                          rewrite is written
insert                   every node it may allocate       with the rewritten
                         under and every word it writes   word
======================== ================================ ====================

An oldest-branch walk does not depend on rewrites of other branches: a
removal only makes stamps younger and an insert adds the youngest, so a walk
whose chosen branch is not marked has found the oldest header. A walk that
waits before it starts, as a fixed-source walk does behind its source's
lock, meets these rules. Everything a resumed operation derives from a word
(child pointer, valid bit, runner-up) comes from the word as rewritten.

5.4 No stale words
------------------

A removal never uses a node word, runner-up or successor stamp that another
operation rewrote after the removal read it. Marks make this hold: a younger
operation cannot write a word that an older one has marked, and an operation
that waited takes the word as rewritten. During an any-source hold the
successor and every node of the candidate's path stay marked, so no insert
can append to the candidate's chain before the verdict has been applied.

5.5 Live bits
-------------

A cancel of an entry whose live bit is clear answers not found and changes
nothing, whatever the entry's SRAM word holds. This covers entries that were
never written since reset and entries whose header has been removed.

5.6 Replies
-----------

Replies leave a slice in request order whatever the waits, because walks
reach the reply register in request order (section 5.1).

6. Spine
========

The spine is the top's own logic: intake, stations, reply queues, order and
result stage, reduction, ageing, APB registers and counters.

6.1 Intake
----------

``ev_data`` is captured in a two-entry input buffer, and ``ev_ready`` comes
from a register that is high while the buffer has a free entry. In the next
cycle the intake decodes the head event, stamps an insert, steers it and
issues it into the south REQ register. The head event waits, and the buffer
then fills, while any of these holds:

* a slice that the event goes to has no credit,
* the order queue is full, or for an error the local queue is full,
* the ageing hold is issuing spills ahead of an insert (section 6.5),
* the core is in reset or has not finished its reset sequence (section 8).

6.2 Stations
------------

REQ, CMT and RSP have one register stage between the south end and every
slice, in each direction. The mid station serves pairs 2 and 3 from a lane
in the spine beside them, and the near station, an equalizing stage, serves
pairs 0 and 1 from a lane beside them, so every slice sees a request, a
verdict and a reply in the same cycle. The core reset reaches the slices the
same way. STS may take a different number of stages per pair, because a late
report is never younger than the truth. The buses are listed below.

======= =========== ============================================ ===========
Bus     Direction   Contents                                     Width
======= =========== ============================================ ===========
REQ     up          ``req_*`` fields, shared; ``req_valid`` and   96 + 2 x 8
                    ``req_wake`` per slice
CMT     up          ``cmt_valid``, ``cmt_commit`` per slice      2 x 8
RST     up          ``rst`` per slice                            8
RSP     down        ``rsp_*`` per slice                          82 x 8
STS     down        ``sts_*`` per slice                          34 x 8
======= =========== ============================================ ===========

``req_wake`` runs one stage ahead of the request. It is decoded from the
event as the input buffer captures it and passes the same stations one cycle
earlier, so it is high at the slice port in the cycle before each
``req_valid``. Each station's data registers sit behind a clock gate that
opens on the valid of the register that feeds it. ``cfg_enable`` does not
use the stations. It comes from a synchronizer of its SLICE_EN bit beside
each slice (section 6.6).

6.3 Credits and order
---------------------

A credit is one slot of a slice's south reply queue, sixteen per slice. It is
taken at issue, one from every slice for an any-source receive, and returned
when the result stage pops that reply. Spills take credits like any request.
The order queue holds 64 entries, one for every issued event, spills and
errors included, with its target and kind. No reply, order, candidate or
verdict queue can overflow, whatever the pattern of ``res_ready``: the
credits bound the reply queues and the verdict queue (sixteen entries, one per
broadcast outstanding), and the intake's limit of four unreduced
any-source receives bounds the candidate queues.

The result stage takes the head of the order queue once all its replies are
present, pops them, builds the result word in the result-build register and
moves it to the output register that drives ``res_*``. A two-entry output
buffer lets ``res_ready`` go straight to a register. While ``res_ready`` is
low the result stage stops, replies collect, and the credits then stop the
intake.

6.4 Reduction
-------------

Every any-source reply is also written into a candidate queue of its
slice. As soon as the eight candidate queues hold a receive's offers, the
reduction compares their stamps and picks the oldest candidate, whatever
stands ahead of the receive in the order queue. Stamps of live headers lie
within 2^23 of each other, so the order is total except for equal stamps,
which only a count load back into the live range can create. The lower
slice index wins such a tie, but the interface specification leaves the
order free there, and the testbench never loads the count backwards. In the
same cycle the reduction registers commit for the winner's slice and cancel
for every other slice on the CMT bus, and writes the winner into a verdict
queue, from which the result stage builds the result. When the verdict
queue is empty the result stage takes the winner straight from the
reduction, so the reduction costs an uncontended receive no cycle.

6.5 Ageing
----------

Each slice reports on ``sts_oldest_valid`` and ``sts_oldest_stamp`` the
stamp of its oldest header. The report may lag, but is never younger than
the truth (section 7). Before the intake issues an insert with stamp S, it
compares S with every slice's report. When a slice reports a stamp h with
``(S - h) mod 2^24`` of 2^23 or more, the intake holds the insert and issues
a spill carrying S to that slice instead, at most one spill per cycle. The
slice removes its oldest header only when that header is 2^23 or more older
than the carried stamp. Otherwise it replies kind 3, which the spine
discards, so a spill issued on a stale report removes nothing. The insert is
issued once no report is that old. A late report is never younger than the
truth, so the hold is never late, no two live stamps ever differ by 2^23 or
more, and a slice that gets no other traffic still ages.

A load of the arrival count (section 6.6) takes effect between two issues.
Headers that it makes 2^23 or more old are spilled by the same rule before
the next insert.

6.6 APB registers and counters
------------------------------

The APB registers of the interface specification (section 5) sit in the
``pclk`` domain. The event and result counters, the arrival count and the
occupancies live in the core domain and are copied to the APB domain one
value at a time, round robin, by a request-acknowledge handshake behind
``umq_sync`` synchronizers. A full round of 21 values takes well under the
2 us that the interface specification allows. Each bit of SLICE_EN crosses
to the core through its own ``umq_sync`` beside its slice and drives that
slice's ``cfg_enable``.

A write to COUNT_LOAD sets STATUS bit 0 and raises a request to the core. The
core loads the count between two issues, acknowledges, and STATUS bit 0
clears when the acknowledgement arrives. STATUS bit 1 is the core reset,
synchronized into ``pclk``.

7. Partition ports
==================

Each slice (``umq_slice``) is a hardened partition, instantiated eight times
as ``u_slice_0`` to ``u_slice_7`` with no parameter override. Slice k serves
the sources with ``src[2:0]`` = k. Every port is synchronous to ``clk``; the
slice gates its own clock behind ``umq_icg``. The ports are listed below.

================== ==== ===== ================================================
Port               Dir  Width Description
================== ==== ===== ================================================
clk                in   1     core clock, ungated
rst                in   1     synchronous reset, active high
scan_en            in   1     scan shift enable, also the gate's test enable
scan_in            in   2     scan chain inputs
scan_out           out  2     scan chain outputs
req_wake           in   1     a request may follow in the next cycle
req_valid          in   1     request
req_op             in   3     0 insert, 1 receive, 2 any-source receive,
                              3 cancel, 4 spill
req_any_tag        in   1     receive with any tag
req_src            in   12    source
req_tag            in   16    tag
req_handle         in   24    handle
req_len            in   16    length, or entry and check bits (cancel)
req_stamp          in   24    insert's stamp; for a spill, the held insert's
rsp_valid          out  1     reply
rsp_kind           out  3     result kind, as in the result word
rsp_stamp          out  24    stamp of the header returned
rsp_src            out  12    source
rsp_handle         out  24    handle
rsp_len            out  16    length, or entry and check bits (stored)
rsp_any            out  1     the reply answers an any-source receive
rsp_second         out  1     the held candidate is offered as well (10.4)
cmt_valid          in   1     verdict for the held any-source candidate
cmt_commit         in   1     1 commit (remove), 0 cancel (keep)
cfg_enable         in   1     0 refuses every insert
sts_oldest_valid   out  1     the slice holds a header
sts_oldest_stamp   out  24    stamp of its oldest header
sts_count          out  9     headers held
================== ==== ===== ================================================

The slice has no back-pressure. The spine issues a request only while it
holds a credit for the slice's reply, so at most sixteen requests are
outstanding at a slice and its intake queue never overflows. Replies leave in
request order, one per request.

Besides the request fields, the slice relies on these rules of the spine:

* at most one spill is outstanding at a slice, so the next spill comes only
  after the slice has replied to the previous one,
* the stamp of an insert or a spill is the arrival count at its issue, so it
  is never older than the stamp of an earlier insert or spill, except after
  a count load,
* a count load takes effect only while no request is outstanding at any
  slice.

After ``rst`` falls, ``req_wake`` may rise from the second cycle in which
``rst`` is low. In the first, the slice's own reset register still holds the
port registers in reset, and a wake would be lost. The spine's first wake
after a core reset comes in the fifth such cycle at the earliest.

An any-source receive (op 2) is sent to all eight slices. Each replies with
its oldest matching header as a candidate (kind 2, with its stamp) or with
kind 3, and holds the candidate. Every slice then gets exactly one
``cmt_valid`` for that receive, in request order: commit for the winner,
cancel for the rest. A slice with no candidate ignores the verdict's value.
Only a committed candidate is removed. A slice's verdict always follows its
own reply to the receive. The spine raises ``cmt_valid`` no earlier than
four cycles after the cycle in which that reply has ``rsp_valid`` high, and
the slice takes a verdict from one cycle after its reply.

A spill (op 4) carries the stamp S of the insert that the spine holds. The
slice removes its oldest header h only when ``(S - h) mod 2^24`` is 2^23 or
more, and replies kind 6 with that header; otherwise it replies kind 3 and
changes nothing, and the spine discards that reply.

``sts_oldest_valid`` and ``sts_oldest_stamp`` are registered and may lag the
truth, but are never younger than the oldest header the slice holds:
a header is reported before it is written and stays reported until its
removal is written.

8. Resets
=========

Each domain has one asynchronous reset input, which asserts without a clock
and is released through ``umq_reset_sync`` in its own domain. Every other
flop resets synchronously, because ASAP7's scan flops have no asynchronous
reset, so a reset acts only while its clock runs. ``rst_n`` must stay low for
at least four ``clk`` cycles and ``presetn`` for at least four ``pclk``
cycles. The outcome of each reset alone is given in the interface
specification (section 6). This section gives the sequence that produces it.

8.1 Core reset
--------------

The synchronizer's output rises with ``rst_n``. It forces ``ev_ready`` and
``res_valid`` low at once and opens every clock gate of the spine and of the
slices, so that every core flop sees its reset at the next edges. The spine
holds its own reset for eight cycles beyond the synchronizer's release and
drives each slice's ``rst`` through the same station stage as REQ, so all
eight slices see it in the same cycle and leave reset a few edges after the
spine. Inside a slice, ``rst`` goes straight to a register on the ungated
clock, which holds the slice's gate open.

The core reset clears the contexts, intake queues, pipeline, verdict queue,
cached candidate, root, T4 summaries and free lists (which come out full, so
every live bit is clear). In the spine it clears the input buffer, credits
(which come out at sixteen per slice), reply, order, local, candidate and
verdict queues, the unreduced count, the verdict sent bits, the previous
offers and their won bits, station valid bits, result stage, ageing hold,
arrival count and counters. SRAM contents are kept and
distrusted (section 3.4). Events in flight are lost and get no result.

``ev_ready`` rises only once every slice is out of reset, planned 12 edges
after the synchronizer releases (the spine design description gives each
edge). Each slice's ``cfg_enable`` comes from its SLICE_EN synchronizer,
which passes the APB register's value again within a few cycles of the
release, so a slice disabled before the reset is still disabled when
``ev_ready`` rises. A count load that is pending, or written during the core
reset, is acknowledged only after the reset and then takes effect. STATUS
bit 1 reads 1 while the core is in reset.

8.2 APB reset
-------------

The APB synchronizer's output holds ``apb_pready`` low from the assertion of
``presetn`` until its release, so an access started meanwhile completes
after the reset. The reset returns SLICE_EN, COUNT_LOAD and the APB copies
of the counters to their reset values and withdraws a count load that the
core has not acknowledged. Each slice's ``cfg_enable`` then follows the
reset value of SLICE_EN through its synchronizer, and core traffic goes on.
The counters are not cleared, and the round robin refreshes every copy
within 2 us after the release.

The count load crosses by a four-phase handshake and the counter copies by
a toggle handshake, each side's flops reset by its own domain. After a reset
of either side alone the next transfer completes. A count load whose
acknowledgement has reached the APB domain is never replayed, and one still
standing after a core reset is taken after it.

9. Latency budget
=================

Latency is counted in clock edges, from the edge that captures the event
(``ev_valid`` and ``ev_ready`` high) to the first cycle with ``res_valid``
high, with no other traffic. Every station is counted below, and the bus plan
counts the same stations. The register that each edge loads is listed below.

======== ============================================ ============ ======
Edge     Register loaded                              Place        Budget
======== ============================================ ============ ======
0        input buffer (capture)                       south end    none
1        decode, stamp, steer: south REQ register     south end    1
2        mid station, or near station for pairs 0     spine        1
         and 1
3        slice port register (samples ``req_valid``)  slice port   1
4 to 11  the walk: intake and root (1), six dependent slice        8
         SRAM reads, SRC, T1 to T4 and HDR (6), reply
         register (1); ``rsp_valid`` high after 11
12       RSP station                                  spine        1
13       south reply queue                            south end    1
14       reduction and result build                   south end    1
15       output register (``res_valid`` high after    south end    1
         it)
======== ============================================ ============ ======

The slice design description gives the stage that each of edges 4 to 11
loads. The spine spends 7 edges (limit 8) and the slice 8, counted from the
edge that samples ``req_valid`` to the first cycle with ``rsp_valid`` high
(limit 12). The total is 15 against the limit of 20. Five cycles remain for
registers that placed timing requires: up to four in the slice and one in
the spine.

The planned latency of each uncontended kind is listed below. The bench's
largest measured figure (``FIGURE uncontended_latency_cycles``) must equal
the bus plan's sum for the slowest kind, which is 15 as planned.

=========================================== ========= ======================
Kind                                        Edges     Note
=========================================== ========= ======================
insert, stored or refused                   15
receive, fixed source, fixed tag            15
receive, fixed source, any tag              15
receive, any source, any tag                15        all eight slices reply
                                                      at edge 13
cancel, cancelled or not found, any depth   15
error                                       3         answered by the spine
receive, any source, fixed tag              more      exempt; grows with the
                                                      sources that hold
                                                      headers
=========================================== ========= ======================

10. Throughput budget
=====================

The spine issues at most one event per cycle. The sustained run offers an
event every cycle with ``res_ready`` high: 50% inserts, 40% fixed-source
receives (three quarters with a fixed tag), 5% any-source any-tag receives
and 5% cancels, over 256 sources spread evenly and tags 0 to 15, with
receives aimed at present keys nine times in ten. The warm-up starts from
an empty block with 600 inserts and then 1,000 events of the mix. The block
must then accept at least 0.9 events per cycle over the next 10,000 events,
in every draw of the mix and not only in one generated case.

10.1 Load per slice
-------------------

At 0.9 events per cycle each slice gets 0.107 requests per cycle of its own
(0.9 x 0.95 / 8) and 0.045 any-source receives, about 0.15 in all. A slice
enters a pass into its pipeline in any cycle in which it collides with no
macro that the previous pass still uses, so a walk issues at most every
second cycle (slice design description, 4.4), and every macro, HDR
included, is used only by the passes.
The use of its resources is estimated below.

=================================== ============ ========
Resource                            Use          Capacity
=================================== ============ ========
walk passes                         0.15 / cycle
write, rewrite and fix passes       0.17 / cycle
all pipeline passes                 0.32 / cycle 0.5
credits held, uncontended           2.0          16
order queue entries, whole spine    13           64
=================================== ============ ========

The write passes are counted at their most: 0.056 inserts with a write pass
and a fix pass each, 0.047 removals (fixed receives that match, and the
winning any-source candidate) with one rewrite pass, and 0.006 cancels with
two fix passes. A credit is held from issue (edge 1) to the pop (edge 14),
about 13 cycles, so each slice holds 0.15 x 13 = 2.0 of its sixteen.

10.2 Any-source loop
--------------------

In the slice that won an any-source receive, the next any-source walk waits
until the verdict has been applied and the root has settled (section 5.3).
The loop from one reduction to the next is counted below.

================================================================ ========
Step                                                             Cycles
================================================================ ========
CMT from the reduction register through the station to the port  2
verdict to the issue of the rewrite pass                         1
rewrite pass to its SRC write                                    2
root settling                                                    3
next walk, issue to reply register                               8
RSP to the south reply queue                                     2
reduction                                                        1
loop                                                             19
================================================================ ========

The mix brings an any-source receive every 22 events (0.045 per cycle at 0.9
accepted), so the loop is about 86% used. A loop of L cycles caps the
accepted rate at 1 / (0.05 L) events per cycle, 1.05 at L = 19, and reaches
the limit of 0.9 at L = 22. Every register added to the walk, to REQ, RSP or
CMT, to the reduction, to the rewrite or to the root's settling lengthens the
loop by one cycle. The bench run ``test=anysource`` measures the loop, once
with idle losing slices and once with each loser busy with inserts. A loser
answers the next receive from its cancelled candidate without a walk (slice
design description, section 5.5), so in both the winner's loop alone sets
the spacing of the results.

This loop binds only where the next any-source receive reaches the winning
slice after the verdict. A receive that arrives while the verdict is still
due is answered with two offers and does not wait for the loop (section
10.4), and the reduction that starts the loop no longer waits for the order
queue.

10.3 Losses at the result stage
-------------------------------

The result port gives at most one result per cycle, and the result stage
stalls while the head of the order queue waits for a reply. At 0.9 accepted
of 1.0 offered, such stalls may cost 0.1 cycle per cycle, or about 2.2
cycles per any-source receive. An any-source receive that follows the
previous one by g cycles, less than the loop, is delayed by 19 - g cycles.
For arrivals at 0.045 per cycle that happens to about 57% of them and
averages 6.2 cycles over all of them, more than the 2.2 allowed. The delay
costs result cycles only where the result stage has no older work left.
While the intake is full, results can build up ahead of the result stage for
about 50 cycles. At one event per cycle the order queue's 64 entries cover
64 cycles and sixteen credits at 0.17 requests per cycle cover 94, so the
order queue binds, and the pipeline itself takes 13 of those cycles. That
absorbs most of the delay. Waits of any-source walks behind a settling
root, and of fixed-source any-tag walks behind their source's lock, add to
it. This budget has the least margin of all, and the sustained run measures
it.

10.4 Any-source path
--------------------

The sustained run at the RTL of the first any-source design accepted 0.711
events per cycle and lost 8.49 cycles per any-source receive, against the
2.2 cycles that 0.9 events per cycle allow (loss table in the run record of
the sustained throughput, third attempt). Two causes make most of it. Every
slice holds its younger requests while an any-source receive waits at its
head for the previous verdict, on average 7.2 cycles per slice and
any-source receive. The verdict itself comes late, because the result stage
reduces a receive only when it reaches the head of the order queue: the
verdict reached the slices 17.25 cycles after their reply on average (26.3
events stood in the order queue when a broadcast fired), against the 5 edges
that the spine needs.

The any-source path is therefore changed in two parts.

* Early verdict (spine). Every any-source reply is also written into a
  small candidate queue per slice, and a reduction on the heads of these
  queues decides each receive as soon as its eight replies are present,
  whatever stands ahead of it in the order queue. The verdicts then leave
  5 edges after the last reply. The result stage takes the winner from a
  verdict queue.
* Two offers (slice). A slice that holds a candidate whose verdict is
  still due answers the next any-source any-tag receive at once with two
  offers: its held candidate, if that loses, and the oldest header without
  it, if it wins. The second offer is found by a walk from the branch point
  that the held candidate's runner-ups and successor give. The reply
  carries the second offer, the spine keeps each slice's previous offer,
  and the early reduction picks between them with the previous verdict,
  which it has already taken.

Requests still start in request order, so no younger request passes an
older any-source receive and the order rules of the interface
specification are unchanged. A third any-source receive waits at the head
while two offers are outstanding. The slice design description (sections
5.5 and 5.7) and the spine design description (sections 4 and 5) give the
registers and the collision rules.

The estimates per any-source receive are listed below. The head waits of
the early verdict, alone and with two offers, were replayed on the measured
run: for every any-source request, from the cycle in which it reached the
head of its slice's queue, the wait was recomputed with the previous
receive's verdict arriving 5 edges after its reply, a losing slice answering
from its cache 2 edges later, the winner starting its walk 3 edges later,
and two offers available 11 edges after the previous walk issued (1 edge
after a cached reply). The replay keeps the measured arrival times, so it
leaves out the shorter backlog that the smaller waits would bring. The lost
cycles scale the head waits by the measured ratio, 8.49 lost cycles for
77.7 slice-cycles from head to issue (0.109). The other rows are estimated
from the arithmetic of section 10.3.

======================== ========== ======== ============ ========== ===============
Direction                Head to    Lost     Added cells  Added      Timing risk at
                         issue      cycles                port bits  840 ps
                         (slice-cy)
======================== ========== ======== ============ ========== ===============
first design (measured)  77.7       8.49     --           --         --
younger fixed requests   --         6.2      about 1,000  none       low
start past the waiting                       per slice
receive (b) alone                            (reply
                                             store)
two offers (a) alone     --         4 or     about 1,000  1 per      low
                                    more     per slice    slice
early verdict alone      20.5       2.2      about 2,300  1 per      low
(replayed)                                   in the spine slice
early verdict and two    4.6        0.5      about 1,000  2 per      low in the
offers (replayed,                            per slice,   slice      slice, moderate
chosen)                                      about 2,300                 in the spine
                                             in the spine
======================== ========== ======== ============ ========== ===============

The rows that were not replayed are derived as follows.

* (b) alone: a younger request may start past the waiting receive, so the
  slice's backlog goes, but the next receive's reply in the slice that won
  still follows the verdict through the order queue. The result stage then
  waits E[max(0, 19 - g)] = 6.2 cycles per receive for a gap g between
  receives, geometric with a mean of 22.2 cycles at 0.9 events per cycle
  (section 10.3). The replies of the requests that pass must wait for the
  older reply, which needs a reply store of eight entries per slice.
* (a) alone: the verdict still comes about 17 cycles after the reply, so a
  third receive finds two offers outstanding after about 30% of receives and
  waits for the late verdict in every slice, as today.

The early verdict alone lands on the budget with no margin. With two
offers the replayed loss is 0.5 cycles, and the third receive that waits
while two offers are outstanding, which the replay does not count, is
estimated at 0.3 cycles more (12% of receives come within the 13 cycles of
a verdict, and wait about 3 cycles in every slice). The early verdict is
built and measured first, since it changes the spine alone. About 1,000 cells
are added per slice and 2,300 in the spine. The slice's
walk hop (+22.8 ps at SS in the last routed slice) gets no new logic: the
second offer's walk selects each level's child from a registered per-level
choice, as a fixed-key walk does. The early reduction keeps the 28
side-by-side compares of section 6.4 and puts a 2-to-1 select of the
previous offer ahead of them. It carries the result selection in the same
cycle only when the verdict queue is empty, through a 2-to-1 select of the
winner. That path, from the candidate queues' heads to the result
register, is the top's latest after synthesis, with 1 ps to spare in the
synthesis estimate (before the change the latest path had 2 ps and lay
elsewhere).

The early verdict is built and the two offers are not. The RTL carries
``rsp_any`` and not yet ``rsp_second``. The sustained run then accepted
0.765 events per cycle and lost 6.40 cycles per any-source receive (run
record of the sustained throughput, third attempt), against the 2.2 that
the replay gave. The replay let each slice's verdict arrive 5 edges after
that slice's own reply, while the reduction waits for the last of the eight
offers: the verdict reached the slices 10.88 cycles after their reply on
average. The estimates for the two offers rest on the same premise. The
result stage takes the reduction's winner directly when the verdict queue
is empty, so the uncontended latency stays 15 (section 9).

11. Clocks and clock gating
===========================

The clocks are listed below. Uncertainty is 25 ps for setup and 8 ps for
hold. Setup and hold are checked at SS (0.63 V, 100 C) and hold also at FF,
with 5% OCV, and power and IR at TT. The SRAMs have a typical view only and
are derated by 10%, which gives 240 ps clock to output and 50 ps setup and
hold at every corner.

====== ================ =========================== ==========================
Clock  Period           Mode                        Drives
====== ================ =========================== ==========================
clk    840 ps           ``func``                    spine, stations, slices
clk    10 ns            ``shift``                   the same
pclk   10 ns            ``func``, ``shift``         APB registers and copies
====== ================ =========================== ==========================

11.1 Trees
----------

The top's tree starts at the ``clk`` pin on the south edge and runs up the
spine on M6 and M7 with double width and spacing. It drives each slice's
``clk`` pin and the station and south-block gates. A slice's tree, behind its
root gate, has a fixed insertion target that all eight copies meet, since
they are one layout. The top's tree treats each slice's ``clk`` pin as a sink
with that insertion delay, taken from the slice's timing view at each corner,
so the slices' port registers are balanced with the stations. The planned
targets are estimates, listed below.

============================================== ======= =======
Quantity                                       SS      FF
============================================== ======= =======
slice, ``clk`` pin to mean register arrival    250 ps  130 ps
top, ``clk`` port to each slice ``clk`` pin    300 ps  170 ps
top, ``clk`` port to spine registers           550 ps  300 ps
port registers around their mean               30 ps   30 ps
============================================== ======= =======

The SRAMs' clock pins are taken off the macro tree before the tree is built
and joined to the register tree after it, one or two buffer levels above the
register leaves, about 40 ps early at FF. Addresses and write data launched
from flops then meet the macros' 50 ps hold without a chain of buffers on
each of a slice's 2,514 SRAM inputs (9 x 264 + 138). SRAM-to-SRAM hops are
unchanged, and flop-to-SRAM setup loses the 40 ps. Hold buffers that remain
are counted.

11.2 Clock gates
----------------

Every gate is a ``umq_icg`` (ICGx1_ASAP7_75t_R) with ``scan_en`` on its test
enable, and the core reset opens every core gate. The gates are listed
below.

================== ========================= =================================
Gate               Place                     Open while
================== ========================= =================================
slice root         each slice, at ``clk``    ``req_wake``, work in the slice
                                             (a request queued or in flight,
                                             a verdict pending, the root
                                             settling, a reply in its
                                             register), reset
station banks      each station              a request, verdict or reply for
                                             the slices it serves
queue entries      reply, order and local    a write of that entry
                   queues
registers          input buffer, result and  a load of that register
                   output registers
counters           south                     that counter advances
APB copies         ``pclk`` domain           their transfer
================== ========================= =================================

With no traffic, only the clock trunk up to the gates, the gates' enable
logic, valid bits, the ageing flags, the reset stretch, the synchronizers,
each slice's reset and wake registers and the counter transfer, which runs
on continuously, are clocked.
Idle over full-load standard-cell power (limit 15%) is taken from the bench
runs ``test=idle`` (between ``idle_start_ns`` and ``idle_end_ns``) and
``test=sustained``, on the routed and extracted top at TT.

12. Outlines
============

12.1 Slice
----------

The slice's outline is fixed at RTL freeze from the synthesized cell area at
54% utilization, counting macros as instances. Until then it rests on the
estimate below. Of about 9,000 flops, the root takes 1,606, the T4 summary
1,280, the pipeline and its saved words about 2,500, the contexts about
1,900, the intake queue about 800 and the free lists and live bits 768.

====================================== ========= ==========
Part                                   Count     Area (um2)
====================================== ========= ==========
scan flops (SDFHx1, 0.36 um2)          9,000     3,300
other cells (about 0.08 um2)           17,000    1,350
fakeram7_64x256 (33.25 x 46.8 um)      9         14,005
fakeram_256x128 (16.72 x 84 um)        1         1,404
all instances                                    20,059
core at 54%                                      37,150
====================================== ========= ==========

The height follows from the ladder: four rungs of 46.8 um between two
corridors of at least 9 um, each rounded up to whole rows, give a core
205.47 um tall. The estimated 20,059 um2 at 54% then gives a core 180.7 um
wide, and the slice's 1.08 um margins make its outline about 182.9 x
207.6 um. The macro arrangement needs 175.8 um of that width (section 13.1).
The standard cells fill about 21% of the core that the macros leave, before
the tree, hold buffers and repair. These figures were estimates until the
first full-size synthesis, and section 12.4 corrects the cell count.

12.2 RTL freeze and slice outline
---------------------------------

The RTL is frozen at commit a8e12e4. The slice's RTL last changed at
commit 977b3ae and the spine's at a8e12e4, whose change the top's routed
runs called for (section 8 of the spine design). Changes after the freeze
need a reason from a sign-off report, a review finding or a failing test.
The frozen slice synthesizes to 52,705 cells (sign-off of slice run 25),
and at 54% utilization its floorplan script gives the outline below, which
every later run of both levels uses.

=========================== ====================
Dimension                   um
=========================== ====================
slice die                   195.21 x 223.83
slice core                  193.05 x 221.67
core margins                1.08 on every side
top die                     433.08 x 930.96
=========================== ====================

After the tree, hold buffers and repair, the slice's cells and macros fill
57.4% of its core (``make slice-utilization`` on slice run 25). The slice
is about twice the 26,000 cells estimated in section 12.1 (section 12.4
gives the reasons), so its outline is 195.2 um wide rather than 182.9 um,
and the spine and south strip of section 12.3 are set from it.

12.3 Top
--------

The top's outline was planned at 410.04 x 860.04 um, and the frozen slice
outline sets it at 433.08 x 930.96 um (section 12.2), with its core 1.08 um
inside the west and east edges and 2.16 um inside the south and north
edges. The slices stand flush with the core's west and east edges, and the
spine takes what lies between them. The pairs are stacked down from the
core's north edge at a pitch of one slice height and a 4.32 um channel,
rounded to 2.16 um so that rows and M4 tracks line up, and the south strip
below pair 0 takes the rest. The result for the estimated slice is given
below, as first planned.

=================================================== ==========
Dimension                                           um
=================================================== ==========
spine width (407.88 - 2 x 182.9)                    42.2
pair pitch (207.6 + 4.32, rounded)                  213.84
south strip below pair 0                            6.5
=================================================== ==========

Each um of slice height costs the south strip 4 um. The strip is 21.6 um for
a slice 205.2 um tall, and it holds the pins and the middle of the south
end, so the slice's height is the outline figure to watch at RTL freeze.

The requirements estimate the top's own logic at 12,000 cells, of which
about 8,500 were planned as flops: 5,144 in the reply queues (8 x 8 x 79
and their pointers), about 1,400 in the stations, about 1,000 in the APB
registers, counters and copies, and about 900 in the intake, order, local
and result logic. That is about 3,400 um2 (estimate), mostly in the south
end. The flop count holds, but the logic around it was undersized, and
section 12.4 gives the count of release 1.1, 23,534 cells. The any-source
path of section 10.4 adds about 1,800 flops to the spine (candidate queues
880, reduction registers 315, previous offer fields 608), and the reply
queues no longer hold the stamp (1,536 flops fewer), about 8,800 in all
(spine design description, section 10).

12.4 Cell counts by structure
-----------------------------

The requirements estimate 26,000 cells per slice and 12,000 cells of the
top's own logic, and these remain the requirements' figures. Release 1.1
synthesizes to 64,120 standard cells per slice and 23,534 in the top's own
logic, with every structure at full size. These are the plan's corrected
counts. Each structure's count is derived below from its register bits and
its logic, and the derivations give 62,470 cells per slice and 22,050 for
the top's own logic, 2.6% and 6.3% below synthesis.

The present RTL gives each slice sixteen credits (section 6.3), with
intake, reply and verdict queues of sixteen entries. It synthesizes to
63,246 cells per slice and 26,776 in the top's own logic (sign-off of slice
run 45 and top run R58), 3,242 more than release 1.1 at the top. The eight reply queues' four
more entries of 55 bits alone hold 1,760 more register bits. The structures
derived below are those of release 1.1, and no cell-breakdown run was made
of the present RTL.

The counts come from the cell-breakdown run of commit 6d7c369, which
``make cell-breakdown`` ran on four threads in 50 s for both levels. It is
the flow's synthesis with the module hierarchy kept and the same libraries,
rules and effort, and the top is synthesized against the slice views of
release 1.1. The slice's cell usage report equals that of the flow's own
synthesis of the same RTL, and both totals equal those of slice run 39 and
top run R46. A structure's count holds its registers, found by name, and
every gate whose outputs reach only those registers. A gate that reaches
several structures is shared out evenly among them. A read select therefore
counts with the registers that it loads, not with the ones that it reads.
Counts are rounded, so a column may differ from its total by a few cells.
The run read no routed netlist and gives no routed counts for release 1.1.
Sign-off of slice run 39 and top run R46 counts 70,928 and 33,230 cells
placed.

The derivations cost each structure with the unit costs below. ASAP7's
flops have an inverted output only and neither a load enable nor a
synchronous reset, and registers are kept as written, so a register bit
with both costs its flop, an AO32 gate and an inverter. A register in a bank
behind its own clock gate needs neither gate, but a bank that loads the
output of another bank needs an inverter on each bit.

=============================================== =======
Unit                                            Cells
=============================================== =======
register bit with load enable and reset         3
register bit loaded every cycle, with reset     2
register bit in a clock-gated bank              1
inverter on a bank bit loaded from another bank 1
compare of two 24-bit stamps                    45
equality compare, per bit                       1
N-to-1 select, per bit                          N/2
one-hot select, per source and bit              1
find-first over N bits                          2N
set or clear decode, per bit                    1
merge of a new field into a read word, per bit  1
=============================================== =======

The slice (WALKS = 12) is broken down below. A stage register counts the
bits of the stage record that a later stage or pass reads, in each of the
ten stages.

==================================== ========= ======= ==================================================
Structure                            Synthesis Derived Basis of the derivation
==================================== ========= ======= ==================================================
root node flops and reduction        15,280    14,890  3,146 bits at 3 (nodes 64 x 28, groups 8 x 31,
                                                       the three steps 738, the shadow 66, the masked
                                                       word 234, the two results 68), 87 compares (three
                                                       steps of 28, three at a commit), reads of eight
                                                       nodes (8 x 25 bits, 8 to 1) 800, winner selects
                                                       (3 x 28 bits, 8 to 1) 336, masked word into the
                                                       capture 224, child reads and decode 180
stage registers, runner-up           8,543     8,190   1,450 bits at 2 (pairs 232 and halves 58 in four
                                                       stages each, results 290), 84 compares, selects
                                                       1,510
T4 summaries                         6,300     6,400   1,280 bits at 3, set and clear decode of every
                                                       bit 1,280, data from two sources on every bit
                                                       1,280
pass queue                           6,073     5,800   8 x 240 bits (record 227, context 4, source 9)
                                                       and pointers (1,931) at 3, entry decode 8
stage registers, key, path and flags 5,856     6,100   1,920 bits (192 a stage) at 2, child field
                                                       selects 1,000, T4 summary read (20 bits, 64 to
                                                       1) 640, head read (70 bits, 12 to 1) 420, issue
                                                       select (100 bits from four sources) 200
free lists and occupancy             3,819     4,150   531 bits (4 x 64, 256, live count 9, last
                                                       cycle's encoder outputs 10) at 2, find-first
                                                       over 4 x 64 and 256 1,024, set from one index and
                                                       clear from three on each of 512 bits 2,048, live
                                                       count 20
intake queue                         3,738     3,520   12 x 96 bits and pointers (1,168) at 3, write
                                                       decode 12
stage registers, context copy        3,317     3,240   1,053 bits at 2 (the 227-bit record in stages 1
                                                       to 7, less the fields used), record from the
                                                       pass queue (8 to 1) or the hold (2 to 1), 227
                                                       bits at 5
SRAM write data                      3,165     2,800   2,560 bits merged at 1 (9 x 256, 2 x 128), child
                                                       decode and field selects 240
held candidate and cache             1,629     1,400   364 bits (record 227, reply 76, taken 37,
                                                       context, source, age and flags 24) at 3, record
                                                       from the walk or the second hold 227, reply
                                                       select 76
walk contexts and locks              1,105     1,090   160 bits (12 x 12, macro use 6, retry 10) at 3,
                                                       36 source compares of 9 bits, find-first over
                                                       16, set and clear of 36 flags from seven indices
                                                       252
stage registers, removal stamps      1,001     1,070   164 bits at 2, 10 compares, selects 290
second offer and its hold            998       960     253 bits (record 227, context 4, source 9, branch
                                                       3, flags 10) at 3, branch choice (one compare and
                                                       four child compares of 4 bits) 61, set and clear
                                                       of the ten flags 140
SRAM address and enables             855       570     10 addresses from five sources 175, pointer
                                                       field selects 192, enables 200
fixed-tag search                     509       500     45 bits at 3, two find-first over 64, one
                                                       compare, node mask 64
verdict queue                        438       380     68 bits (16 x 3, pointers and count 17, head copy
                                                       3) at 3, two head reads (3 bits, 16 to 1) 48,
                                                       write and mark decode of 48 bits 96, count and
                                                       take 30
reply register                       426       360     82 bits at 3, 76 bits from three sources (HDR
                                                       word, request fields, cached reply) at 1.5
oldest stamp report                  409       360     82 bits at 3, two compares, insert count 20
stage registers, request fields      381       420     52 bits at 2, read 12 to 1 from the intake queue
port registers                       204       200     102 bits at 2
output ports, root clock gate        69        70      count output, gate and its enable
scan chains                          2         0       added in layout
total                                64,120    62,470
==================================== ========= ======= ==================================================

The ten SRAM wrappers hold no logic of their own. The hierarchical
synthesis groups 2,844 gates into them, which are the write-data merge and
part of the address selects counted in the two SRAM rows.

Against the frozen RTL, which run H1 synthesized to 52,705 cells, release
1.1 adds 11,415 cells to the slice:

* The pass queue holds eight entries instead of four (3,776 more).
* The intake queue holds twelve requests instead of eight (1,050 more),
  and the verdict queue sixteen entries instead of eight (272 more).
* The second offer adds its hold register and flags (998), the root's
  masked word (931 more at the root), the held candidate's load from the
  second hold and its age (301 more), and a third release index and the
  last cycle's encoder outputs on the free lists (915 more).
* The stage record gains the offer, refresh, successor and per-level
  wildcard fields and a wider queue index (98 bits over the ten stages),
  and the stage registers take 1,344 more.
* The T4 summaries take 1,491 more on the same 1,280 bits, which the
  earlier derivation had costed without the decode and data select of
  every bit.
* The walk contexts, the SRAM selects and the smaller registers take the
  remaining 340 or so.

The estimate of section 12.1 (9,000 flops and 17,000 other cells) was low
for these reasons:

* It allowed about two cells per flop for all the logic, where a register
  bit alone costs two or three cells in this library. The slice's 13,852
  register bits cost about 36,000 cells before any logic.
* It undersized the stage registers. Each stage hands its whole record to
  the next, so the key, path, links and context copy are carried through
  all ten stages (4,639 bits against about 2,500), and the runner-up side
  pipeline alone holds 1,450 of them.
* It left out the pass queue and the two hold registers (2,548 bits) and
  the root's reduction pipeline (1,106 bits beside the 2,040 of its nodes,
  where 1,606 were planned for the whole root).
* It left out the stamp compares. The root's reduction steps, the
  runner-up trees, the removal chain, the search, the reports and the
  second offer hold about 186 compares of 24-bit stamps, some 8,400 cells.
* It left out the read-modify-write merge in front of the ten macros
  (about 3,000 cells) and the free lists' encoders and decoders (about
  3,000).

The top's own logic is broken down below.

======================================== ========= ======= ==================================================
Structure                                Synthesis Derived Basis of the derivation
======================================== ========= ======= ==================================================
south reply queues                       9,282     8,890   8 x 12 x 55 bits in banks at 1, 104 clock gates,
                                                           112 control bits at 3, head refill 11 to 1 and
                                                           push into the head over 440 bits 2,860, gate
                                                           enables 312
candidate queues, reduction and verdicts 3,946     4,230   candidate queues of 8 x 4 x 26 bits in banks at
                                                           1 with 40 clock gates, 64 control bits at 3,
                                                           head refill 3 to 1 and push 520, gate enables
                                                           120, the reduction's 28 compares, offer select
                                                           200 and winner 64, 224 verdict bits at 3 and a
                                                           commit bank of 9, a verdict queue of 12 x 12
                                                           bits in banks with 13 clock gates, 14 control
                                                           bits at 3, head refill 78 and gate enables 39
result stage                             2,940     2,150   632 bits in banks at 1 (previous offers 8 x 55,
                                                           result, output and skid 3 x 64), 11 clock gates,
                                                           3 control bits at 3, an inverter on each
                                                           previous-offer bit 440, previous-offer select
                                                           440, result word from nine sources over 55 bits
                                                           495, output select 64, fire and pops 60
intake, stamp and steering               2,279     1,940   536 bits in banks at 1, 7 clock gates, 90
                                                           control bits at 3, eight 4-bit credit counters
                                                           240, eight ageing compares against the count and
                                                           the next count 440, stamp count 74, steering,
                                                           wake and request build 160, input select from
                                                           the skid 72, an inverter on each of 136 status
                                                           bits
stations                                 1,220     1,200   984 bits in banks at 1 (2 x 96 request, 8 x 81
                                                           reply, 136 status, 8 commit), 13 clock gates,
                                                           48 valid and synchronizer bits at 2, 10 reset
                                                           stages at 1, enables and flags 100
counters                                 1,187     1,210   442 bits and gates, twelve 32-bit incrementers
                                                           576, transfer select 12 to 1 of 32 bits 192
APB registers                            1,171     1,070   602 bits and gates, read select 24 to 1 of 32
                                                           bits 384, decode 40, count load 40
order queue                              873       750     405 bits and gates, head refill 63 to 1 of 5 bits
                                                           160, write decode and gate enables 128, control
                                                           20 bits at 3
local result queue                       268       230     112 bits and gates, head refill and push 104,
                                                           control 15
slice pin drivers                        240       240     an inverter on each flop output that drives slice
                                                           pins, 2 x 96 request bits and 6 bits a slice
output ports                             94        100     an inverter on each of 64 result bits, ready and
                                                           valid 36
resets and synchronizers                 32        40      13 bits at 2, gates 10
scan chains                              2         0       added in layout
total                                    23,534    22,050
======================================== ========= ======= ==================================================

The top's own logic holds 10,744 register bits and clock gates and 12,790
gates. Against the frozen RTL (18,006 cells in run H1), release 1.1 adds
5,528 cells. The any-source path (candidate queues, early reduction,
verdicts and the fields of each slice's previous offer) and the result
stage take 6,886 cells, where the frozen RTL's reduction and result stage
took 1,935. The reply queues hold twelve entries of 55 bits instead of
eight of 79, about as many bits (5,280 against 5,056), and take 412 more.
Each of them refills its head from eleven entries and takes a push
straight into an empty head, which costs about 2,900 cells in the eight
queues.

The derivation is lowest for the result stage (2,150 against 2,940), whose
fire and pop logic also reaches the reply, order and candidate queues and
is shared among them, and for the slice's SRAM addresses (570 against
855).

13. Floorplan
=============

13.1 Slice
----------

The slice's macros obstruct M1 to M4 and have every pin on their left edge
on M4, with read data at the bottom of that edge (up to 12.3 um from the
macro's bottom on a fakeram7_64x256, 36.6 um on the fakeram_256x128) and
the address near its top (39 um and 78.4 um). Every macro therefore faces a
logic channel with its pin edge, and horizontal wires cross a macro column
only through a corridor. The east copy is placed as below, in core
coordinates (estimated, for the core of section 12.1). The west copies are
mirrored about the vertical axis.

============== ================ ================ ===========================
Object         x (um)           y (um)           Orientation, pins
============== ================ ================ ===========================
strip          0 to 35          0 to 205.47      slice pins, intake, root,
                                                 reply register, spill,
                                                 status
SRC            35 to 68.25      9.18 to 55.98    R0, pins west
HDR            35 to 51.72      112.38 to 196.38 R0, pins west
T1A to T4A     69.33 to 102.58  rungs below      MY, pins east
channel        102.58 to 147.45 9.18 to 196.38   select logic, T4 summary
T1B to T4B     147.45 to 180.7  rungs below      R0, pins west
south corridor 35 to 103.66     0 to 9.18        SRC to T1, soft blockage
north corridor 35 to 103.66     196.38 to 205.47 T4 to HDR, soft blockage
============== ================ ================ ===========================

The rungs are stacked in walk order from y 9.18 at a pitch of 46.8 um, T4
ending at 196.38. The channel takes whatever width the core has beyond the
40 um minimum. The pocket between HDR and the ladder (x 51.72 to 69.33)
holds HDR's select and data logic. The floorplan script places macros by
query. Placed timing of the hops decides between this arrangement and a
second one, in which every ladder macro is also flipped about the horizontal
axis (A at R180, B at MX), so that its read data leaves at its north end
next to the rung above. The estimated hop lengths, from read data pins
through the select logic to the next address pins, are listed below.

==================== ================================== ========= =========
Hop                  Route                              First     Second
==================== ================================== ========= =========
root to SRC          within the strip                   40 um     40 um
SRC to T1            strip, south corridor, channel     170 um    125 um
T1 to T2, T2 to T3,  up the channel, across it          130 um    60 um
T3 to T4
T4 to HDR            channel, north corridor, strip     165 um    125 um
HDR to reply         within the strip                   40 um     40 um
==================== ================================== ========= =========

A 170 um hop on M4 is about 75 ps at SS with one driver, at the edge of the
hop budget's 80 ps of wire (section 4.1), and a 125 um hop about 55 ps.

The slice's pins are spread evenly over its spine-facing edge on M4, from
south to north in this order: ``req_*``, ``cmt_*``, ``cfg_*``, ``rst``,
``scan_en``, ``scan_in``, ``clk``, ``scan_out``, ``sts_*``, ``rsp_*``. The
slice routes on M1 to M5 and leaves M6 and M7 to the top.

13.2 Top
--------

Slice k sits in pair k/2, counted from the south. The west slice of each
pair (even index) is mirrored about the vertical axis so that its pins face
the spine, and the east slice (odd index) is not. The south end holds the
intake, reply queues, order and result stage, reduction, reset and APB
logic, in the spine's lowest 100 um and the middle 120 um of the south
strip. Each station is held to a lane 20 um wide and 200 um tall down the
middle of the spine, centred on the channel between the two pairs that it
serves. That leaves the lane's sides to the repeaters of the slice buses.
The estimated hop lengths of the spine buses are listed below.

============================== ================================ ==========
From                           To                               Length
============================== ================================ ==========
south end                      near station                     215 um
south end                      mid station                      640 um
near station                   pair 0 and pair 1 port pins      230 um
mid station                    pair 2 and pair 3 port pins      230 um
============================== ================================ ==========

The longest hop, south end to mid station, is the top's own and has a whole
cycle: 95 ps from the register, about 225 ps of wire, 35 ps of setup and
25 ps of uncertainty leave about 460 ps. The hops to the slices are bounded
by the port budgets (section 16).

Every signal pin of the top is on the south edge, on M4 and M5, measured
from the spine's centre line: ``clk`` and ``rst_n`` within 4 um of it,
``ev_*`` from 64 to 6 um west, ``res_*`` from 6 to 64 um east, the APB pins
from 150 to 70 um west and the scan pins from 70 to 130 um east. The
spine's M5 and M7 give about 1,500 tracks before power. The south end, where
about 1,000 bus wires arrive, is the fullest place, and the buses of the far
pairs may also run on M7 over the slices' strips. The layers are used as
below.

====== ===================================== ================================
Layer  Slice                                 Top
====== ===================================== ================================
M1-M3  cells and local routing               cells in the spine
M4     horizontal routing, pins              pins, slice pin connections
M5     vertical routing, supply straps and   pins, spine buses, supply
       pins                                  straps
M6     none                                  buses, straps onto slice M5
M7     none                                  buses over slices and spine,
                                             straps
M8-M9  none                                  power mesh, supply pins on M9
====== ===================================== ================================

13.3 Spare cells
----------------

From release 1.2 both levels carry islands of spare cells, so that a later
change of function can be made in metal alone. The islands stand on a
regular grid over the standard-cell area. A grid point gets an island when a
free stretch of row as wide as the island starts within 4 um of the island's
place centred on the point. Points inside macros, their halos, blockages and
slices get none. Each island holds the mix below in one row, chosen as for
any block of this kind, beside its own tie cell (TIELOx1), which holds every
input low. The outputs are left open.

=========== ===== ==========================================================
Cell        Count Use
=========== ===== ==========================================================
INVx1       2     inversion, select of a 2:1 mux
BUFx2       1     a stronger or delayed copy
NAND2x1     2     two-input logic
NOR2x1      2     two-input logic
AND2x2      1     enable, qualifier
OR2x2       1     merge of conditions
AOI21x1     1     and-or functions
OAI21x1     1     or-and functions
AO22x1      1     a 2:1 mux with one inverter
XOR2x1      1     compare, parity
DFFHQNx1    2     a new register bit
=========== ===== ==========================================================

The grid and counts of each level are listed below (measured on the base
layouts of release 1.2).

======= ================ ============= ======= ============ =================
Level   Grid (um)        Origin (um)   Islands Cells        Share of placed
======= ================ ============= ======= ============ =================
slice   20 x 20          10, 10        65      1,040        1.5%
top     40 x 45          16.5, 12.96   31      496          1.5%
======= ================ ============= ======= ============ =================

In the slice the grid reaches the strip, the channels beside and between
the macro columns and the pocket by HDR. At the top the origin puts one
column of islands down the middle of the spine, and the first row of points
lies in the south strip. The cells are named ``spare_COLUMN_ROW_MEMBER``,
are placed after global placement and are fixed there. Gates and ties are
marked dont_touch, so that repair neither sizes nor removes them. The flops
are left free for the tree builder and stay out of the scan chains.

A spare flop is clocked like the registers around it. In the slice it hangs
on the root clock gate's output, as every register does. At the top it
hangs on the core clock, and the tree step gives it to the nearest region
tap. When an ECO uses a spare flop for a register behind another clock gate,
its clock pin moves to the leaf of that gate's tree nearest to it. No
register of the design has an asynchronous reset, so a used spare flop
takes its reset, like the register that it stands for, through the logic
on its data input, built from spare gates.

14. Power grid and IR drop
==========================

The static drop of 2% per rail is shared. A slice may drop 0.5% (3.5 mV at
0.7 V, TT) from its M5 supply pins to any cell or macro, and the top 1.5%
(10.5 mV) from its M9 supply pins to the slices' M5 pins and its own cells.
The drops add, so each level is analysed against its own share, with every
SRAM macro at 1.5 mW. The currents are estimated below.

================================== =========== =========
Load                               Power (mW)  mA at TT
================================== =========== =========
ten macros of a slice              15          21
standard cells of a slice          8           11
one slice                          23          33
top's own cells                    5           7
whole top                          190         270
================================== =========== =========

A slice's grid has M1 and M2 rails on every row and M5 straps across the
whole slice, macros included, joined to the macros' M4 supply pins. The M5
straps are the slice's supply pins. The top has an M8 and M9 mesh, M7 and
M6 straps that join the slices' M5 pins and the spine's own grid, and its
supply pins on M9. Strap widths, pitches and via arrays are the power-grid
script's.

15. Scan
========

Both domains are fully scanned with muxed flops (SDFH), whose QN output
inverts each chain. Clock gates take ``scan_en`` on their test enable. In
``shift`` both clocks run at 10 ns and both resets stay inactive. No chain
mixes clocks, and no chain ends on a synchronizer's first stage. The chains
are listed below, with estimated lengths.

======= ========================================= ======= =============
Chain   Runs through                              Clock   Flops
======= ========================================= ======= =============
0 to 15 slice k holds chains 2k and 2k+1          clk     about 4,500
16      the spine's core domain                   clk     about 7,900
17      the spine's APB domain                    pclk    about 600
======= ========================================= ======= =============

Each slice stitches its own two chains between its ``scan_in`` and
``scan_out`` pins, and the top joins them to ``scan_in[2k]``,
``scan_in[2k+1]`` and the matching outputs. The project's scan shift
simulation flushes every chain and states which chains shift the pattern and
which its complement.

16. Slice port budgets
======================

One set of budgets holds for all eight placements, mirrored ones included.
It is written in the slice's SDC, relative to the mean clock arrival at the
slice's registers, and confirmed by flat timing of the top with all eight
slice netlists and their parasitics. The budgets are listed below.

======================================= ================================
Item                                    Budget
======================================= ================================
input delay, max                        336 ps (40% of the period)
input delay, min                        0
output delay, max                       504 ps (60% left outside)
output delay, min                       0
slice inputs                            straight to a register, or to
                                        the root gate's enable
                                        (``req_wake``)
slice outputs                           straight from a register
======================================= ================================

An output must thus leave by 336 ps after the clock. The worst placement
sets each bound: the longest hop between a station and a slice pin (about
230 um, section 13.2) sets the setup budgets, and a pin next to its station
sets hold. Mirroring changes no
length, because every slice's pins face the spine and the top is symmetric
about it. Every copy has the same insertion delay (section 11.1), which the
top's tree balances, so the budgets count from one mean arrival in all
eight. Repeated M6 and M7 wire is taken at about 35 ps per 100 um at SS,
from the kit's layer resistance and capacitance with BUFx12f repeaters every
150 um. The derivation at SS follows, with estimated figures.

============================================= ======== ========
Setup at SS                                   Inputs   Outputs
============================================= ======== ========
launching register's clock late by            30       30
clock to output of an SDFHx1                  95       95
230 um of repeated M6 and M7 wire             80       none
pin buffer and slew                           20       30
arrival at the pin                            225      155
budget                                        336      336
============================================= ======== ========

Outside the slice an output then has 504 ps for 230 um of wire (80 ps),
setup at the station (35 ps), uncertainty (25 ps) and a station clock up to
30 ps early, 170 ps in all. Inside the slice an input has 840 - 336 ps for
its pin-to-register path less setup, uncertainty and 30 ps of early register
clock, about 410 ps.

The hold derivation at FF follows. The slice's side of each bound must hold
against a pin that changes at the budget's minimum of 0, and the top's side
must keep the pin from changing earlier.

============================================= ======== ========
Hold at FF                                    Inputs   Outputs
============================================= ======== ========
launching register's clock early by           30       30
clock to output of an SDFHx1                  40       40
buffer and shortest wire                      14       12
earliest change at the pin                    24       22
needed after the pin: 30 ps late capture,     48       48
10 ps hold, 8 ps uncertainty
============================================= ======== ========

A slice input thus needs at least 48 ps from its pin to its register at FF,
given by the input buffer and one or two hold buffers on each of its data
inputs. The top gives the same after each slice output where a station sits
close to its slice. At SS the flops' hold grows to about 25 ps with slow
slews, but every cell's delay grows with it, so the same buffers hold.
``req_wake`` is timed against the root gate's clock, which arrives one
slice insertion earlier than the registers'. That leaves about 200 ps at SS
for its path from the pin to the gate, after the gate's setup and the
uncertainty.
