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

None of these cases is in the bench yet. Each is to be run twice: as
listed, and with a burst of six fixed receives to slice 7 just ahead of the
first any-source receive, so that slice 7 replies late, the first verdict
comes after the second receive's reply has left slice 0, and the order in
which the model found the faults is reached.

What was not done
-----------------

The RTL was not changed; the redesign is specified only. The protocol model
still reduces at the head of the order queue and was run unchanged. The
replay figures rest on the first design's arrival times.
