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
breaking a function. Bench runs are those of the top-level testbench, each
on its generated case file, and every one of them passes on the RTL unless
the entry says otherwise. The two Murphi models run under ``make model``.

==== ======================================== ======== ==================================== ==============================
ID   Failing case                             Severity Fix in the specification             Covered by
==== ======================================== ======== ==================================== ==============================
R1   An insert of (8, 5) and, one cycle       high     Operations start in request order    bench ``test=hazards``
     later, a receive of (8, 5): the receive           and hold a lock on their source from (insert then receive of one
     read T4 before the insert's write and             walk to rewrite. A later operation   key, inserts under one new
     found no match. Two inserts under one             on a locked source waits (5.1, 5.2). source, capacity after
     new source each allocated a path, the                                                  drain). Murphi pipeline model.
     second SRC write dropped the first
     header, and four nodes leaked.
R2   A cancel deep in a chain, then an insert high     Walks start in request order and     bench ``test=hazards`` and
     to the same slice: the insert replied             reach the reply register in that     ``test=random``. Murphi
     first, and the result stage gave each             order, so replies leave in request   protocol model.
     event the other's result.                         order (4.1, 5.6).
R3   With h (source 8, tag 5, stamp 100), h2  high     A walk that follows the oldest       bench ``test=hazards`` (two
     (8, 5, 300) and g (512, 2, 101) stored            branch and reaches a locked source   any-source receives, any tag
     in slice 0, a second any-source any-tag           restarts from its top once the lock  behind a fixed receive) and
     receive waited at h, took the rewritten           is released (5.3).                   ``test=anysource``. Murphi
     T4 word and returned h2, although g was                                                pipeline model.
     the oldest.
R4   Back-to-back any-source receives looped  high     Runner-ups are computed during the   bench ``test=sustained``
     in 21 to 29 cycles, because the removal           walk, the successor's stamp is read  (FIGURE events_per_cycle) and
     recomputed each level with compare                during the hold, and one pass        ``test=anysource`` (FIGURE
     trees. At one such receive every 22               rewrites every level from known      anysource_loop_cycles, 15,
     events this capped the sustained run at           fields (4.3, 10.2).                  and, with the losing slices
     0.69 to 0.88 events per cycle.                                                         busy with inserts,
                                                                                            anysource_busy_loser_cycles,
                                                                                            15). The sustained figure is
                                                                                            still below 0.9: see the
                                                                                            README.
R5   After an APB count load, six inserts     high     Each slice reports its oldest stamp  bench ``test=ageing`` (burst
     were stamped before the spill flag                every cycle, and the intake holds    of inserts to the ageing
     reached the intake. The root then took a          any insert 2^23 or more past a       slice after a count load, and
     burst header as older than the old                report and issues spills ahead of it an insert still in flight when
     header B, which was never spilled.                (6.5).                               a count load makes it old).
R6   Slice 5 held H and got no further        high     Ageing is decided at the spine from  bench ``test=ageing`` (old
     requests, so it was never clocked. After          the reports, and the spill request   header in a quiet slice).
     2^24 inserts H looked young and lost to           wakes the slice (6.5).
     newer headers.
R7   At power-up the closed gates kept free   high     The reset opens every gate, is held  bench ``test=resets`` (core
     lists and contexts at their power-up              for each slice's distribution delay, and APB resets alone in
     values, and the first any-source receive          and clears every queue, context and  mid-traffic, first access
     committed a header never inserted. A              credit. ``ev_ready`` stays low until after each, core reset with
     core reset in mid-traffic left contexts           every slice is out of reset (8.1).   headers in every slice, then
     whose replies paired with new events.                                                  the old keys). The four-state
                                                                                            run (``make four-state``)
                                                                                            shows no unknown control
                                                                                            output after reset.
R8   With ``res_ready`` low for 100 cycles,   high     A credit is a south reply-queue      bench
     slices returned credits as walks                  slot, eight per slice, taken at      ``test=backpressure``.
     started, about 90 events entered, and             issue and returned at pop. The order
     their replies overfilled the south                queue holds 64, and spills take
     queues.                                           credits (6.3).
R9   A cancel searched its key's chain. The   high     A cancel names the entry index and   bench ``test=latency``
     seventh header of a key took 21 cycles            stamp check bits of the stored       (cancel of the seventh of
     with no other traffic, and a key of 200           result. One HDR read, then an unlink eight, 15 cycles) and
     headers about 214.                                through next and back pointers       ``test=cancel``.
                                                       (4.3).
R10  Five hold buffers on each of a slice's   medium   The SRAMs' clock pins join the       Slice run 25, routed, under
     2,514 SRAM inputs would add about 12,600          register tree one or two levels      sign-off (SIGNOFF PASS): hold
     cells per slice, and the T4 rung's                above the leaves, about 40 ps early  +10.0 ps at FF and +30.7 ps at
     channel reached about 60% before the              at FF. Hold buffers that remain are  SS, with 1,932 hold buffers in
     tree and repair.                                  counted (11.1).                      the slice (runs/slice_route.rst).
S1   One T4 node holds three single headers   high     Operations on one source never       bench ``test=hazards`` (fixed
     (tags 1, 2 and 3, stamps 10, 20, 30).             overlap, because each holds its      receives then any-tag
     Fixed receives of tags 1 and 2 in                 source's lock from walk to rewrite,  receive). Murphi pipeline
     consecutive cycles: the second saved              so a runner-up is never stale (5.2,  model.
     tag 1 as its runner-up before the first           5.4).
     removed it, and wrote a stamp that no
     header has. A later any-tag receive
     missed tag 3.
S2   Slice 0 holds A (0, 1, stamp 10) and B   high     Operations start in request order,   bench ``test=hazards`` (fixed,
     (64, 2, 20). A fixed receive of A, an             and a waiting operation holds up     any-source, fixed). Murphi
     any-source any-tag receive and a fixed            every younger one (5.1).             pipeline model.
     receive of B arrive back to back. The
     wildcard waited behind the first
     receive, the third passed it and took
     B, and the wildcard found nothing.
S3   A, B and C of one key sit in entries 5,  high     Each HDR entry has a live bit in     bench ``test=cancel``
     6 and 7. After A and B were matched, a            flops, set when written and cleared  (cancel of a matched header,
     cancel of A still found A's fields in             at removal and reset. A cancel of an of a reused entry).
     entry 5, unlinked it, freed the entry             entry that is not live answers not
     twice and let B be matched again.                 found and changes nothing (3.3,
                                                       5.5).
S4   A slice holds 64 single-header sources,  high     An insert is refused only if a level bench ``test=capacity``
     so the tag levels are full while HDR has          that its path lacks has no free      (level full, full levels with
     192 free entries. An insert of a stored           node, or the header store is full,   existing keys until the store
     key was refused because nodes were                judged on the state after every      is full).
     reserved at intake.                               older operation (4.2).
S5   Slice 3 holds X (stamp 0) and Y          high     A spill carries the held insert's    bench ``test=ageing`` (spill
     (2^23 - 8). A receive of X is in flight           stamp. The slice removes its oldest  against a receive of the same
     when an insert stamped 2^23 makes the             header only when it is 2^23 or more  header).
     intake issue a spill on the stale                 older, and otherwise replies kind 3,
     report. The spill removed Y, a young              which the spine discards (6.5).
     header.
==== ======================================== ======== ==================================== ==============================

The Murphi models check, at the smallest size at which requests collide,
that a header matches at most once and oldest first, that none is lost, that
replies pair with their events, and that nothing deadlocks. Their broken
variants and the event sequences that they found are described with the
models.
