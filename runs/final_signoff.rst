.. ===========================================================================
.. final_signoff.rst  Release sign-off from a clean checkout
.. ===========================================================================

==========================================
Release sign-off from a clean checkout
==========================================

``make signoff RELEASE=1`` was run once as one command on a fresh clone of
commit afabe90, with ``build/`` empty. It built slice run 30 and top run R37
from synthesis to GDS and their views, ran ``signoff run --release`` at each
level and every own check, in 139 minutes. The release bars allow no open
item and compare the figures with ``runs/signoff.csv``. The steps and their
outcomes are listed below.

==================== ========= ==========================================
Step                 Outcome   Figures
==================== ========= ==========================================
slice layout         pass      344 s; die 195.21 x 223.83 um; 685 hold buffers
top layout           pass      478 s; 1,173 hold buffers
slice sign-off       PASS      release; 29 checks pass, 5 not applicable
scan shift, slice    pass      2 chains, 11,866 flops
scan shift, top      pass      18 chains, 102,789 flops
four-state reset     pass      70 signals
flat timing          pass      setup +12.3 ps (func SS), hold +10.6 ps (FF); ports setup +23.9 ps, hold +13.2 ps
SLVT share           pass      slice 0%, top 19.06%
slice utilization    pass      57.43%
power ratio          pass      1.22%
top sign-off         FAIL      release; 27 checks pass; mutants, ir, goals fail, each under its row in signoff/pending
top IR drop (own)    pass      0.92% VDD, 0.98% VSS
bus plan             pass      447 of 447 items, 15 cycles equal to the bench
==================== ========= ==========================================

Both routed DEF files are identical to those of slice run 29 and top run
R36 (``make signoff`` of commit f7cc748), since no RTL, constraint or flow
setting changed between the two commits, and so are every layout figure
and the record check's 45 and 46 figures. What changed are the testbench's
cases, the order of the steps and the bus plan's repeater rule.

1. Slice
========

Slice run 30 is signed off at the release bars (``SIGNOFF PASS
umq_slice``). Setup is +19.6 ps (func, SS) and hold +12.8 ps (FF), the IR
drop 0.30%, DRC clean beyond the stock classes, LVS and equivalence pass,
coverage reaches 99.37% of lines and 99.25% of branches, and the power is
65.02 mW. The mutants check caught 26 of 30 of the draw over all modules
(bar 85%) and 16 of 20 in control logic:

::

   pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Two changes brought it there. The contexts case (runs/mutants.rst) catches
survivor 13, and the sign-off now runs after the top's layout, where its
equivalence proofs finish and replace the equivalent mutants 8 and 30. In
the run of f7cc748 they were stopped for memory beside the top's layout.

2. Top
======

Top run R37 passes 27 checks, among them slack in every mode and corner
(setup +17.8 ps func SS, hold +6.6 ps FF), DRC (on 828 sampled windows),
LVS, equivalence, coverage (99.51% of lines, 99.47% of branches), power
(528.3 mW), record and levels, the last now that the slice is signed off.
The release fails on three checks, each item of which stands in
``signoff/pending``:

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   fail drop/VDD: 6.0874 % (at most 1.5), 42.6 mV at u_slice_0 (100.218, 135.682)
   fail drop/VSS: 6.3156 % (at most 1.5), 44.2 mV at u_slice_1 (332.67, 135.668)
   fail bench_events_per_cycle: 0.765 (at least 0.9)

The five mutant survivors cannot be seen at the ports (runs/mutants.rst),
and the proofs that would replace them were stopped by the kernel past
23 GB each, of the machine's 47 GB. The drop rows are the ``tool:`` rows of
runs/top_ir.rst, and the own drop check reads 0.92% and 0.98% on the same
database. The throughput goal is the open item of runs/throughput.rst.
Control mutants reach 16 of 20 with the ageing_inflight case.

3. Hand-off views
=================

``make handoff-collect handoff-readback`` on this build read back all 30
views in one minute. Under the constraints that the Liberty views were
written from, with no driving cell, the top's netlist reads a hold slack
of -36.2 ps at SS, from ``ev_data[9]`` with an ideal input edge, as traced
in the integration notes (section 10).

4. Normal sign-off of the release's design
==========================================

``make signoff`` (normal bars, ``signoff run --record``) was then run once
as one command on a fresh clone of commit 76caea3, with ``build/`` empty.
That commit differs from afabe90 only in records and in the pending text of
the top's mutants row. It built slice run 31 and top run R38 in 157
minutes and ended 13 passed, 0 failed. Both DEF files are identical (md5)
to those of slice run 30 and top run R37, and the record check wrote the
same figures into ``runs/signoff.csv``, which did not change.

==================== ========= ==========================================
Step                 Outcome   Figures
==================== ========= ==========================================
slice layout         pass      306 s
top layout           pass      518 s
slice sign-off       PASS      28 checks pass; setup +19.6 ps SS, hold +12.8 ps FF; IR 0.30%; mutants 26 of 30 (2 proved equivalent) and 16 of 20
scan shift, slice    pass      2 chains, 11,866 flops
scan shift, top      pass      18 chains, 102,789 flops
four-state reset     pass
flat timing          pass      setup +12.3 ps (func SS), hold +10.6 ps (FF); ports setup +23.9 ps, hold +13.2 ps
SLVT share           pass      slice 0%, top 19.06%
slice utilization    pass      57.43%
power ratio          pass      1.22%
top sign-off         OPEN      26 checks pass; mutants (25 of 30), ir (6.09% / 6.32%) and goals (0.765) open, each under its row in signoff/pending; 528.3 mW
top IR drop (own)    pass      0.92% VDD, 0.98% VSS
bus plan             pass      447 of 447 items
==================== ========= ==========================================

The slice ends ``SIGNOFF PASS umq_slice`` and the top ``SIGNOFF OPEN
umq_top``: every item that fails at the top stands in signoff/pending.
Setup at the top is +17.8 ps (func SS) and hold +6.6 ps (FF). In this run
the slice's proof run was stopped for memory (the kernel killed it at
8.7 GB resident while the other proof run of the slice stood beside it,
with nothing of the project's running), and the check noted that the
survivors were not tried for equivalence. It still reported 2 others
proved equivalent and 26 of 30 over all modules, as in the release run.
How it reached those two after the stop was not traced. The
top's proofs were stopped as before (runs/mutants.rst).

The own mutant comparison (``make mutant-diff``) was added to
``make signoff`` after this run and was run on its own at commit 3ed63dc
(runs/mutants.rst): MUTANT DIFF PASS.

5. Earlier run
==============

``make signoff`` of commit f7cc748 (slice run 29, top run R36) ended 11
passed and 2 failed. The slice was OPEN on mutants (24 of 30, its proofs
stopped for memory), the top OPEN on mutants, ir, levels and goals, the
own IR drop check ran before the top's sign-off that it reads (fixed in
cce9944), and the bus plan failed REQ.5 and RST.1 on the repeater count,
which runs/top_bus_plan.rst (section 4) re-derives.
