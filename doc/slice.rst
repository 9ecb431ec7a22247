.. ===========================================================================
.. slice.rst  Micro-architecture of umq_slice
.. ===========================================================================

==================================
umq_slice micro-architecture
==================================

A slice holds the headers of the sources with ``src[2:0]`` equal to its own
index in a multibit trie of ten single-port macros. A source's slice-local
index is ``src[11:3]`` (9 bits). Its SRC node is ``src[11:6]`` and its child
in that node is ``src[5:3]``. Tag level n (1 to 4) is indexed by
``tag[19-4n:16-4n]``. The slice answers every request with exactly one reply,
in request order, and learns nothing of its own index except through
``req_src``. The ports are those of the specification, section 7.

1. Organisation
===============

Every request enters a sixteen-entry intake queue and starts its walk in
request order. A walk is one pass through a fixed pipeline of ten stages:
one per memory (SRC, T1, T2, T3, T4, HDR and a second HDR cycle) and three
that finish the stamp chain and file the result. Each stage reads its macro
in one cycle, and the read data selects the next macro's address in the
following cycle. The same pipeline carries the passes that write the trie
after a walk: a rewrite pass for a removal, a write pass for an insert and
fix passes that change chain pointers in HDR. Each stage owns its macro for
two consecutive cycles, the first to read and the second to write (or, in
HDR, for a second access). A pass may issue in the cycle after another only
where it reads no macro that the other uses in its second cycle (4.4), so a
read-modify-write always reads the latest word and needs no forwarding.

The blocks of the slice are listed below.

================== =========================================================
Module             Contents
================== =========================================================
umq_slice          port registers, reset register, root clock gate, scan
                   tie-off
umq_slice_intake   sixteen-entry request queue with bypass, held until reply
umq_slice_engine   issue control, pipeline, macros, T4 summaries, free
                   lists, contexts, pass queue, hold, replies and status
umq_slice_root     root flops, SRC node and root reductions, commit shadow
umq_slice_first    find-first-set encoder
================== =========================================================

2. Memories and formats
=======================

Stamps are 24 bits and compare modulo 2^24: stamp a is older than b when
``(b - a) mod 2^24`` lies in 1 to 2^23 - 1. The compare trees look only at
the sign of the difference, so equal stamps, which only a count load can
make, are ordered arbitrarily. Node pointers are 6 bits and header pointers
8 bits. No SRAM word is cleared at reset, and no word is trusted until it
has been written: SRC words behind a root bit, T1 to T4 nodes and HDR
entries behind valid pointers. Read data is used only in the cycle after the
read.

2.1 Root
--------

The root is held in flops, one entry per SRC node, as listed below.

========= ===== ===========================================================
Field     Bits  Meaning
========= ===== ===========================================================
valid     1     the SRC node has a valid child; its SRAM word is trusted
stamp     24    oldest stamp of the node
child     3     index of that oldest child
========= ===== ===========================================================

The valid bit follows every SRC write in the same edge. The written word is
captured in that edge and reduced in three further edges: to its node entry,
then the node's group of eight to the group's best, then the eight groups to
the root's oldest node (valid, node, child, stamp). Each step compares all 28
pairs of its eight entries side by side and selects the one older than all
others. Until the last step the root is settling.

2.2 SRC node (umq_sram_64x256)
------------------------------

Node k sits at address k. The word's fields are given below; bits 255:248
are written as zeros.

=============== ==========================================================
Bits            Field
=============== ==========================================================
31j+30          child j valid (j = 0 to 7)
31j+29:31j+24   child j T1 pointer
31j+23:31j      child j oldest stamp
=============== ==========================================================

The SRC word holds no oldest index; the root entry holds it. A node whose
root bit is clear reads as all children invalid, and its first write is a
whole word.

2.3 T1 to T3 nodes (two umq_sram_64x256 each)
---------------------------------------------

A node is 512 bits, bits 255:0 in macro A and 511:256 in macro B at the same
address. The fields are listed below.

================= ==========================================================
Bits              Field
================= ==========================================================
31i+30            child i valid (i = 0 to 7, in A)
31i+29:31i+24     child i pointer to the next level
31i+23:31i        child i oldest stamp
256+31(i-8)+...   child i for i = 8 to 15, same layout, in B
507:504           index of the oldest valid child
others            zero
================= ==========================================================

2.4 T4 nodes and summaries
--------------------------

A T4 node is 512 bits in two macros. Child i occupies bits 32i+31:32i, a
header pointer in 32i+31:32i+24 and the stamp of the chain's head in
32i+23:32i. The valid bits and the oldest index do not fit and are kept in
flops, one summary per node, as follows.

========= ===== ===========================================================
Field     Bits  Meaning
========= ===== ===========================================================
valid     16    child i holds a chain
oldest    4     index of the valid child with the oldest stamp
========= ===== ===========================================================

2.5 HDR entry (umq_sram_256x128)
--------------------------------

Entry e sits at address e. Headers of one key form a chain in arrival
order, linked by next and back pointers. The head of a chain also holds the
chain's tail pointer. The fields are listed below.

========= ========= ========================================================
Bits      Field     Meaning
========= ========= ========================================================
23:0      handle    header handle
39:24     len       header length
51:40     src       source
67:52     tag       tag
91:68     stamp     arrival stamp
100       nextv     a younger entry follows
99:92     next      that entry
109       backv     an older entry precedes
108:101   back      that entry
117:110   tail      last entry of the chain (used in the head only)
127:118   --        zero
========= ========= ========================================================

2.6 Free lists, live bits and the taken entry
---------------------------------------------

Each tag level has a 64-bit free bitmap and HDR has a 256-bit one, all full
at reset. A level hands out its lowest free node and HDR exactly its lowest
free entry, because the entry index returns in the stored reply. An entry is
live when it is allocated and not free, except the taken entry.

A committed any-source candidate is not freed at once. Its entry and the
nodes that its removal emptied stay taken (out of the free lists, and the
entry not live) until the next any-source request of the slice reaches
stage 7, or is answered from the cache (5.5), as the interface specification
requires. A candidate whose commit arrives after the next any-source request
has already passed stage 7 with two offers (5.7) is freed at the commit and
never taken. At most one such set is taken at a time. ``sts_count`` counts
allocated entries less the taken one.

3. Walk pipeline
================

A pass is issued in one cycle and is in stage 1 in the next. The stages of a
walk are listed below; t is the cycle in which the pass is in stage 1.

====== ====== ============================================================
Stage  Cycle  Action
====== ====== ============================================================
1      t      read SRC node k
2      t+1    select child j; check the root bit, the child's valid bit and,
              for a walk from the root, the lock (5.4); read T1
3      t+2    select the T1 child (tag nibble, or the node's oldest index);
              read T2; pair the T1 children for the runner-up
4      t+3    same for T2; read T3
5      t+4    same for T3; read T4 and keep the T4 node pointer
6      t+5    look up the T4 summary and select the chain head; read HDR
              (head, or the named entry for a cancel); allocate for an
              insert; take the request's fields from the intake queue
7      t+6    HDR data; second HDR cycle (read the successor, or write the
              new entry); release for a removal; load the reply register
8      t+7    successor stamp
9      t+8    stamp chain (4.1)
10     t+9    file the pass descriptor in the pass queue or the hold
====== ====== ============================================================

A missing child ends the walk's reads; the later stages only carry the
result. The runner-up of level L (the oldest valid child other than the one
followed) is built beside the walk: the sixteen children are paired in the
level's data stage, the eight pairs are reduced to two in the next stage by
two four-way picks (all six compares side by side, then a one-hot select),
and the last two in the stage after. The walk also records, per level,
whether it followed the node's oldest child and whether that child was the
node's only one.

4. Passes after the walk
========================

4.1 Removal rewrite
-------------------

A removal (matched fixed receive, committed any-source candidate, spill,
cancel of a chain's head) removes the head h of its chain. The successor n
is read in stage 7, so its stamp is known in stage 8, also during an
any-source hold. In stage 9 the new oldest of every node on the path is
found at once: level L's new oldest is the oldest of its runner-up, the
runner-ups below it and the successor, and the ten pairwise compares of
these five values run side by side. The index is the runner-up's when it
wins and the followed child's otherwise. A node with no result is empty.

The rewrite pass then writes, each level in the cycle after it reads:

* SRC in stage 2: the child takes T1's new oldest stamp, or becomes invalid;
* T1 to T3 in stages 3 to 5: the followed child takes the stamp of the node
  below, or becomes invalid, and the oldest index is updated;
* T4 in stage 6, with its summary: the child takes n and n's stamp, or its
  valid bit clears;
* in stages 6 and 7, n is read and written as the new head (back pointer
  invalid, tail taken from h).

A level whose followed child's stamp does not move is not written, so SRC is
rewritten (and the root recomputed) only when every level below followed its
node's oldest child. Empty nodes are not written; their parent's child
becomes invalid. Nodes and entries are freed in stage 7 of the walk, except
for an any-source candidate (2.6).

4.2 Insert
----------

In stage 6 an insert with stamp X is refused when ``cfg_enable`` is low, HDR
has no free entry, or a level that its path lacks has no free node. A
refused insert writes nothing. Otherwise it takes the lowest free HDR entry e
and one free node at each level from the first missing one down. Allocation
in stage 6 and release in stage 7 happen in request order, because walks
reach those stages in request order.

Release 1.2 also records why an insert is refused, in two cause bits
registered beside stage 7. They are loaded in every cycle with
``cfg_enable`` and with ``~cfg_enable | header_any`` (``header_any`` is set
while HDR has a free entry), the terms that the refusal itself reads in
stage 6.
For a refused insert they give 1 when the slice is disabled, 2 when HDR is
full and 3 when a level has no free node, which is the order of causes in
the specification, section 4.3. Only a refused insert in stage 7 reads
them, so they have no reset. Release 1.1 has no cause bits.

In stage 7 the entry e is written whole, with its back pointer at the
chain's tail t (the head's tail field) or invalid for a new chain, and its
own index as tail. The stored reply leaves then. The write pass follows:

* the parent of the first missing level is read and written with the new
  child (valid, new node, stamp X); nodes below it are written whole with
  their one child as oldest; an existing node keeps its oldest index,
  because X is younger than every stamp in it;
* the T4 child of a new chain takes e and X, and the summary is set;
* for an existing chain, t is read and written with next = e (and tail = e
  when t is the head). When the head is another entry, a fix pass sets its
  tail to e.

4.3 Cancel
----------

A cancel walks its key path as a fixed receive does, but reads the named
entry e in stage 6. It succeeds when the key path exists, e is live, and its
src, tag, handle and stamp[7:0] equal the request's (``len[15:8]`` names e,
``len[7:0]`` holds the check bits). Otherwise it replies "not found" and
changes nothing. A cancel of the head is a removal (4.1). For another entry,
with p its back entry and n its next, fix passes unlink it as listed below.

================== ==========================================================
Position of e      Fix passes
================== ==========================================================
middle             p.next = n; n.back = p
tail, p is head    p.next = none and p.tail = p
tail, p not head   p.next = none; head.tail = p
================== ==========================================================

A fix pass reads one HDR entry in stage 6 and writes it in stage 7.

4.4 Pass queue and issue order
------------------------------

A walk that leaves passes files their descriptor in stage 10: in a
eight-entry pass queue, or in a hold register for an any-source candidate.
A pass copies its descriptor at issue and carries it down the stages. Each
issue slot goes, in this order, to the rewrite of a committed candidate, to
the refresh walk of a promoted offer (5.7), to the next request, and to the
pass at the head of the queue. A request starts only while the queue has
room for every walk in flight, so when requests arrive faster than the
passes drain, the queue fills and the passes take the slot. A younger walk
that issues ahead of an older operation's pass never shares its source,
which is locked (5.2), and changes only its own child of a shared SRC word
(5.3).

A pass issued in cycle t uses SRC in stages 1 and 2, tag level n in stages
n+1 and n+2, and HDR in stages 6 and 7, so a pass issued in cycle t+1 reaches
each macro's first stage in the cycle in which the earlier pass is in that
macro's second stage. The two collide only if the earlier pass uses a macro
in its second stage that the later one reads in its first. The uses of each
pass are listed below.

============== ============================== ==================================
Pass           First stage (read)             Second stage (write, or HDR read)
============== ============================== ==================================
walk           every macro                    HDR
probe          every macro                    every macro
rewrite        each level it rewrites; HDR    the same
               when the successor exists
insert write   the parent of the first new    the parent and every new level;
               level; T4 for a new chain      T4 unless the chain exists; HDR
               under an existing T4 node;     when the chain exists
               HDR when the chain exists
fix            HDR                            HDR
============== ============================== ==================================

The next pass issues in the cycle after a pass whenever the two do not
collide. A walk, which reads every macro, therefore issues only in a cycle
after no issue (or after a pass that uses no macro in its second stage), and
a probe blocks the next cycle, so a search keeps its pace of 16 cycles per
SRC node. A rewrite or insert write pass without HDR can follow a walk at
once. The root counts as settling from the cycle in which a pass in stage 2
writes SRC, so a walk from the root never issues on a result that such a
write is about to change.

5. Hazards
==========

5.1 In-order start
------------------

Requests start strictly in order. A request that must wait holds up all
younger ones, so no operation overtakes an older one.

5.2 Source locks
----------------

Each of the WALKS contexts locks the source index of one operation, from the
issue of its walk until its last pass is issued (or its verdict is a
cancel). A fixed-source request starts only if no context holds its source,
so a source's T1 to T4 nodes and HDR entries never change under a walk, and
what the walk saved stays valid until its passes are written. A lock can be
released when the last pass is issued, because every later pass reads each
macro after that pass wrote it. Two inserts under one new source serialize
on the lock, so the second finds the first's path.

5.3 Shared words
----------------

An SRC word holds eight sources and the root holds all 64 SRC nodes. A pass
changes only its own child's fields of an SRC word, in a read-modify-write
from the latest word, and the root is recomputed from the written word.

5.4 Walks that follow the oldest branch
---------------------------------------

An any-source any-tag receive and a spill start from the root's oldest
node and child, and only when the root has settled. An any-source receive
also waits while another any-source walk is in flight, and while a
candidate is held, unless it is answered with two offers (5.7), so at most
two offers are held. In stage 2 the chosen source is
checked against the locks, and against a pass in stage 1 on the same
source: a last pass that issued in the cycle after the walk has released
its lock and not yet written anything. If another context holds the source,
or such a pass is in stage 1, the walk is dropped and the request waits at
the head of the queue until that lock is released, then starts again from
the root. No younger request starts while such a walk
is in stages 1 and 2. Locked sources may show stamps older than the truth,
never younger, and an insert in flight only adds a stamp younger than every
stored header, so a walk that reaches an unlocked source has found the
oldest header. If the root is empty while an insert is in flight, the walk
waits for it. A fixed-source any-tag receive starts at its SRC node under its
own lock.

The testbench's cancel run reaches this check with six contexts in use. An
any-source receive is held in slice 0 for its verdict, four cancels of other
sources and a fixed receive of the slice's next oldest header follow, and a
second any-source receive, which starts after the commit and while the fixed
receive still holds its lock, must not find that header again. The sequence
is repeated at 24 timings so that the commit falls inside that lock.

5.5 Any-source hold and verdicts
--------------------------------

An any-source receive replies with its candidate (kind 2 and the header's
stamp) or with kind 3, and keeps its lock until its verdict. Verdicts arrive
in order, one per any-source request, and are matched to the requests in an
sixteen-entry verdict queue (one entry for each of the spine's sixteen
credits at most); a verdict for the queue's head is taken in the
cycle it leaves the port register. The head entry is also kept in flops of
its own, loaded with the entry at the read pointer's next value, so that
the take does not wait for a select on the pointer. A commit makes the candidate's entry and
emptied nodes taken (2.6) and issues the rewrite at once. A cancel frees the
context. When the next any-source request has been answered with two offers,
the verdict acts as 5.7 gives.

A candidate of an any-source any-tag walk that is cancelled stays cached. It
is still the slice's oldest header, because a lost verdict removes nothing,
later inserts are younger and its source was locked until the cancel. The
cache is dropped when a walk of any kind is issued for that source, when an
any-source fixed-tag search starts, or when the cache is used. A spill's
walk is issued for the root's oldest source, which is the cached header's
source whenever the spill would remove it, so a spill drops the cache at its
issue. The next any-source any-tag request then needs no walk. Once every
older walk has loaded its reply (no walk in stages 1 to 7) and a context is
free, the request loads the cached reply into the reply register, pushes its
verdict queue entry, releases a taken set (2.6), locks the source again and
holds the candidate as in the paragraph above, all in one cycle and without
an issue slot. A fixed-tag candidate is never cached, because it need not be
the oldest header.

To spare the next any-source walk the root's settling, the candidate's walk
sends its SRC word, without the candidate's child, to the root as a shadow
write in stage 2. The root reduces it without changing itself and keeps the
node, group and root results. At a commit the child's new stamp is picked
against each of them and installed in the same edge, and the rewrite's own
SRC write then changes only the root bit. Any other SRC write makes the
shadow stale. The install then waits for the reduction of the kept word
(5.7) and is lost if the commit comes first, and the root is recomputed as
usual.

5.6 Any-source fixed-tag receive
--------------------------------

This request waits until no context is in use and the root has settled. It
then issues a probe pass for each child of every valid SRC node, a fixed-tag
walk down to T4 that keeps the oldest chain head found. A final walk of the
chosen source reads the head and successor and holds the candidate as in
5.5. With no valid SRC node, or no match, a walk that reads nothing is
issued in its place and replies kind 3 from stage 7, so a taken set (2.6) is
released there as by any any-source walk. Younger requests wait until the
final walk has started.

5.7 Two offers
--------------

While the held candidate A waits for its verdict, the next any-source
any-tag request R does not wait. It is answered with two offers: A, which
stays the slice's oldest header if A loses, and B, the oldest header other
than A, which becomes the oldest if A wins. The spine picks between them
with A's verdict, which it has taken before it reduces R. B is found by a
walk from the point at which B's path leaves A's, and is held as a second
candidate. Requests still start in request order, so nothing younger than R
passes it, and replies leave in request order.

The registers added to the slice are listed below.

=================== ============ ==============================================
Register            Bits         Contents
=================== ============ ==============================================
branch              3            where B lies: 0 another source (the masked
                                 root), 1 to 4 the tag level at which B's path
                                 leaves A's, 5 A's successor, 6 none
branch_valid        1            branch holds for the present hold and masked
                                 root
second_valid        1            B is held, in the second hold register
second_desc         as hold      B's descriptor, filed in stage 10 of its walk
second_context      CW           context that locks B's source
second_source       9            B's source
second_drop         1            A's cancel came while B's walk was in flight
two_offer           1            R has passed its stage-2 check and A's verdict
                                 is still due
offer_passed        1            R has reached stage 7 while A's verdict is due
offer_decided       1            A's verdict came before R reached stage 7
offer_commit        1            that verdict was a commit
promote_due         1            A was committed and B waits to be promoted
refresh_due         1            B was promoted and needs a refresh walk
insert_wait         1            inserts hold (see below)
hold_age            4            cycles since the held candidate was filed,
                                 saturating at 15
=================== ============ ==============================================

Where B lies follows from what A's walk already has: the new oldest of each
level of A's path without A, found in stage 9 for A's removal (4.1), and the
masked root, which is the root's result with A's child taken out of its SRC
word. The shadow write of 5.5 provides the masked root. The root keeps the
shadow's word, with A's child masked, current through every later write of
that SRC node, and while a candidate is held or cached it reduces that word
again in the first cycle in which the root is idle after another SRC write
has made the shadow stale. branch_valid is clear until that reduction has
settled. In the cycle after A's descriptor is filed (or after the masked
root settles), branch is registered as follows:

* 6 when neither the masked root nor A's source holds another header;
* otherwise 0 when the masked root is older than the new oldest of A's
  source, or A's source holds no other header;
* otherwise L, the smallest tag level whose new oldest index is the
  runner-up's and not A's child;
* otherwise 5, since every level keeps A's child and A has a successor.

Two offers need A to be the slice's oldest header, which holds only when A
came from an any-tag walk, from the cache or from a promoted second offer.
After a fixed-tag candidate (5.6), R waits for A's verdict as before.

R issues as a second-offer walk when all of these hold, in one cycle: A is
held and filed and is not a fixed-tag candidate, at least two cycles have
passed since A was filed, its verdict is due and was not taken in this
cycle, two_offer, offer_decided, second_valid,
second_drop, promote_due and refresh_due are clear, no second-offer walk is
in flight, branch_valid is set, the root has settled, a context is free, the
pass queue has room, the slot is free (4.4) and no other walk from the root
is in stages 1 and 2. The walk is issued in the usual issue slot and sets
two_offer and insert_wait. The two cycles are those after which the
verdict comes when A's reply is the last of the eight (5 edges from the
reply at the spine): a verdict that comes that early answers R as in 5.5,
and only a later one makes R take two offers, which cost a walk for B and,
when A wins, a refresh walk. With the wait the loop of any-source receives
won by one slice keeps its 15 cycles (section 9), and the sustained run
gains (runs/throughput.rst). Its path is chosen per level from a
registered choice, as a fixed-key walk chooses by tag:

============ ================================================================
branch       Path of the second-offer walk
============ ================================================================
0            the masked root's node and child, then the oldest child at
             every level, as an any-source walk
1 to 4       A's source and A's child above level L, the runner-up child at
             level L, the oldest child below it
5            A's source and A's children at every level; HDR is read at A's
             successor instead of the chain head
6            no walk: the request replies kind 3 with ``rsp_second``, in
             order, as a walk that misses does
============ ================================================================

A branch-6 answer needs no context, but it waits while an insert is in
flight (between its issue and its last pass), because branch was
registered before that insert's SRC write reached the masked root. The
write makes the shadow stale, and branch is registered again once the
masked root has settled. A branch-6 answer counts as a second-offer issue
in every respect: it sets two_offer and insert_wait, pushes a verdict
queue entry in stage 7, and counts as having passed stage 7 for 2.6.

The second-offer walk sends no shadow write, so the shadow and the masked
root stay those of A until A's verdict. In stage 2 the walk is checked as a
walk from the root is (5.4): against the locks, of which A's own does not
count since B may lie in A's source, and against a pass in stage 1 on B's
source. No younger request starts while it is in stages 1 and 2, and no
verdict is taken then. A dropped walk clears two_offer and insert_wait, and
R waits at the head and retries as in 5.4, after the masked root has
settled again. If the masked root is empty while an insert is in flight, R
waits for it, as an empty root does.

The walk takes a context and locks B's source, reads B and its successor,
and builds B's runner-ups and new oldest stamps as any walk does. In stage
7 it loads the reply (kind 2 with B's fields, ``rsp_any`` and ``rsp_second``
set) and pushes a verdict queue entry, with a candidate when B was found or
when A has already lost. In stage 10 it files B's descriptor into the
second hold register instead of the pass queue. B's entry and nodes stay
marked under B's lock.

A's verdict is taken as in 5.5, from the head of the verdict queue, as the
first entry with a candidate. While two_offer is set it acts as listed
below. R's own verdict comes later and acts on the candidate that R
holds by then, as 5.5 describes.

============= ================================================================
A's verdict   Action
============= ================================================================
commit        A is removed as in 5.5, by its rewrite, which is the next pass
              to issue. B becomes the held candidate of R once the rewrite has
              issued and left the hold register and B has been filed: the
              second hold register moves into the hold register, second_valid
              clears and refresh_due is set. A's entry and emptied nodes are
              freed at the commit when R has passed stage 7, and otherwise
              taken as in 2.6.
cancel        A stays held as R's candidate, under its own lock, and R's
              verdict queue entry gets a candidate. B is dropped: its context
              is freed at once when B has been filed, or at B's stage 10
              through second_drop, and nothing of B is written. The cache of
              5.5 is not set, since A is still held.
============= ================================================================

Either verdict clears two_offer and insert_wait. Every promoted offer is
read again, since its descriptor was built before A's rewrite. With
refresh_due set, the next issue slot goes to a refresh walk of B's key: a
fixed-source, fixed-tag walk that issues after A's rewrite, under B's lock,
reads B as the chain head and its successor again, sends its SRC word to
the root as the shadow write of a candidate's walk does, and files a new
descriptor into the hold register, with no reply. refresh_due clears when
that walk issues, and the hold is filed when it reaches stage 10. Until
then an any-source request waits at the head, and no verdict is taken while
a promotion or refresh is due or a committed candidate has not left the
hold register: R's own verdict, which can arrive 5 edges after R's reply and
so before the refresh walk files, waits in the verdict queue (whose entries
keep each verdict and its commit bit) and is taken after the filing. A commit then removes B with the refreshed descriptor,
and a cancel frees B's context only after the refresh walk, whose lock it
is. B's reply fields do not change: A's rewrite moves only pointers and
stamps on A's path, and B's header and stamp stay.

The refresh walk's shadow write gives the masked root for B, read after A's
rewrite has written SRC, and branch_valid stays clear until that reduction
has settled. The masked root of A is not used for B, since it still holds B
itself.

A third any-source request that finds two_offer, offer_decided,
second_valid or promote_due set, or a second-offer walk in flight, waits at
the head until A's verdict has been taken and R's walk has passed, and is
then judged again.

Inserts. The interface specification frees a committed candidate's entry
for every event after the next any-source receive, so an insert younger
than R must not decide its entry or its refusal before A's verdict when
that verdict can change them. insert_wait is set in the cycle in which R
issues its second-offer walk, and cleared when A's verdict is taken or R's
walk is dropped. While it is set, an insert at the head waits if another
insert is between its issue and stage 7, or A's entry is lower than the
lowest free entry, or HDR has no free entry, or any tag level has no free
node. The free lists are taken as they stood in the previous cycle, which
keeps the 256-entry encoder off the issue path. Entries freed since then
can only lengthen the wait, and an insert that allocated in that cycle is
still in stage 7, so the insert is judged on the free lists that it finds
in stage 6. Other inserts, and every receive and cancel on another source,
go on.

Collisions are resolved as follows.

* A verdict taken in the cycle in which R could start blocks R in that
  cycle. R is judged in the next cycle on the holds that the verdict left:
  after a cancel it is answered from the cache or walks as in 5.5, and after
  a commit it walks once the rewrite and the root allow.
* A's commit while B's walk is in flight issues A's rewrite at once. When B
  lies in A's source, the rewrite reads every level after B's walk has read
  it, so B's reply is right and only B's descriptor goes stale, which the
  refresh walk replaces. When B is A's successor, the rewrite makes B the
  chain head, and the refresh walk reads it as such.
* A's cancel while B's walk is in flight sets second_drop. B's reply still
  leaves with ``rsp_second`` set, and the spine takes A for R.
* A fixed receive, cancel or insert of B's source, younger than R, waits on
  B's lock. One older than R that is still in flight on B's source drops
  B's walk in stage 2, as above. A spill is an oldest-branch walk and meets
  A's and B's locks in stage 2 like any other.
* A commit that empties nodes under A and B's shared source keeps B's nodes,
  because B's header is still under them. The nodes that A alone used are
  found in stage 9 of A's walk, when B was still present.
* A core reset clears both hold registers, every flag above and the verdict
  queue with the rest of the slice (section 8).

6. Spill
========

A spill with the held insert's stamp S starts like an any-source walk. If
the root is empty, or ``(S - h) mod 2^24`` is below 2^23 for the root's
oldest stamp h, it replies kind 3 and changes nothing. Otherwise it removes
the oldest header as a matched receive would and replies kind 6.

7. Replies and status
=====================

Every request's reply is loaded into the reply register in its walk's stage
7, or, for an any-source request answered from the cache, once no walk is in
stages 1 to 7, so replies leave in request order, one per request. The
request stays in the intake queue until then. The reply fields are listed below.

============== ========= ========= =========== ==============================
Request        Kind      src       handle, len stamp
============== ========= ========= =========== ==============================
insert         0 or 1    request   request;    X
                                   len = entry
                                   and X[7:0]
                                   for kind 0
receive        2 or 3    header or header or   header (kind 2)
                         request   request
cancel         4 or 5    header or header or   header (kind 4)
                         request   request
spill          6 or 3    header or header or   header (kind 6)
                         request   request
other op       7         request   request     --
============== ========= ========= =========== ==============================

In release 1.2 the reply to a refused insert carries its cause (4.2) in
``src[1:0]``, and every other field is as listed. In release 1.1 those bits
are the request's, and the spine's result leaves the cause 0. The slice's
ports are the same in both releases. The stamp of a refused reply is
unused, but the spine's reply queues keep only kind, src, handle and len.
Bits 2:0 of the src of every reply to an insert equal the slice's own
index, because the spine steers an insert by ``src[2:0]``, so these bits
tell the spine nothing that it does not already know. The spine restores
them from its order queue. Only a refused insert sets the stage-7 refused
flag, so that flag alone selects the cause, and the cause replaces the
request's bits ahead of the select of HDR read data. No reply held for the
any-source cache is an insert's, so the cached reply never holds a cause.

``rsp_any`` is set in every reply to an any-source request. ``rsp_second``
is set in a reply with two offers (5.7): the reply's own fields are the
second offer, kind 2, or kind 3 when the slice has no header besides the held
candidate, and the held candidate is offered as well.

``sts_oldest_stamp`` is the root's oldest stamp, copied whenever the root
has settled, or, when that is older or the root is empty, the stamp of the
first insert in flight. A header is thus reported from its insert's start
until its removal has been written and the root has settled.

8. Clock gating and reset
=========================

The slice's clock passes through ``umq_icg``. Its enable is ``req_wake``,
the wake registered at the port (which keeps the gate open for the edge that
samples the request), the reset register, and the slice being busy: a
request queued, a context, pass or walk in flight, a verdict awaited, the
root settling, a reply in the register, or a reported stamp not yet
settled, plus three cycles after. Its test enable is ``scan_en``.

``rst`` goes to one register on the ungated clock. That register opens the
gate and resets every other flop synchronously: queues, contexts, pass queue,
hold, the cached candidate, verdict queue, pipeline, root, T4 summaries and
free lists. No SRAM is
cleared. Every other port input is registered before use, and every output
comes from a register.

9. Latency
==========

Latency is counted from the edge that samples ``req_valid`` in the port
register to the first cycle with ``rsp_valid`` high, without contention. The
request is issued from the port register (through the queue's bypass) in the
next cycle, and the reply register is loaded in stage 7. The counts are
listed below.

================================== ==========================================
Request                            Cycles
================================== ==========================================
insert, stored or refused          8
receive, fixed source, either tag  8
any-source any-tag receive         8
cancel, any entry                  8
spill, removing or not             8
any-source fixed-tag receive       18 + 16 per valid SRC node
================================== ==========================================

A request answered with two offers replies 8 edges after its walk issues,
as any walk does. It issues once the held candidate's descriptor is filed
and branch is registered, 11 edges after the held candidate's walk issued.
When a slice wins one any-source receive after another with no other slice
replying late, each verdict comes within the two cycles that R waits
(5.7), so no request takes two offers and the loop keeps the 15 edges
below. Without that wait the first result of the bench's loop came 12
cycles after the one before and the loop averaged 18.33 cycles, because
each promoted offer is read again by its refresh walk before its verdict
(runs/throughput.rst).

In the slice that wins an any-source receive, the next any-source request's
reply follows 10 edges after the verdict is sampled at the port (rewrite
issued with the verdict, next walk two cycles later) when the shadow install
applies, and 4 edges more when the root must settle instead. In a slice
that loses, a waiting any-source any-tag request answers from the cache
(5.5), and its reply register is loaded 2 edges after the cancel is sampled
at the port.

10. Walk contexts
=================

WALKS (12 in this design, legal 12 to 24) is the number of contexts, that
is of operations that can hold a source lock at once. It sizes the lock
table and its comparators. Each context holds a source index and three
flags; what the passes need is in the pass queue and the holds. A context is
taken when a walk issues and freed when its last pass reaches stage 7, or
at the verdict of a held candidate. The walks in flight are bounded by the
pass-queue rule of 4.4: walks and queued passes together stay below eight.
Passes issued from the queue keep their contexts for up to seven more
cycles, and the two hold registers keep theirs until their verdicts, so
more than eight contexts can be in use (8 to 10 in the sustained run of
release 1.1), and a request whose slot is free waits only when all twelve
are.

The testbench's latency run reaches ten contexts in one slice: ten requests
on ten sources in consecutive cycles, each leaving a pass that uses HDR, so
that eight walks and queued passes fill the queue rule's bound and the
ninth and tenth walks take contexts 8 and 9 before the first pass reaches
stage 7. Their results leave exactly 4 cycles apart; with only eight
contexts the ninth walk would wait, and the results would leave 10 apart.
