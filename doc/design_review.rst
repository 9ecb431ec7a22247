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
R10 come from the first review and S1 to S5 from the second. T1 to T10 come
from a review of the changed any-source path (the early verdict and the two
offers of section 10.4). Two of them, T4 and T8, describe behaviour that the
design already had, and only the text was made clear. U1 to U9 come from a
review of the plan as changed for release 1.1 (the pass issue rule, the two
offers as built, the walk contexts), given only the requirements and the
changed plan; the design was changed or the text made clear for each.

The findings are listed below. Section numbers in the fix column refer to
the Cantanhede-UMQ specification. A high finding breaks a function or a
limit of the requirements, and a medium one threatens a budget without
breaking a function. Bench runs are those of the top-level testbench, each
on its generated case file, and every one of them passes on the RTL unless
the entry says otherwise. The two Murphi models run under ``make model``.

==== ======================================== ======== ==================================== ==============================
ID   Failing case                             Severity Fix in the specification             Covered by
==== ======================================== ======== ==================================== ==============================
R1   An insert of (8, 5) and, one cycle       high     Operations start in request order    bench ``test=hazards`` (insert
     later, a receive of (8, 5): the receive           and hold a lock on their source from then receive of one key,
     read T4 before the insert's write and             walk to rewrite. A later operation   inserts under one new source,
     found no match. Two inserts under one             on a locked source waits (5.1, 5.2). capacity after drain). Murphi
     new source each allocated a path, the                                                  pipeline model.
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
     were stamped before the spill flag                every cycle, and the intake holds    of inserts to the ageing slice
     reached the intake. The root then took a          any insert 2^23 or more past a       after a count load, and an
     burst header as older than the old                report and issues spills ahead of it insert still in flight when a
     header B, which was never spilled.                (6.5).                               count load makes it old, with
                                                                                            ``+also=ageing_inflight`` an
                                                                                            insert still being written
                                                                                            into the root when the load
                                                                                            takes effect).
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
R8   With ``res_ready`` low for 100 cycles,   high     A credit is a south reply-queue      bench ``test=backpressure``.
     slices returned credits as walks                  slot, eight per slice, taken at
     started, about 90 events entered, and             issue and returned at pop. The order
     their replies overfilled the south                queue holds 64, and spills take
     queues.                                           credits (6.3).
R9   A cancel searched its key's chain. The   high     A cancel names the entry index and   bench ``test=latency`` (cancel
     seventh header of a key took 21 cycles            stamp check bits of the stored       of the seventh of eight, 15
     with no other traffic, and a key of 200           result. One HDR read, then an unlink cycles) and ``test=cancel``.
     headers about 214.                                through next and back pointers
                                                       (4.3).
R10  Five hold buffers on each of a slice's   medium   The SRAMs' clock pins join the       Slice run 25, routed, under
     2,514 SRAM inputs would add about 12,600          register tree one or two levels      sign-off (SIGNOFF PASS): hold
     cells per slice, and the T4 rung's                above the leaves, about 40 ps early  +10.0 ps at FF and +30.7 ps at
     channel reached about 60% before the              at FF. Hold buffers that remain are  SS, with 1,932 hold buffers in
     tree and repair.                                  counted (11.1).                      the slice
                                                                                            (runs/slice_route.rst).
S1   One T4 node holds three single headers   high     Operations on one source never       bench ``test=hazards`` (fixed
     (tags 1, 2 and 3, stamps 10, 20, 30).             overlap, because each holds its      receives then any-tag
     Fixed receives of tags 1 and 2 in                 source's lock from walk to rewrite,  receive). Murphi pipeline
     consecutive cycles: the second saved tag          so a runner-up is never stale (5.2,  model.
     1 as its runner-up before the first               5.4).
     removed it, and wrote a stamp that no
     header has. A later any-tag receive
     missed tag 3.
S2   Slice 0 holds A (0, 1, stamp 10) and B   high     Operations start in request order,   bench ``test=hazards`` (fixed,
     (64, 2, 20). A fixed receive of A, an             and a waiting operation holds up     any-source, fixed). Murphi
     any-source any-tag receive and a fixed            every younger one (5.1).             pipeline model.
     receive of B arrive back to back. The
     wildcard waited behind the first
     receive, the third passed it and took B,
     and the wildcard found nothing.
S3   A, B and C of one key sit in entries 5,  high     Each HDR entry has a live bit in     bench ``test=cancel`` (cancel
     6 and 7. After A and B were matched, a            flops, set when written and cleared  of a matched header, of a
     cancel of A still found A's fields in             at removal and reset. A cancel of an reused entry).
     entry 5, unlinked it, freed the entry             entry that is not live answers not
     twice and let B be matched again.                 found and changes nothing (3.3,
                                                       5.5).
S4   A slice holds 64 single-header sources,  high     An insert is refused only if a level bench ``test=capacity`` (level
     so the tag levels are full while HDR has          that its path lacks has no free      full, full levels with
     192 free entries. An insert of a stored           node, or the header store is full,   existing keys until the store
     key was refused because nodes were                judged on the state after every      is full).
     reserved at intake.                               older operation (4.2).
S5   Slice 3 holds X (stamp 0) and Y (2^23 -  high     A spill carries the held insert's    bench ``test=ageing`` (spill
     8). A receive of X is in flight when an           stamp. The slice removes its oldest  against a receive of the same
     insert stamped 2^23 makes the intake              header only when it is 2^23 or more  header).
     issue a spill on the stale report. The            older, and otherwise replies kind 3,
     spill removed Y, a young header.                  which the spine discards (6.5).
T1   Slice 0 holds A (source 0, tag 0, stamp  high     While B's refresh walk is due or in  bench case B8
     10) and B (0, 1, 11) on shared T1 to T4           flight, the verdict queue's head is  (tests/cases/anyorder.txt,
     nodes. Two any-source any-tag receives            not taken. The verdict is taken in   hazards run), with the two
     back to back: the second is answered              the cycle after the refresh walk     offers built; the offers case
     with two offers, B's commit reaches the           files, and a cancel frees B's        of the errors_apb run.
     slice before B's refresh walk has filed,          context only then (slice design
     and B is removed with the descriptor              description, 5.7).
     built while A was present. T4's oldest
     index names A's empty child, four nodes
     leak and stamp 10 stays reported, so
     ageing later holds every insert.
T2   Slice 0 holds Z (0, 1, stamp 10) and A   high     Two offers are made only when the    bench case offers.txt
     (8, 5, 20), slice 1 holds W (1, 5, 5).            held candidate came from an any-tag  (errors_apb run), T2 sequence
     An any-source receive of tag 5 holds A            walk, from the cache or from a       and two variants, with the two
     in slice 0, and the next any-source               promoted offer. After a fixed-tag    offers built.
     any-tag receive is answered with two              candidate the next receive waits for
     offers. W wins the first, so the spine            the verdict (4.4; slice design
     takes A, the previous offer, for the              description, 5.7).
     second, and Z, the oldest header, stays
     stored.
T3   With res_ready low, twelve any-source    high     The verdict queue holds eight        bench test=backpressure (stall
     receives back to back: three results              entries, since the credits allow at  during any-source receives)
     stall in the result, output and skid              most eight broadcasts issued and not passes with the early verdict
     registers, the credits let eight more             yet taken by the result stage (6.3;  built, and fails with a
     broadcasts issue, each is reduced as its          spine design description, 5.2).      four-entry verdict queue.
     replies arrive, and the fifth push
     overflows a four-entry verdict queue, so
     a winner is lost.
T4   A lost candidate A stays cached in slice high     No change of design: a spill's walk  No directed bench case. In the
     0. After a count load, an insert of               is issued for the root's oldest      RTL the spill's issue drops
     source 8 is held and a spill removes A,           source, which is A's source whenever the cache (read in the code,
     and the next any-source receive is                the spill removes A, and a walk      not run).
     answered from the cache with A, which             issued for the cached source drops
     was already returned as an aged spill.            the cache (5.5 of the slice design
                                                       description, which now says so).
T5   Slice 0 holds A, B and C at SRC nodes 0, medium   The second-offer walk sends no       bench case offers.txt
     1 and 2. Two any-source any-tag                   shadow write. When B is promoted,    (errors_apb run), T5 sequence
     receives, with A's commit two cycles              the masked root is computed again    with the commit moved by gaps
     late: the second-offer walk's shadow              from B's SRC word, and branch_valid  and delays.
     write replaced A's shadow, and A's                stays clear until it has settled
     install then left the root naming the             (slice design description, 5.7).
     removed A, or without B.
T6   An any-source receive has five offers in high     The core reset clears the candidate  bench test=resets (core resets
     the candidate queues when the core reset          and verdict queues, the unreduced    in mixed traffic with
     is asserted. The stale offers stay at             count, the sent bits, won and the    any-source receives), with the
     the heads, the next receive's reduction           previous offers, and in the slice    early verdict built.
     mixes them with new offers and commits a          the cached candidate (8.1; spine
     candidate that its slice does not hold,           design description, 7).
     and an unreduced count left at four
     stops every later any-source receive.
T7   Slice 0 holds only A, in entry 0. Two    medium   A branch-6 answer counts as a        bench case B9 (anyorder.txt)
     any-source any-tag receives and then an           second-offer issue: it sets          and offers.txt (errors_apb
     insert to slice 0, with another slice's           two_offer and insert_wait, pushes a  run): inserts after a branch-6
     first reply late: the second receive is           verdict queue entry with             answer take entry 0, also two
     answered with branch 6 and no walk, no            verdict_second, and counts as having in a row.
     insert wait is set, and the insert takes          passed stage 7 (slice design
     entry 1 although entry 0 is free after            description, 5.7).
     the second receive.
T8   Slice 0 holds only A. An any-source      medium   No change of design: a search with   bench test=anysource (a
     any-tag receive takes A, an any-source            no match, or with no valid SRC node, fixed-tag any-source receive
     receive of tag 7 matches nothing, and             issues a walk that reads nothing and with no match after an
     then an insert of (0, 0) follows: if no           replies from stage 7, where the      any-source match, then
     walk of the second receive reached stage          taken set is released. The slice     inserts).
     7, entry 0 would stay taken and the               design description (5.6) now says
     insert would take entry 1.                        so.
T9   The plan (4.2, 4.3) and the interface    low      Plan 4.2 and 4.3 and the interface   The reference model's tests;
     specification (3) said that no insert             specification's note now agree with  the ports' behaviour is
     waits for a verdict and that the taken            the slice design description (2.6,   unchanged.
     set returns when the next any-source              5.7).
     request starts, while the slice design
     description makes an insert behind two
     offers wait. The results at the ports
     are the same.
T10  The spine's reduction registers added up low      Reduction registers 315 bits with    Synthesis of the top's own
     to 267 bits, not 275, and the plan                the eight-entry verdict queue. Plan  logic with the early verdict:
     (12.3) gave 5,184 reply queue flops               12.3 counts 5,144 reply queue flops  17,622 cells, 7,865 flops.
     against 5,144 and left out the new                and the new registers, and the reply
     registers.                                        queues no longer hold the stamp
                                                       (spine design description, 10).
U1   A held in entry 7, free entries 5 and 9. high     While insert_wait is set, only one   bench offers.txt (two inserts
     R issues with two offers; inserts I3 and          insert at a time goes from issue to  in a row behind a branch-6
     I4 issue before I3 reaches its                    its allocation (slice design         answer) and the sustained and
     allocation in stage 6, both judge on              description, 5.7).                   random runs. No case aims two
     entry 5, and I4 takes 9 although A's                                                   inserts at a late commit.
     commit frees 7 for it.
U2   B filed, A committed, and A's rewrite    high     B is promoted only once A's rewrite  bench test=random: an earlier
     held one cycle by a colliding pass: the           has issued and left the hold         build that took R's verdict
     hold register already held B, and the             register, and no verdict is taken    before the promotion returned
     rewrite removed B while A stayed stored.          while a promotion or refresh is due  a header twice (case line
                                                       (5.7).                               704). Every run passes.
U3   A second-offer walk to source s' in      high     The second-offer walk is checked as  bench passes.txt (random run)
     stage 2 while the last pass of s' is in           a walk from the root (5.4): against  for walks from the root and
     stage 1: only the locks were checked,             a pass in stage 1 on its source,     spills; no case aims the check
     and B was a header already matched. Also          with younger requests and verdicts   at a second-offer walk.
     a younger request started while the walk          held during stages 1 and 2 (5.7).
     was in stages 1 and 2.
U4   A second-offer walk dropped at its lock  high     A dropped second-offer walk clears   bench test=hazards and
     check left two_offer set, so A's verdict          two_offer and insert_wait, and R is  test=resets: a build that kept
     waited for a B that never came and the            judged again (5.7).                  insert_wait after a dropped
     spine stalled.                                                                         walk stopped the hazards run
                                                                                            (event not accepted). Both
                                                                                            pass.
U5   After a promotion the masked root for B  high     Every promoted offer is read again   bench offers.txt (T5
     was to be taken from a word that only             by a refresh walk, whose shadow      sequences) and the sustained
     B's own stage-1 read held, stale after a          write gives B's masked root; the     run (0.919).
     younger rewrite of the same SRC node.             root keeps the shadow's word current
                                                       through later writes of its node and
                                                       reduces it again while a candidate
                                                       is held or cached (5.5, 5.7).
U6   With four walks or queued passes at      medium   The pass queue holds eight entries,  sustained run: 8 to 10
     most, a slice never had more than seven           and section 10 states what bounds    contexts in use in one slice
     contexts in use, so contexts 7 to 11 of           the walks and contexts in flight.    (loss monitor,
     WALKS = 12 could never hold a lock.                                                    runs/throughput.rst).
U7   Plan 10.1 and the slice description      low      Plan 10.1 and slice description 1    text.
     still gave one pass every second cycle,           and 4.4 restated.
     and 4.4 spoke of an idle second stage
     that no pass has.
U8   Read literally, a walk from the root     low      The root counts as settling from     bench test=hazards and
     could issue in the cycle in which a pass          that cycle (4.4); the RTL already    test=anysource.
     in stage 2 writes SRC, on the old                 held it so.
     result.
U9   No register was named for a verdict that low      The verdict queue keeps each verdict bench test=random and
     waits while a refresh walk is due.                and its commit bit until it is taken test=resets.
                                                       (5.7).
==== ======================================== ======== ==================================== ==============================

The Murphi models check, at the smallest size at which requests collide,
that a header matches at most once and oldest first, that none is lost, that
replies pair with their events, and that nothing deadlocks. Their broken
variants and the event sequences that they found are described with the
models.
