.. ===========================================================================
.. throughput.rst  Sustained-run throughput attempts
.. ===========================================================================

======================
Sustained throughput
======================

The sustained bench run must accept 0.9 events per cycle. The first RTL with
every run passing gave 0.688 (bench run ``test=sustained``, commit 4aab2e0).
Monitors on that run showed 68.8% of cycles issuing, 23.3% stalled on one
slice's credit and 7.9% on an any-source receive waiting for all eight
credits. With 16 credits the figure was 0.694, so credits are not the limit.
Every slice had an any-source request at the head of its queue in 49% of
cycles, and because requests start in order that blocks the slice. Each
any-source request waited 11.4 cycles at the head, 6.6 of them for the
previous candidate's verdict.

Two fixes were kept (commit 347f70c): each slice gets its cancel as soon as
its candidate has lost, and a losing slice answers the next any-source
receive from its cached candidate (2,704 of 3,848 replies). A third attempt
started the winner's next walk from a precomputed root and gave 0.712 with a
longer loop, so it was dropped.

============================== ======== =======
Attempt                        ev/cycle  loop
============================== ======== =======
in-order slice, first RTL      0.688    15
early cancel, loser cache      0.711    15
winner walk from shadow root   0.712    16.95
early verdict (third attempt) 0.765     15
============================== ======== =======

The remaining cause is the slice that wins an any-source receive, which
cannot answer the next one until its commit, rewrite and new walk, about 15
cycles, while a slice still waits about 8.5 cycles per any-source request for
the previous verdict. The target is not met.

Third attempt
=============

Loss table
----------

The sustained run at commit 51929f3 was repeated with a monitor bound into
``umq_top`` (``tb/perf/umq_loss_monitor.sv``, run by
``scripts/loss_table.sh``; the sign-off bench is unchanged and does not read
it). In every cycle of the measured window in which the intake issues no
event, the monitor charges the cycle to one cause: the waiting head of the
slice whose missing credit stops the intake, or, when that head is not
waiting, the head of the slice whose reply the result stage waits for
("behind the result order"), or otherwise the credits held by requests in
flight. The window held 14,083 cycles for 10,000 events (0.710 events per
cycle at the intake; the bench printed ``FIGURE events_per_cycle 0.711``),
so 4,083 cycles were lost, 8.49 per any-source receive (481 in the window).
The charges are listed below and add up to the 4,083 lost cycles.

============================================== ======= ======= ==============
Cause of the stall at the intake               Own     Behind  Per any-source
                                               slice   result  receive
                                                       order
============================================== ======= ======= ==============
verdict wait (any-source head, candidate held) 865     6       1.81
previous any-source walk in flight             129     123     0.52
root settling                                  42      27      0.14
stages 1 and 2 held (lock check of a root      4       0       0.01
walk)
root walk waiting to retry behind a lock       19      8       0.06
source lock of the held candidate              142     0       0.30
source lock of another walk                    163     15      0.37
issue slot (a pass issued, or one cycle after  1,452   69      3.16
an issue)
pass queue room                                217     20      0.49
cached reply waiting for older replies         4       0       0.01
credits held by requests in flight             578     200     1.62
total                                          3,615   468     8.49
============================================== ======= ======= ==============

The charge names only the immediate cause. The monitor also counted, in
every slice, the cycles in which the intake queue's head waited, listed
below per any-source receive and summed over the eight slices.

============================================== ==================
Head of a slice waiting for                    Slice-cycles per
                                               any-source receive
============================================== ==================
verdict (any-source head, candidate held)      57.38
issue slot                                     38.87
previous any-source walk in flight             6.14
source lock of the held candidate              4.56
source lock of another walk                    4.07
pass queue room                                2.43
root settling                                  2.13
root walk retry                                0.83
cached reply waiting for older replies         0.27
stages 1 and 2 held                            0.24
============================================== ==================

Every slice waits about 7.2 cycles per any-source receive for the previous
verdict, and each such wait holds all younger requests of the slice. They
then start at one pass every second cycle while the slice also issues its
write passes, so a slice that has waited drains its backlog slowly, and the
issue slot is the immediate cause of most stalls. The verdict waits and the
waits that they leave behind (issue slot, pass queue room, locks of the held
candidate) together make up 6.42 of the 8.49 cycles. The verdict comes late
because the result stage reduces an any-source receive only when it reaches
the head of the order queue. At the intake's limit every event that the
credits admit stands ahead of it, so the verdict's delay grows with the
backlog that the waits create: it reached the slices 17.25 cycles after
their reply on average (below), where the spine needs 5 edges. The
redesign therefore takes the verdict off the order queue and stops the
slices from waiting for it (specification, section 10.4).

Replay of the redesign
----------------------

The monitor also replays, for every any-source request of the window, the
time from reaching its slice's head to its issue under the two changes of
the specification (section 10.4), keeping the measured arrival times. The
lines below are from ``build/loss/sustained.log``.

::

   LOSS verdict delay at the slices: mean 17.25 max 50 cycles over 3846 verdicts
   LOSS order queue count when a broadcast fires: mean 26.31 over 481
   LOSS replay over 3851 any-source requests: head to issue now 77.72, early verdict 20.54, early verdict and two offers 4.59 slice-cycles per any-source receive

Scaled by the measured 0.109 lost cycles per slice-cycle, the early verdict
alone comes to 2.2 lost cycles per any-source receive and the early verdict
with two offers to 0.5, against the budget of 2.2. The replay is an
estimate: it does not model the shorter backlogs, nor the third receive that
waits while two offers are outstanding.

Cases for the bench
-------------------

The pipeline model (``make model``) was run with the two-offer rules: 2,150,999
states and 4,955,795 rules in 90 s on two threads, with no error and no
deadlock (the protocol model, unchanged, passed in 271 s). The specified
rules gave no counterexample. Five broken copies, kept outside the
repository, each failed, and each gives a directed case. The sources src 0
and src 8 lie in slice 0 and src 1 in slice 1; every receive below is an
any-source any-tag receive unless named otherwise, and events follow in
consecutive cycles.

=== ======================================== =====================================
#   Event sequence                           Expected results
=== ======================================== =====================================
B8  insert A (src 0, tag 0); insert B (src   the receives return A, B and C; the
    0, tag 1); receive; receive; insert C    second is answered with two offers,
    (src 0, tag 1); any-tag receive of src   and B's removal leaves no stamp of A
    0                                        in slice 0
B9  insert A (src 0, tag 1); receive;        the second receive answers no match,
    receive; insert (src 8, tag 0)           and the insert is stored in entry 0
B10 insert A (src 0, tag 0); insert X (src   the receives return A and X; the last
    1, tag 0); insert (src 8, tag 0);        insert is stored in entry 0 of slice
    receive; receive; insert (src 0, tag     0
    1)
B11 insert Z (src 1, tag 0); insert A (src   the receives return Z, A and A2
    0, tag 0); receive; insert A2 (src 0,
    tag 0); receive; receive
B12 insert Z (src 1, tag 0); insert A (src   the receives return Z, A and B
    0, tag 1); receive; insert B (src 8,
    tag 0); receive; fixed receive (src 8,
    tag 0)
=== ======================================== =====================================

These cases are in the bench (``tests/cases/anyorder.txt``, read by the
hazards run), with eight more on the new order rules, and all pass on the
RTL of the early verdict. Each is run twice: as
listed, and with a burst of six fixed receives to slice 7 just ahead of the
first any-source receive, so that slice 7 replies late, the first verdict
comes after the second receive's reply has left slice 0, and the order in
which the model found the faults is reached.

What was not done
-----------------

The figures above were taken before any RTL change. The protocol model
still reduces at the head of the order queue and was run unchanged. The
replay figures rest on the first design's arrival times.

Third attempt, step 1: early verdict
====================================

The early verdict of the specification (section 10.4) was built alone, as
the specification orders, and the two offers were not. Each slice marks its
replies to any-source requests (``rsp_any``). The spine writes the offer and
stamp of such a reply into a four-entry candidate queue per slice
(``umq_spine_verdict``), reduces a receive as soon as all eight queues hold
its offers, sends the verdicts from there and keeps the winner in an
eight-entry verdict queue for the result stage, which takes the reduction's
winner directly when that queue is empty. The intake holds an any-source
receive while four are unreduced. The reply queues no longer keep the
stamp, which only the reduction reads. The slice's walk pipeline is
unchanged. Commits 1e443eb and 5dec212.

Every bench run passed (``signoff run signoff/umq_top.toml --only bench``,
16 of 16 items). The figures before and after are listed below; the loss
figures are from ``scripts/loss_table.sh``.

=========================================== =========== =============
Figure                                      Third       Early verdict
                                            attempt
=========================================== =========== =============
``FIGURE events_per_cycle``                 0.711       0.765
lost cycles per any-source receive          8.49        6.40
verdict delay at the slices, mean (max)     17.25 (50)  10.88 (54)
order queue entries when a broadcast fires  26.31       25.28
head to issue, slice-cycles per receive     77.72       45.56
``FIGURE uncontended_latency_cycles``       15          15
``FIGURE anysource_loop_cycles``            15          15
=========================================== =========== =============

The loss table of the sustained run after the change is listed below, in
the form of the third attempt's. The window held 13,076 cycles for 10,000
events, and 3,076 were lost over 481 any-source receives.

============================================== ======= ======= ==============
Cause of the stall at the intake               Own     Behind  Per any-source
                                               slice   result  receive
                                                       order
============================================== ======= ======= ==============
four any-source receives unreduced             55      0       0.11
verdict wait (any-source head, candidate held) 400     7       0.85
previous any-source walk in flight             146     79      0.47
root settling                                  28      20      0.10
stages 1 and 2 held (lock check of a root      4       1       0.01
walk)
root walk waiting to retry behind a lock       17      9       0.05
source lock of the held candidate              84      0       0.17
source lock of another walk                    120     17      0.28
issue slot (a pass issued, or one cycle after  1,094   74      2.43
an issue)
pass queue room                                131     23      0.32
cached reply waiting for older replies         11      1       0.02
credits held by requests in flight             609     146     1.57
total                                          2,699   377     6.40
============================================== ======= ======= ==============

The verdict waits fell from 1.81 to 0.85 cycles per receive, and the waits
of all slices' heads for a verdict from 57.38 to 28.71 slice-cycles per
receive. The issue slot is now the largest cause, 2.43 cycles, with the
credits that wait behind it: a slice that has waited drains its backlog at
one pass every second cycle.

The gain is well short of the 2.2 lost cycles that the replay estimated.
The replay let the verdict reach a slice 5 edges after that slice's own
reply, but the reduction waits for the last of the eight offers, and a
slice whose head still waits for its own previous verdict answers late.
The verdict reached the slices 10.88 cycles after their reply on average,
not 5. The monitor now also measures how long each offer waits in its
candidate queue for the last offer of its receive, and replays the two
offers on the measured verdicts: a request that reached its slice's head
before the previous candidate's verdict was taken issues once the second
offer could be made (11 edges after the previous walk issued, or 1 after a
cached reply), and every other request keeps its measured issue. The lines
are from ``build/loss4/sustained.log``.

::

   LOSS offer wait in the candidate queue for the last offer: mean 15.73 max 50 cycles over 3848 offers
   LOSS replay of two offers on the measured verdicts: head to issue 10.57 slice-cycles per any-source receive

The offers wait 15.73 cycles on average for the slowest slice, which is
what the verdict waits for. With two offers the any-source requests would
spend 10.57 slice-cycles from head to issue instead of 45.56. Scaled by the
present ratio of 6.40 lost cycles to 45.56 slice-cycles, that is about 1.5
lost cycles per any-source receive. The estimate leaves out the pass issue
slot and the credits behind it, now 4.0 of the 6.40 cycles, which two
offers shorten only through the shorter backlog, so it is a lower bound of
the loss and not a forecast of 0.9.

What was not done
-----------------

The two offers (slice design description, section 5.7) were not built, so
``rsp_second``, the previous offers and the second hold are not in the RTL,
and the review's findings on them (T1, T2, T5 and T7) are fixed in the
specification only. Cases B8 to B12 check what the ports show and pass on this RTL. The
protocol model was not changed and still reduces at the head of the order
queue. Neither level was laid out again: the slice synthesizes to 53,132
cells (52,715 for the previous RTL with the same synthesis settings, and
1 register more), and the top's own logic to 17,622 cells and 7,865 flops
(18,006 and 8,483 before), against a copy of slice run 25's views to which
the ``rsp_any`` pin was added by hand. The result path now carries a 2-to-1
select of the winner, and the synthesis estimate leaves it 1 ps to spare.


Release 1.1 budget
==================

Release 1.0 holds 0.765 events per cycle in the sustained run and loses
6.40 cycles per any-source receive, where 0.9 events per cycle allow 2.2
(10,000 events and 481 any-source receives in the window). The budget below
shares the 2.2 cycles among the causes of the loss table and names the
change that brings each cause within its share. Every estimate is a replay
of the sustained run of commit 295d7ee (``scripts/loss_table.sh``, output
in ``build/perf_final``), described under Method.

Budget
------

The shares and the estimates of the chosen set of changes (two offers, the
insert written by its walk, walk-first issue order and 12 credits per
slice) are listed below, in lost cycles per any-source receive. The column
for 10 credits shows the smallest set whose total meets the target.

=================================== ======= ====== ====================== ========= =========
Cause of the stall at the intake    1.0     Share  Change                 Estimate  Estimate,
                                    (meas.)                                         10 credits
=================================== ======= ====== ====================== ========= =========
issue slot                          2.43    0.60   insert written by its  0.38      0.68
                                                   walk, walk-first order
credits held by requests in flight  1.57    0.50   12 credits per slice   0.34      0.58
four any-source receives unreduced  0.11    0.40   none (see below)       0.31      0.18
verdict wait                        0.85    0.15   two offers             0.07      0.20
previous any-source walk in flight  0.47    0.10   two offers             0.04      0.09
source locks (held candidate and    0.46    0.20   shorter queues from    0.11      0.16
another walk)                                      the changes above
pass queue room                     0.32    0.10   insert written by its  0.06      0.09
                                                   walk
root settling, retries, stages 1    0.19    0.15   none                   0.03      0.07
and 2, cached reply, insert wait
total                               6.40    2.20                          1.34      2.05
events per cycle                    0.765   0.9                           0.939     0.910
=================================== ======= ====== ====================== ========= =========

The unreduced limit grows with the credits, because more any-source
receives are admitted before the first is reduced. In the replay of C, A
and B with 12 credits, raising the limit to eight (eight-entry candidate
queues) left the total at 1.33 and moved the cycles to other causes, so the limit keeps its share and no
change is planned for it. Pass after pass (rule A below) is left out of
the chosen set. It gains 0.01 cycles on top of the others, and it needs
the hazards listed under What the estimates leave out.

Estimates of each change
------------------------

The changes were replayed alone and together. A is the issue of a pass in
the cycle after another one wherever the two do not collide (a pass P
issued in cycle t collides with the pass issued in t+1 exactly when P uses
a macro in its second cycle that the next pass reads in its first cycle).
B is an insert that writes its nodes in its own walk, so that a new chain
needs no insert write pass. C is the two offers of the slice design
description, section 5.7. Walk-first order gives the issue slot to the
head request ahead of the pass queue, after a committed candidate's
rewrite. The results are listed below. The scaled column is the earlier
method, kept for comparison: measured arrivals, and each cause's lost
cycles scaled with its head waits.

=================================== ========= ============ ===============
Changes replayed                    Events    Lost cycles  Lost cycles,
                                    per cycle per receive  scaled
=================================== ========= ============ ===============
none (release 1.0, replayed)        0.765     6.40         6.40
A, pass queue order                 0.766     6.35         6.29
A, any queued pass that fits        0.766     6.35         --
walk-first order alone              0.783     5.75         --
A, walk-first order                 0.785     5.70         5.23
B                                   0.791     5.51         4.98
B, walk-first order                 0.799     5.21         --
A (walk first) and B                0.800     5.20         4.51
C                                   0.825     4.41         4.71
C, walk-first order                 0.847     3.74         --
C and A (walk first)                0.850     3.68         3.78
C and B                             0.859     3.42         3.62
C, B, walk-first order              0.869     3.13         --
C, A (walk first) and B             0.869     3.14         3.25
10 credits                          0.799     5.24         --
12 credits                          0.818     4.62         --
C, 12 credits                       0.895     2.43         --
C, B, walk first, 10 credits        0.910     2.05         --
C, A, B, 10 credits                 0.911     2.04         --
C, B, walk first, 12 credits        0.939     1.34         --
C, A, B, 12 credits                 0.940     1.33         --
=================================== ========= ============ ===============

Rule A gains little because every walk uses HDR in its second cycle and
reads it in its first, so a walk never follows a walk, and a walk never
follows a pass that writes. After a backlog the slot goes mostly to walks.
Among the issue orders under A, the pass queue's order and any queued pass
that fits give the same result, and walk first is best. Walk first gives
the same gain under the present every-second-cycle rule, so the gain comes
from the order and not from A. A bound in which walks never collide on HDR
(C, A and B) reaches only 0.872 with 8 credits, so a second HDR port is
not worth its cost before the credits are raised.

B removes 5,246 of the 6,221 insert write passes of the run (every new
chain and new source), a fifth of all passes. C issues 1,824 second-offer
walks in the replayed run, most of them in slices whose held candidate
loses, which answered from their cache before without a walk. Its any-source head wait falls from
50.21 to 25.86 slice-cycles per receive (22.76 with measured arrivals).
The earlier replay of two offers gave 10.57 on the monitor's own measure,
which restarts at the previous receive's reply and so misses up to five
cycles of a receive that follows another closely. The replay now counts
from the first cycle at the head (50.21 for release 1.0 against the
monitor's 45.56).

With 8 credits no set of A, B and C reaches 0.9 (best 0.869). The credits
then hold 1.17 cycles per receive, because a slice that has drained a
backlog still holds its credits until the result stage takes its replies
in order. More credits need a deeper slice intake queue (10 or 12 entries
of 96 bits, and a 4-bit queue index in the pass descriptor) and deeper
reply queues in the spine (10 or 12 entries of 55 bits, 8 queues), whose
cost has not been estimated.

Measurements
------------

The figures below come from the sustained bench run of commit 295d7ee
with the loss monitor bound in, over the window of 10,000 events (13,076
cycles). The bench printed ``FIGURE events_per_cycle 0.765``.

The passes issued per request in all slices are listed below, by request
kind and outcome. The run has no spills and no any-source fixed-tag
receives, so no probes, and every cancel found its entry.

================================= ======== ===== ======= ====== ===== =====
Request                           Requests Walk  Rewrite Insert Fix   All
================================= ======== ===== ======= ====== ===== =====
insert, new source                244      1.000 --      1.000  --    2.000
insert, new chain                 3,917    1.000 --      1.000  --    2.000
insert, existing chain            861      1.000 --      1.000  0.098 2.098
fixed receive, matched            3,739    1.000 1.000   --     --    2.000
fixed receive, no match           266      1.000 --      --     --    1.000
any-source, walk, won             176      1.080 1.000   --     --    2.080
any-source, walk, lost            1,507    1.060 --      --     --    1.060
any-source, cached reply, won     305      --    1.000   --     --    1.000
any-source, cached reply, lost    1,860    --    --      --     --    0
cancel, found                     492      1.000 0.907   --     0.098 2.004
all requests                      13,367   0.846 0.349   0.376  0.010 1.580
================================= ======== ===== ======= ====== ===== =====

Walks above 1.0 are walks from the root that were dropped at their lock
check and started again. The use of each slice is listed below: passes per
request, the share of cycles that issue a pass, the share in which a
queued pass or the head request could issue but for the every-second-cycle
rule, and the walk contexts in use. The passes per request of each kind
differ between slices by at most 0.08, the most in the smallest groups.

===== ======== ========= ======== ========== =========== ========== ========
Slice Requests Passes    Issue    Walks per  Held by the Contexts   Contexts
               per       share    cycle      rule (pass, mean       max
               request                       head)
===== ======== ========= ======== ========== =========== ========== ========
0     1,732    1.599     0.212    0.113      0.014 0.070 2.25       6
1     1,650    1.567     0.198    0.105      0.012 0.058 2.16       6
2     1,646    1.578     0.198    0.106      0.012 0.065 2.12       6
3     1,627    1.591     0.198    0.106      0.010 0.060 2.13       6
4     1,627    1.565     0.194    0.104      0.010 0.056 2.11       6
5     1,706    1.581     0.206    0.111      0.009 0.069 2.19       6
6     1,714    1.586     0.208    0.111      0.013 0.066 2.22       6
7     1,665    1.576     0.201    0.107      0.010 0.063 2.17       6
all   13,367   1.580     0.202    0.108      0.011 0.063 2.17       6
===== ======== ========= ======== ========== =========== ========== ========

A slice issues a pass in one cycle of five on average (0.108 walks, 0.045
rewrites, 0.048 insert passes and 0.001 fix passes per cycle), well below
its capacity of one every second cycle, and the rule holds back a ready
pass or request in 7.4% of its cycles. The loss comes from bursts, in
which the backlog after a verdict wait drains at one walk every second
cycle.

The contexts in use, summed over all slices and cycles of the window, are
listed below. No slice ever held more than six contexts, so the release
1.0 encoder (commit d59b383, which could not pick contexts 8 to 11) and
the fixed one of commit 295d7ee give the same histogram, cycle for cycle,
and the same ``FIGURE events_per_cycle 0.765``.

============================ ====== ====== ====== ====== ====== ===== ===
Contexts in use              0      1      2      3      4      5     6
============================ ====== ====== ====== ====== ====== ===== ===
slice-cycles, both commits   6,891  28,314 29,513 23,014 13,832 2,954 82
============================ ====== ====== ====== ====== ====== ===== ===

The passes of the window are split below by the macros that they read in
the first cycle and use in the second, with a walk counted as reading
every macro. HDR is read in the first cycle by 61.8% of all passes.

========== ============================= ============================= =====
Pass       First cycle                   Second cycle                  Share
========== ============================= ============================= =====
walk       SRC, T1 to T4, HDR            HDR                           53.5%
insert     T4                            T4                            18.5%
rewrite    SRC, T1 to T4                 SRC, T1 to T4                 8.8%
rewrite    T4                            T4                            8.6%
insert     HDR                           HDR                           4.1%
rewrite    SRC, T1 to T4, HDR            SRC, T1 to T4, HDR            2.3%
rewrite    T4, HDR                       T4, HDR                       1.3%
insert     SRC                           SRC, T1 to T4                 1.2%
rewrite    SRC                           SRC                           1.1%
fix        HDR                           HDR                           0.6%
========== ============================= ============================= =====

Method
------

The monitor writes an event trace when the bench is given
``+loss_trace``: every request's arrival at its slice, every pass issued
with its macro sets, head advances, cached replies, lock-check drops,
filings, replies, verdicts, root writes, offers at the spine, intake
issues, reply pushes and result pops. ``scripts/loss_replay.py`` reads it
and replays, cycle by cycle, the issue logic of every slice (in-order
start, pass priority, locks, contexts, pass queue room, root settling,
holds, the cache and the verdict queue), the spine's candidate queues with
early cancels and the reduction, and the intake with its credits, order
queue and unreduced limit, and the result stage. Each request keeps the
outcome, the passes and the macro sets that it had in the run. Replayed
with the present rules, it issues all 11,800 events in their measured
cycles, starts all 15,622 slice requests in their measured cycles and
gives the loss table of release 1.0 cause for cause, so the estimates
differ from the run only by the changes replayed. The lines below are from
``build/perf_final/replay.log``.

::

   LOSS replay check, measured arrivals: 15622 of 15622 requests start in their measured cycle
   LOSS replay check, closed loop: 11800 of 11800 events issue in their measured cycle
   LOSS replay C, B, walk first, 12 credits   closed loop: window 10644 cycles, 0.939 events per cycle, 1.34 lost cycles, any-source head to issue 29.71 slice-cycles per any-source receive

The earlier method, with arrivals held at their measured cycles and each
cause scaled by its head waits, differs from the closed replay by up to
0.7 cycles. It favours B and understates C (A and B ahead of C, where the
closed replay has the reverse), so the budget uses the closed replay.

What the estimates leave out
----------------------------

* No RTL was changed and no change was run on the bench. The estimates
  rest on one seed of the sustained run.
* The outcome of every walk, its passes and the entries and nodes it takes
  are those of the run. A changed timing can change what an any-source
  walk finds, the free entry an insert takes and whether a walk is
  dropped at its lock check. A dropped walk retries on the source that the
  run's attempt of the same number read.
* Whether a committed rewrite's SRC write was installed from the shadow
  is taken from the run.
* A: only the macro collisions are modelled. Issue in consecutive cycles
  also lets a release in stage 7 and an allocation in stage 6 fall in one
  cycle (so the lowest free entry of the interface specification would
  need a bypass), lets a walk issue in the cycle before the insert count
  sees an insert, and needs the collision check on the previous pass's
  descriptor at issue. None of this is built or timed.
* B: the insert walk is taken to use every macro in its second cycle. The
  earlier refusal check (before the first write, not in stage 6) and the
  allocation order it needs are not modelled.
* C: where the held candidate loses, the second offer's source is not
  known, so its lock is left out, and every second offer is taken to need
  a walk (the branch without a second header needs none). The masked
  root's settling is taken as the root's own, and the insert wait uses
  the lowest free entry that the insert saw in the run.
* Credits: the deeper slice intake and spine reply queues are assumed.
  Their area, the wider queue index and the timing of the credit path are
  not estimated.
* The replays charge no cycle for the changes' own timing risks at 840 ps.
