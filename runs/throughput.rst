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
