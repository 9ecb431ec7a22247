.. ===========================================================================
.. spine.rst  Micro-architecture of the umq_top spine
.. ===========================================================================

==================================
Cantanhede-UMQ spine specification
==================================

The spine is the logic of ``umq_top`` outside the eight slices. It takes one
event per cycle at ``ev_*``, stamps and steers it, sends it up the request
bus to one slice or to all eight, collects the replies at the south end,
reduces the replies of an any-source receive to the oldest, sends the
verdicts back up, and presents one result per event in event order at
``res_*``. It also holds the APB registers and counters, the reset
synchronizers and the reset distribution. The ports and the visible
behaviour are those of the interface specification, and the slice ports
those of the specification's partition ports section.

1. Pipeline
===========

An event is captured at the input register in edge 0. The stages that an
event passes with no other traffic are listed below, with the edge at which
each register is loaded (L is the slice's own latency, from the edge that
samples ``req_valid`` at its port to the edge that loads its reply
register).

===================== ============ ==========================================
Register              Loaded at    Contents
===================== ============ ==========================================
input register        0            event word
REQ south register    1            request, per-slice valid, stamp
REQ station           2            mid station (slices 4 to 7) or
                                   equalizing register (slices 0 to 3)
slice port register   3            inside the slice
slice reply register  3 + L        inside the slice
RSP station           4 + L        mid station or equalizing register
reply queue head      5 + L        reply, straight into an empty queue's
                                   head register; an any-source reply's
                                   offer into its candidate queue
result register       6 + L        result word; the CMT south register
                                   takes the verdicts in the same edge
output register       7 + L        ``res_valid``, ``res_data``
===================== ============ ==========================================

``res_valid`` is therefore high 7 + L edges after the capture. The spine
spends 7 of them, the slice L. Section 9 gives the count for every kind.

The spine has no stall between the REQ south register and the slice, nor
between the slice and the reply queues: a request is issued only when its
reply has a reserved queue slot (a credit, section 2.4), so every station
moves on every cycle. Back-pressure exists only at the input register, the
result stage and the output register.

2. Intake
=========

2.1 Input register
------------------

The input register and a skid register form a two-entry buffer at
``ev_*``. ``ev_ready`` is driven from a register that is high when the skid
register is empty and the core is open (section 7), gated with the core
reset so that it is low from the assertion of ``rst_n``. An event taken
while the input register is still occupied goes to the skid register, and
``ev_ready`` falls in the next cycle. The input register is loaded from the
skid register first. Both registers are on a gated clock that is enabled
only in a cycle that loads them.

2.2 Decode
----------

The input register's event is classed from op, any_src and any_tag. The
classes, the request that each issues and its entry in the order queue are
listed below.

=============== ===================================== ======= ===============
Class           Event                                 req_op  Target
=============== ===================================== ======= ===============
insert          op 0, both flags 0                    0       slice src[2:0]
receive         op 1, any_src 0                       1       slice src[2:0]
any receive     op 1, any_src 1                       2       all eight
cancel          op 2, both flags 0                    3       slice src[2:0]
error           op 3, or op 0 or 2 with a flag set    none    local queue
spill           issued by the ageing hold (2.6)       4       one slice
=============== ===================================== ======= ===============

A request carries ``req_any_tag``, ``req_src``, ``req_tag``,
``req_handle`` and ``req_len`` from the event unchanged. An insert carries
its stamp in ``req_stamp``. A spill carries the fields of the insert that it
holds, with req_op 4 and the stamp that the insert will take. ``req_stamp`` of the
other requests is the current arrival count and has no meaning to the slice.

An error event goes to the local queue, a two-entry queue of result words
(kind 7 with the event's src, handle and len) with its own two credits. It
takes its place in the order queue like a slice request, so its result
leaves in event order without visiting a slice.

2.3 Arrival count
-----------------

The arrival count is a 24-bit register. An insert is stamped with its value
in the cycle in which the insert is issued, and the count then advances by
one. Every issued insert advances it, including one that the slice will
refuse. Error events do not advance it. A load from COUNT_LOAD replaces it
(section 2.7).

2.4 Credits and issue
---------------------

Each slice has sixteen credits, one for each entry of its south reply queue.
A credit counter per slice starts at 16, is decremented when a request is
issued to that slice and incremented when the result stage pops that
slice's reply. An any-source receive takes one credit of every slice. The
order queue and the local queue are checked the same way. The conditions
under which the input register's event is issued in a cycle are listed
below. None is met while a count load is waiting (section 2.7).

=============== ==============================================================
Class           Issued when
=============== ==============================================================
insert          slice src[2:0] has a credit, the order queue has room, no
                slice is reported aged (2.6) and no load settles
receive         slice src[2:0] has a credit, the order queue has room
any receive     every slice has a credit, the order queue has room, fewer
                than four any-source receives wait for their reduction (5.2)
cancel          slice src[2:0] has a credit, the order queue has room
error           the local queue has a credit, the order queue has room
=============== ==============================================================

At most one request is issued per cycle. A spill takes the cycle instead of
the held insert. The order queue has room when it holds fewer than 64
entries, judged on its count at the start of the cycle.

2.5 Order queue
---------------

The order queue holds 64 entries, one for every issued request or error,
in issue order. An entry holds a type and a slice index. The types are
listed below.

==== ============ ==========================================================
Type Name         Meaning
==== ============ ==========================================================
0    single       reply of one slice is the result
1    broadcast    replies of all eight slices are reduced (section 5.2)
2    spill        reply of one slice: kind 3 is dropped, kind 6 is a result
3    local        the local queue's head is the result
==== ============ ==========================================================

2.6 Ageing hold and spill issue
-------------------------------

Each slice reports ``sts_oldest_valid`` and ``sts_oldest_stamp``. For each
slice k the spine registers two flags every cycle, computed from the
arrival count C and the reported stamp h of the previous cycle:

* A[k], set when h is valid and bit 23 of (C - h) mod 2^24 is 1,
* B[k], the same for C + 1.

In the next cycle slice k is reported aged when B[k] is set and the count
advanced at the last edge, or A[k] is set and it did not. This is exactly
the test (S - h) mod 2^24 >= 2^23 for the stamp S that an insert issued in
this cycle would take, against a report one cycle older, which is never
younger than the truth. It keeps the 24-bit subtractions off the issue path.

An insert in the input register is held while any slice is reported aged.
In each such cycle the spine issues a spill to the lowest-numbered aged
slice that has no spill outstanding and has a credit, if the order queue has
room. The spill takes a credit and an order-queue entry, and marks the slice
as having a spill outstanding until the result stage pops its reply. The
slice removes its oldest header and replies kind 6 only if that header is
aged against the carried stamp, so a spill sent on a report that has since
become stale is answered with kind 3 and dropped. The insert is issued once
no slice is reported aged, so its result follows every spill notice that it
caused.

2.7 Count load
--------------

A write to COUNT_LOAD raises a load request that crosses to the core
(section 6.3). While the request is waiting, the intake issues nothing.
When the order queue is empty, so that every issued insert has been
answered and is reported by its slice, the count is loaded and the request
acknowledged. Inserts are then held for three more cycles while the aged
flags and the reports settle on the new count. The next insert issued is
stamped with the loaded value, and any header that the load makes aged is
spilled ahead of it by section 2.6.

3. Buses
========

3.1 Stations
------------

The spine's buses run past the four slice pairs. Each crosses at most two
slice heights per cycle: from the south end to a station at mid-spine
(between pairs 1 and 2), and from there to pairs 2 and 3. Pairs 0 and 1 get
an equalizing register at the south end in place of the mid station, so
that every slice sees a request, a verdict and a reply in the same cycle.
The stations are listed below.

========= ================== ========= ======= ====================================
Bus       Register           Slices    Width   Gated clock enabled by
========= ================== ========= ======= ====================================
REQ       south register     all       96 + 8  an issue
REQ       mid station        4 to 7    96 + 4  a request to slices 4 to 7
REQ       equalizing reg.    0 to 3    96 + 4  a request to slices 0 to 3
REQ wake  south register     all       8       an event offered or held, any
                                               valid or wake bit set
REQ wake  both stations      all       4 each  none: free-running, with each
                                               station's valid bits (section 8)
RSP       mid station        4 to 7    81 + 1  that slice's ``rsp_valid``
RSP       equalizing reg.    0 to 3    81 + 1  that slice's ``rsp_valid``
CMT       south register     all       8 + 8   a verdict
CMT       mid station        4 to 7    4 + 4   a verdict
CMT       equalizing reg.    0 to 3    4 + 4   a verdict
STS       mid station        4 to 7    34      spine awake
STS       south register     all       34      spine awake
========= ================== ========= ======= ====================================

The request's data fields (op 3, any_tag 1, src 12, tag 16, handle 24,
len 16, stamp 24) are common to all slices, with one valid bit per slice.
The south valid and wake bits are on a gate of their own that runs while an
event is offered at ``ev_valid`` or held in the input register, or while any
of them is set, so that they clear. The enable takes no issue decision,
which keeps the order queue's count and the aged flags off the gate's path. A reply carries kind 3, src 12, handle 24,
len 16 and stamp 24 bits.

3.2 Wake
--------

``req_wake`` of a slice is high in the cycle before its ``req_valid``. The
spine computes it one stage ahead of the request: the wake south register
is loaded in the same edge as the input register, from the event that the
input register will hold: slice src[2:0], or all eight when the event's
any-source bit is set, and every slice whose A or B flag will be set, which
covers any spill that an insert can cause. The op is not decoded, so an
error or a reserved op also wakes slices, because a wake only opens a
slice's clock gate and a decode would lengthen the path from the event
port. The event at the port, the one in the skid register and the one held
are decoded side by side, and ``ev_valid`` only selects between them. The
wake station registers feed ``req_wake``. A wake is sent in every cycle in
which such an event waits, issued or not, so a slice can be woken without a
request following.

3.3 Status
----------

``sts_oldest_valid``, ``sts_oldest_stamp`` and ``sts_count`` of slices 4 to
7 pass the mid station and then the STS south register, those of slices 0
to 3 go straight to the STS south register. Their lag is harmless because a
late report is never younger than the truth. Both banks are clocked while
the spine is awake: while an event waits or is outstanding, while a verdict
is in flight, and for 32 cycles after, which covers the slice's rewrites
after its last reply.

``cfg_enable`` of each slice comes from its own two-stage synchronizer of the
SLICE_EN bit, which is placed beside the slice.

4. Reply queues
===============

Each slice has a sixteen-entry reply queue at the south end, written from its
RSP station and read by the result stage. The queue is a head register
followed by a fifteen-entry body, each entry holding the reply without its
stamp (kind, src, handle and len, 55 bits) on its own gated clock. Only the
reduction reads a reply's stamp, from the candidate queue, so the reply
queue does not keep it. A reply that reaches an empty queue, or a queue
whose only entry is popped in the same cycle, is written straight into the
head register. Otherwise it is written into the body, and the head register
is refilled from the body when the head is popped. The result stage
therefore reads only registers, and a reply is at the head in the same edge
as it would be in a plain queue.

The head has a valid bit, which is the queue's not-empty flag. A fill
count (0 to 12) tells whether the body is empty, and 4-bit write and read
pointers address the body. Credits keep the queue from overflowing, so it
has no full flag. The order queue and the local queue are built the same
way (a head register and a body of 63 and 1 entries), so the order queue's
count that the intake checks is a register too.

Beside each reply queue a four-entry candidate queue holds the part of
every any-source reply that the reduction needs, written in the same edge
as the reply queue from ``rsp_any``. Its entries are listed below. The
intake's limit of four unreduced any-source receives keeps it from
overflowing.

=========== ===== ============================================================
Field       Bits  Contents
=========== ===== ============================================================
offer       1     the reply is kind 2
second      1     ``rsp_second``: the slice's previous offer stands as well
stamp       24    the reply's stamp
=========== ===== ============================================================

5. Result stage
===============

5.1 Normal operation
--------------------

The result stage looks at the order queue's head in every cycle, and pops
it when the replies that it needs are present and the result register is
free or moving on. Its action for each type is listed below.

=========== =============================== =====================================
Type        Waits for                       Action
=========== =============================== =====================================
single      reply queue k not empty         pop queue k, return credit k,
                                            result from the reply
spill       reply queue k not empty         pop queue k, return credit k, clear
                                            the outstanding spill; kind 6 is a
                                            result, kind 3 is dropped
broadcast   all eight queues not empty and  pop all eight and the verdict queue,
            the verdict present (5.3)       return eight credits, result from the
                                            winner (5.2)
local       nothing                         pop the local queue, result kind 7
=========== =============================== =====================================

The result word is built from the reply as kind, nine zero bits, src,
handle and len, so a slice's reply carries the result word's fields. In
release 1.2 the result register takes the order queue head's slice index,
bits 1:0, in place of bits 53:52 of the word (5.4). One
select bit per reply queue, and one for the local queue, is formed from the
order queue's head and the reduction's winner, so the word is a single
AND-OR of the nine heads.

5.2 Reduction
-------------

The reduction decides every any-source receive as soon as its eight replies
are present, from the heads of the eight candidate queues, whatever stands
ahead of it in the order queue. Its registers are listed below.

================ ======= =====================================================
Register         Bits    Contents
================ ======= =====================================================
previous offer   8 x 25  each slice's offer for the last reduced receive
                         (valid and stamp)
won              8       the slice won the last reduced receive
verdict queue    12 x 12 per reduced receive: winner (3), found (1), and per
                         slice whether its offer came from its reply (8)
unreduced        3       any-source receives issued and not yet reduced
================ ======= =====================================================

A slice's offer for a receive is the candidate of its reply, unless the
reply has ``second`` set. The slice then still holds the offer that it made
for the previous receive, so its offer is the reply's candidate if it won
that receive (``won``) and the previous offer otherwise. Every offer that is
valid is a candidate.

For each of the 28 pairs of slices i < j, one 24-bit subtraction gives bit
23 of (stamp[j] - stamp[i]) mod 2^24, which is set when j is older. A
candidate is beaten when another candidate is older, and wins when it is
not beaten. All 28 comparisons run in parallel from the offer selects,
which read only registers. When all eight candidate queues are not empty,
the reduction pops them, pushes the verdict queue, loads the previous
offers and ``won``, and sends the verdicts (5.3), all in one edge. The
verdict queue holds sixteen entries, because each broadcast that is issued
and not yet taken by the result stage holds one credit of every slice, so
at most sixteen are outstanding whatever the pattern of ``res_ready``.

Equal stamps in two slices arise only when a count load lands on a live
stamp. The spine does not know their arrival order, so the lower slice index
wins such a tie.

5.3 Verdicts
------------

Every slice gets exactly one verdict for each broadcast, in order, as a
``cmt_valid`` pulse of its own with a commit bit. While the oldest
unreduced receive waits for some of its replies, every slice whose offer is
present and is either no candidate or beaten by a candidate already present
is sent a cancel at once, since an offer that arrives later can only beat
the present candidates further. When the reduction fires, the slices not
yet answered are sent their verdicts in the same edge, a commit to the
winner and cancels to the rest. A register of eight sent bits, cleared when
the reduction fires, keeps each slice to one verdict. The CMT south
register is loaded with the eight valid bits and the commit bits whenever a
verdict is sent. A verdict thus reaches the slices 5 edges after the last
reply has left its slice, without waiting for the order queue.

The result stage takes a broadcast once its eight replies and its verdict
queue entry are present. When the verdict queue is empty, the broadcast at
the head is the one that the reduction decides in that cycle, so the result
stage takes the reduction's winner directly and the entry is not written. An
uncontended any-source receive therefore keeps its 15 edges (section 9), at
the cost of a 2-to-1 select of the winner on the result path. The result is
the winner's reply when its offer came from the reply, and otherwise the
winner's previous offer, whose fields the result stage keeps: 8 x 55 bits of
previous offer fields, loaded for each slice at every broadcast it pops from
the offer that the verdict queue entry names. With no candidate, the result
is slice 0's reply, which is kind 3 with the event's fields.

5.4 Result and output registers
-------------------------------

The result register is followed by the output register and a skid
register. ``res_valid`` and ``res_data`` come from the output register.
The result register moves on when the skid register is empty, and the
result stage fires when the result register is empty or moving on, so
``res_ready`` reaches only the output and skid registers. While
``res_ready`` is low the skid register fills, the result stage stops, the
reply queues fill, the credits run out and the intake holds ``ev_ready``
low. Nothing is dropped.

In release 1.2 the output and skid registers are loaded from the result
register through a swap that sets the ``cause`` field of the result word
(bits 53:52). For a kind 1 result, bits 53:52 take the reply's
``src[1:0]``, where the slice places the refusal cause, and ``src[1:0]``
takes the slice index that the result register holds in bits 53:52. For
every other kind, bits 53:52 are 0 and the word is exactly that of release
1.1. In release 1.1 the result register holds 0 in bits 53:52 and the
output registers take it unchanged. The swap follows the result register
because the path from the reduction's winner into that register has the
least slack of the result stage, and a kind decode and a select on it would
not fit.

6. APB registers and counters
=============================

6.1 Registers
-------------

The registers are those of the interface specification. An access
completes in its access phase. ``prdata`` and ``pslverr`` are loaded into
registers at the end of the setup phase from ``paddr``, so the port
budget of 5 ns each way leaves a whole cycle for the decode. They are also
loaded in an access cycle with ``apb_pready`` low, and the load takes
priority over their reset. The synchronized APB reset ends two ``pclk``
edges after ``presetn`` rises, so a setup phase can fall inside it, and the
registers that it reads already hold their reset values. A write takes
effect at the end of the access phase.

6.2 Counters
------------

The counters are kept in the core domain and copied to the APB domain. The
copies and their indices are listed below.

======== ============================ =============================================
Index    Copy                         Counted in the core when
======== ============================ =============================================
0 to 3   EV_INSERT to EV_RESERVED     an event of that op leaves the input register
4 to 11  RES_KIND0 to RES_KIND7       a result of that kind is taken at ``res_*``
12       ARRIVAL                      the arrival count itself
13 to 20 OCC0 to OCC7                 ``sts_count`` of the slice, from STS south
======== ============================ =============================================

Every accepted event leaves the input register exactly once, so the event
counters count accepted events. At most one event counter and one result
counter advance in a cycle, so each group of counters shares one
incrementer, and each counter is on its own gated clock, enabled only when
it is the one that advances. A
transfer register in the core is loaded with the value of one index at a
time, in turn, and a request toggle is sent to the APB domain. The APB side
sees the toggle through ``umq_sync``, copies the transfer register into the
indexed copy (on its own gated clock) and returns the toggle as the
acknowledge, which the core sees through ``umq_sync`` before loading the
next index. A transfer takes at most about four APB cycles, so all 21
values are refreshed within about 1 us.

6.3 Crossings
-------------

Every signal that crosses between ``clk`` and ``pclk`` is listed below.

======================= ============ ==========================================
Signal                  Direction    Crossing
======================= ============ ==========================================
SLICE_EN bit k          APB to core  ``umq_sync`` beside slice k
count load request      APB to core  ``umq_sync``, level handshake
count load value        APB to core  held stable while the request is high
count load acknowledge  core to APB  ``umq_sync``
counter request toggle  core to APB  ``umq_sync``
counter transfer data   core to APB  held stable until the acknowledge
counter acknowledge     APB to core  ``umq_sync``
core in reset           core to APB  ``umq_sync``, STATUS bit 1
======================= ============ ==========================================

The count load uses a level handshake so that a core reset cannot replay a
finished load. The APB side copies COUNT_LOAD into a held value as it raises
the request. The core loads the held value, then raises the acknowledge and
drops it when the request falls. STATUS bit 0 is high from the write until
the acknowledge is seen, and a write while a load is in flight is sent after
it.

7. Resets
=========

``rst_n`` and ``presetn`` each pass a ``umq_reset_sync`` in their own
domain. Every other register resets synchronously, and data registers that
are only read behind a valid bit are not reset.

The core reset is stretched by eight cycles beyond the synchronizer's
release and is the reset of the spine's own registers. It reaches each
slice's ``rst`` through a south register, the mid station or the
equalizing register, and a register per slice, so every slice is held in
reset from three edges after the assertion until three edges after the
spine's release. The core opens one edge later, and ``ev_ready`` can then
rise. ``ev_ready`` and ``res_valid`` are also gated with the synchronizer's
output, so they fall as soon as ``rst_n`` is asserted. A core reset clears
the input and skid registers, credits, order, local and reply queues,
station valid bits, the result, output and skid registers, the arrival
count, the counters and the transfer handshake. It also clears the
candidate queues, the verdict queue, the unreduced count, the sent bits,
``won`` and the valid bits of the previous offers, so that no offer of an
event lost in the reset takes part in a later reduction. Every gated clock whose
bank holds reset registers is enabled during the reset.

An APB reset returns SLICE_EN, COUNT_LOAD and the copies to their reset
values, drops a load request and holds ``apb_pready`` low. The core side of
an abandoned load sees its request fall and never loads. The counter
transfer resumes by itself: after either reset the side that sees the
toggles differ completes the transfer.

8. Clock gates
==============

Every gate is a ``umq_icg`` with ``test_enable`` tied to ``scan_en``.
The gates of the core domain are listed below.

=========================== ===== ==============================================
Bank                        Gates Enable
=========================== ===== ==============================================
input and skid registers    2     load of that register
REQ south data              1     a request issued
REQ south valid and wake    1     any valid or wake bit set or arriving
credits, outstanding spills 1     a credit taken or returned, a spill issued or
                                  answered, a receive reduced (the unreduced
                                  count shares the gate)
arrival count               1     an insert issued, or a load
station data (REQ, CMT)     4     a request or verdict to that half
RSP stations                8     ``rsp_valid`` of that slice
CMT south data              1     a verdict
STS banks                   2     spine awake
reply queue heads, entries  64    write of that register
candidate queue entries     32    write of that register
verdict queue head, entries 8     write of that register
order queue head, entries   64    write of that register
local queue head, entry     2     write of that register
queue pointers and fill     19    push or pop of that queue
result register             1     a result emitted
output and skid registers   2     load of that register
counters                    12    that counter advances
transfer register           1     load
=========================== ===== ==============================================

The valid and wake bits of both stations (16 registers each) are on the
free-running clock. Their gate's enable would come from the valid bits that
arrive from the south end, over 400 um from the mid station, and had to
reach the gate ahead of its own early clock: in the top's routed runs R28
to R30 it missed setup by 119 to 275 ps at SS, while the registers that it
gated met it. With them free-running, the idle spine's standard cells took
2.51 mW against 228.57 mW at full load (1.10%, ``make power-ratio`` on top
run R31).

In the APB domain each copy register has a gate enabled by its transfer, and
the held count-load value one enabled by its launch. The gates of banks with
reset registers are also enabled during the reset. When the spine is idle
only the input, skid and result valid bits, the stations' valid and wake
bits, the aged flags, the awake timer,
the reset stretch and the synchronizers stay clocked, with the counter
transfer, which runs on continuously and loads its register once per
handshake.

9. Cycle counts
===============

The cycles that the spine spends on each kind of event with no other
traffic, from the capture edge to the first cycle with ``res_valid`` high,
are listed below. They are the basis of the bus plan. L is the slice's
latency as defined in section 1 (8 in the plan).

================================ ====== ===== ===== ====== ====== =====
Kind                             Intake REQ   RSP   Result Output Spine
================================ ====== ===== ===== ====== ====== =====
insert                           1      2     2     1      1      7
fixed-source receive             1      2     2     1      1      7
any-source receive               1      2     2     1      1      7
cancel                           1      2     2     1      1      7
spill notice (ahead of insert)   1      2     2     1      1      7
error                            1      --    --    1      1      3
================================ ====== ===== ===== ====== ====== =====

An event's total is 7 + L (15 with the planned L of 8). An insert that is
held for a spill is issued only after the slice's report of the removal has
reached the spine, so such an insert is outside the uncontended latency.

Two loops pass the spine. The credit loop of a slice takes 6 + L edges from
issue to the cycle in which the returned credit can be used again, so
sixteen credits carry up to 16 / (6 + L) requests per cycle to one slice
(1.14 with L = 8). The credits are more than that loop needs, so that a
slice that has fallen behind keeps taking requests while the result stage
waits for its replies in order (runs/throughput.rst, sections Release 1.1
budget and Sixteen credits). The any-source loop spends 5 edges on the spine, from the slice's
reply register to the slice's port register for the verdict: RSP station,
candidate queue, reduction and CMT south register, CMT station. The
reduction does not wait for the order queue (5.2). A slice that loses gets its cancel
from the first cycle in which a candidate older than its own is present, so
only the winner's loop waits for the slowest slice.

10. Size
========

The register bits of the spine, by unit, are listed below, with the total
rounded. The reply queues hold half of them.

======================== =========== ==========================================
Unit                     Bits        Made up of
======================== =========== ==========================================
reply queues             5,376       8 x 12 x 55 heads and entries, 8 x 12
                                     pointer, fill and valid bits
order and local queues   449         64 x 5 and 2 x 52 heads and entries,
                                     pointers, fill and valid bits
RSP stations             656         8 x (81 + 1)
STS stations, flags      424         4 x 34 mid, 8 x 34 south, 16 flags
REQ bus                  320         96 + 16 south, 2 x (96 + 8) stations
input and skid           147         2 x 72, valid bits, ready
result, output, skid     195         3 x (64 + 1)
credits, count, spills   76          8 x 4 credits, 24 count, 8 spills, control
CMT bus                  40          16 + 8 south, 2 x 8 stations
candidate queues         880         8 x 4 x 26 entries, 8 x 6 pointers and
                                     fill
reduction registers      363         8 x 25 previous offers, 8 won, 12 x 12
                                     verdict queue, 3 unreduced, 8 sent bits
previous offer fields    440         8 x 55, at the result stage
counters and transfer    428         12 x 32, transfer 37, handshake
APB registers, copies    577         480 copy bits, SLICE_EN, COUNT_LOAD, held
                                     value, read data
resets, synchronizers    about 40
total                    10,400
======================== =========== ==========================================
