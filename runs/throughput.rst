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

