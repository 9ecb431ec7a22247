.. ===========================================================================
.. design_review.rst  Review findings and their fixes
.. ===========================================================================

====================================
Cantanhede-UMQ design review results
====================================

The plan was reviewed before any design work, and the slice pipeline as
specified was reviewed a second time. Each finding was shown by a concrete
failing case, fixed in the specification, and given a test or run that
covers it. No finding was waived and no requirement was eased. Findings R1 to
R10 come from the first review and S1 to S5 from the second.

The findings are listed below. Section numbers in the fix column refer to
the Cantanhede-UMQ specification. A high finding breaks a function or a
limit of the requirements, and a medium one threatens a budget without
breaking a function. None of the covering runs exists yet, so every entry is planned.

==== ======================================== ======== ==================================== ==============================
ID   Failing case                             Severity Fix in the specification             Covered by
==== ======================================== ======== ==================================== ==============================
R1   An insert of (8, 5) and, one cycle       high     Every operation marks the words of   bench runs ``test=hazards``
     later, a receive of (8, 5): the receive           its path from its read to its        and ``test=capacity``,
     read T4 before the insert's write and             rewrite, inserts counting as         planned. Murphi model of the
     found no match. Two inserts under one             rewrites. A dependent operation      slice pipeline (``make
     new source each allocated a path, the             waits and takes the rewritten word   model``), planned.
     second SRC write dropped the first                (5.2, 5.3).
     header, and four nodes leaked.
R2   A cancel deep in a chain, then an insert high     Walks start in request order and     bench runs ``test=hazards``
     to the same slice: the insert replied             reach the reply register in that     and ``test=random``, planned.
     first, and the result stage gave each             order, so replies leave in request   Murphi model of the spine-
     event the other's result.                         order (4.1, 5.6).                    slice protocol (``make
                                                                                            model``), planned.
R3   With h (source 8, tag 5, stamp 100), h2  high     An oldest-branch walk whose branch   bench runs ``test=hazards``
     (8, 5, 300) and g (512, 2, 101) stored            is being rewritten restarts from its and ``test=anysource``,
     in slice 0, a second any-source any-tag           top once the rewrite is written.     planned. Murphi model of the
     receive waited at h, took the rewritten           Only fixed-key walks resume in place slice pipeline, planned.
     T4 word and returned h2, although g was           (5.3).
     the oldest.
R4   Back-to-back any-source receives looped  high     Runner-ups are computed during the   bench run ``test=sustained``
     in 21 to 29 cycles, because the removal           walk, the successor's stamp is read  (``FIGURE events_per_cycle``),
     recomputed each level with compare                during the hold, and one pass        planned. bench run
     trees. At one such receive every 22               rewrites every level from known      ``test=anysource``, with the
     events this capped the sustained run at           fields. The loop is 19 cycles        loop in cycles, planned.
     0.69 to 0.88 events per cycle.                    against one receive every 22 events
                                                       (4.3, 10.2).
R5   After an APB count load, six inserts     high     Each slice reports its oldest stamp  bench run ``test=ageing``,
     were stamped before the spill flag                every cycle, and the intake holds    with a count load followed by
     reached the intake. The root then took a          any insert 2^23 or more past a       a burst of inserts to the
     burst header as older than the old                report and issues spills ahead of it ageing slice, planned.
     header B, which was never spilled.                (6.5).
R6   Slice 5 held H and got no further        high     Ageing is decided at the spine from  bench run ``test=ageing``,
     requests, so it was never clocked. After          the reports, and the spill request   with traffic to other slices
     2^24 inserts H looked young and lost to           wakes the slice (6.5).               only, planned.
     newer headers.
R7   At power-up the closed gates kept free   high     The reset opens every gate, is held  bench run ``test=resets``,
     lists and contexts at their power-up              for each slice's distribution delay, planned. Four-state simulation
     values, and the first any-source receive          and clears every queue, context and  with no unknown control output
     committed a header never inserted. A              credit. ``ev_ready`` stays low until after reset, planned.
     core reset in mid-traffic left contexts           every slice is out of reset (8.1).
     whose replies paired with new events.
R8   With ``res_ready`` low for 100 cycles,   high     A credit is a south reply-queue      bench run
     slices returned credits as walks                  slot, eight per slice, taken at      ``test=backpressure``, with
     started, about 90 events entered, and             issue and returned at pop. The order long and random ``res_ready``
     their replies overfilled the south                queue holds 64, and spills take      stalls in sustained traffic,
     queues.                                           credits (6.3).                       planned.
R9   A cancel searched its key's chain. The   high     A cancel names the entry index and   bench run ``test=latency``,
     seventh header of a key took 21 cycles            stamp check bits of the stored       with a cancel of the seventh
     with no other traffic, and a key of 200           result. One HDR read, then an unlink of eight headers, planned.
     headers about 214.                                through next and back pointers       bench run ``test=cancel``,
                                                       (4.3).                               planned.
R10  Five hold buffers on each of a slice's   medium   The SRAMs' clock pins join the       A placed and routed slice,
     2,514 SRAM inputs would add about 12,600          register tree one or two levels      with hold at FF and the cell
     cells per slice, and the T4 rung's                above the leaves, about 40 ps early  count after the tree and
     channel reached about 60% before the              at FF. Hold buffers that remain are  repair. No such run exists
     tree and repair.                                  counted (11.1).                      yet: planned.
S1   An any-source receive held h, the only   high     A removal never uses a word or       bench run ``test=hazards``,
     header of (8, 5), and had read during             runner-up rewritten after it read    planned. Murphi model of the
     the hold that h had no successor. A               it. Marks stay through the hold, and slice pipeline, planned.
     younger insert of (8, 5) appended h2.             a waiting operation takes the whole
     The commit removed h with the stale               rewritten word (5.2, 5.4).
     successor, cleared the key, and h2 was
     lost.
S2   An any-source any-tag receive waited at  high     Walks start in intake order and keep bench run ``test=hazards``,
     the root behind a pending insert. A               it at every level. A waiting         planned. Murphi model of the
     fixed receive of (8, 5) one cycle later           operation holds up every younger     slice pipeline, planned.
     passed it and removed h, the oldest               one, started or not (5.1).
     header, so the older receive returned a
     younger one.
S3   A cancel named entry 12 after its header high     Each HDR entry has a live bit in     bench runs ``test=cancel`` and
     had been matched. The SRAM word still             flops, set when written and cleared  ``test=resets``, planned.
     held the old source, tag, handle and              at removal and reset. A cancel of an
     stamp, so every check passed and the              entry that is not live answers not
     cancel unlinked a free entry. The same            found and changes nothing (3.3,
     happened with an entry not written since          5.5).
     reset.
S4   T2 held 64 nodes. An insert of an        high     An insert is refused only if a level bench run ``test=capacity``,
     existing key, whose path lacked no node,          that its path lacks has no free      planned.
     was refused because the intake reserved           node, or the header store is full,
     a node at every level. Another insert             judged on the state after every
     was refused for nodes that an older               older operation. Nothing is reserved
     insert had reserved and did not need.             at intake (4.2).
S5   After a spill removed slice 3's oldest   high     A spill carries the held insert's    bench run ``test=ageing``,
     header, its report showed the old stamp           stamp. The slice removes its oldest  planned.
     for a few more cycles. A second spill             header only when it is 2^23 or more
     issued on that report removed a header            older, and otherwise replies kind 3,
     10 inserts old and returned it as aged.           which the spine discards (6.5).
==== ======================================== ======== ==================================== ==============================

The Murphi models check, at the smallest size at which requests collide,
that a header matches at most once and oldest first, that none is lost, that
replies pair with their events, and that nothing deadlocks. Each
counterexample they find becomes a bench test.
