.. ===========================================================================
.. mutants.rst  Mutant survivors of both levels' testbench
.. ===========================================================================

=============
Mutant runs
=============

The sign-off of top run R31 (commit a8e12e4) caught 25 of the 30 mutants
drawn over all modules (bar 26) and 14 of the 20 drawn in control logic
(bar 14). Each survivor was applied by hand to a copy of the RTL outside the
repository, and to sign-off's own mutated netlist with only that mutant
switched on, and traced through the RTL to the ports. Two of them change
what the ports show, and new bench cases now catch them. The other nine
change nothing that an input sequence can bring to the ports, for the
reasons given below.

The bench also drives random values into the fields that matching ignores
(the source of an any-source receive and the tag of an any-tag receive) in
every run, the sustained and random runs included. Four directed sections
were added, and every run passes on the RTL.

========== ============================================================ ==========
Run        Section                                                      Mutant
========== ============================================================ ==========
anysource  losing slices busy with inserts during a loop of any-source  92
           receives (FIGURE anysource_busy_loser_cycles, 15)
ageing     insert still in flight when a count load makes it old        98
anysource  candidate that lost wins the next any-source receive, every  none
           slice
hazards    commit after another SRC write during the hold, every slice  none
resets     core reset with headers in every slice, then the old keys    none
========== ============================================================ ==========

Each caught mutant failed its run, as below, before the sign-off run: once
applied by hand to every slice, and once in sign-off's netlist in its own
slice alone.

* 92 (cache of a cancelled candidate dropped one cycle after it is set),
  run ``test=anysource``: ``BENCH FAIL results in the measured window taken
  24 cycles apart, specified 15`` by hand, and 25 cycles in ``u_slice_6``
  alone. A loser whose inserts were still walking when its cancel arrived
  had lost the cached candidate and walked again behind their passes.
* 98 (an insert in flight is never reported as a slice's oldest stamp),
  run ``test=ageing``: ``BENCH FAIL unexpected result 00017100055c0018
  (kind 0 src 171 handle 00055c info 0018)`` by hand, and ``0001700005710026``
  in ``u_slice_7`` alone, each while the spill notice of the insert in
  flight was still expected. The spine issued the next insert before the
  slice's root reported the header that the count load had made old.

The sign-off of the bench, coverage and mutants
(``signoff run signoff/umq_top.toml --only bench,coverage,mutants``) with the
cases of commit 0dc3e6b and the frozen RTL gave the results below. Bench and
coverage passed, and the bench's twelve runs took 31 s together. The draw
over all modules stays one below its bar.

============== ==================== ====================
Draw           top run R31          cases of 0dc3e6b
============== ==================== ====================
all (bar 26)   25 of 30             25 of 30
control (14)   14 of 20             16 of 20
============== ==================== ====================

In both runs the proofs that would replace a survivor shown to change no
output were stopped by the operating system for memory (yosys, 32.6 GB
resident, exited with -9), so no survivor was proved equivalent and no
replacement was drawn.

Survivors
=========

The nine survivors and the reason why none can be seen at the ports are
listed below.

==== ======================= =================================================
No.  Place and change        Why no port shows it
==== ======================= =================================================
3    ``u_slice_1`` root:     ``top_pending`` loads ``group_pending`` at every
     ``top_pending`` loses   edge, and ``group_pending`` is reset. A slice's
     its reset               reset lasts more than eight edges, since the
                             spine stretches it by eight, and holds the
                             slice's clock gate open, so from the second
                             reset edge on the register is 0, as in the
                             design.
25   ``u_slice_1`` root:     A node's stamp counts in the root's compares only
     reset writes            while the node's valid bit is set. Every write
     ``node_stamp[57]``      that sets the bit captures the node, whose stamp
     in place of             is written at the next edge before any group
     ``node_stamp[41]``      step reads it, and a silent write follows an
                             install that wrote the stamp. The reset value is
                             never read.
29   ``u_slice_1`` intake:   An intake entry is read at the head only while
     reset writes entry 4    the queue's waiting count covers it, and in
     in place of entry 0     stage 6 only for the walk of the request that it
                             holds, both after the push that wrote it. A pass
                             reads an entry too but uses none of its fields.
                             The reset value is never read.
22   ``u_slice_4``:          The inverted input is the register's own value,
     ``rsp_src[1]``          taken when neither a walk nor a cached candidate
     inverted on the hold    loads a reply, so the bit toggles only while
     input of the reply      ``rsp_valid`` is low. The RSP station's data bank
     register                is clocked only when that slice's ``rsp_valid``
                             is high and never samples it. An inverted source
                             on a cached reply itself fails the existing runs.
26   ``u_slice_5``: bit 3    The changed source is taken only while probes of
     of the request's        a fixed-tag search are in flight, when the issue
     source stuck at 0 in    slot stays empty. It reaches stage 1 of an empty
     the search's final      pass, where it drives only the SRC macro's
     issue                   address with its chip enable low.
94   ``u_slice_3``: the      The root's oldest registers change only at the
     reported stamp loaded   end of a reduction or at an install, so the
     while the root          mutant loads, a few cycles early, the stamp of a
     settles                 state between two SRC writes, never younger than
                             the truth, and the valid bit still waits for the
                             root to settle. At most the spine sends a spill
                             that the slice answers with kind 3 and the spine
                             drops, which delays a held insert by a few
                             cycles. No result changes, and the interface
                             specification gives no cycle count for an insert
                             held for ageing.
96   ``u_slice_1``: lock of  The free-context encoder reduces twelve bits to
     context 11 not          six, three and one, and its last step drops the
     checked at stage 2      third input, so it hands out contexts 0 to 7
                             only. Context 11 never takes a lock. The twelve
                             runs had at most 7 contexts in use at once.
101  ``u_slice_3``: the      The flag reaches the root only through the
     held candidate marked   silent write, which also needs
     installed whenever the  ``install_clean``. That bit is set only by a
     shadow is ready         real install of the held candidate, and cleared
                             at stage 2 of every pass marked installed and by
                             every other SRC write, so a rewrite marked
                             installed without an install still writes the
                             root in full.
106  APB: ``apb_pslverr``    The error flag is loaded in the setup phase from
     ignored by the write    the address and direction that the access phase
     enable                  decodes, and is 0 for SLICE_EN and COUNT_LOAD. It
                             could only block a write whose address changed
                             between the two phases, which APB3 forbids.
==== ======================= =================================================

The hand-applied copies of 3, 22 (as placed by sign-off), 25, 26, 29, 94,
96, 101 and 106 pass every run, and so do sign-off's own mutants with one of
them switched on. The encoder of survivor 96 also limits every slice to
eight walk contexts where WALKS is 12, which the slice design description
does not state. Eight stay above the seven that the runs used; this was not
changed, since the RTL is frozen.

Top, sign-off of commit f7cc748
===============================

The ``make signoff`` run of commit f7cc748 (top run R36) drew the mutants
anew from the RTL of the early verdict. Its mutants check caught 25 of the
30 drawn over all modules (bar 26) and 15 of the 20 drawn in control logic
(bar 14). The proofs that would replace a survivor shown to change no
output were again stopped for memory (yosys exited with -9), so no survivor
was replaced.

Each survivor was traced through the RTL to the ports, and the exact bit
or index that it hits was read from sign-off's mutated design. One
survivor, 98, changes what the ports show, and a new case catches it in
that design, built as sign-off builds it and run with mutant 98 alone
switched on. The other nine change nothing that an input sequence can bring
to the ports, for the reasons given below.

The new case is listed below. Its file, generated with the others, is read
by the ageing run after its own (``+test=ageing +also=ageing_inflight``).

========================= ========================================================= ======
Run                       Section                                                   Mutant
========================= ========================================================= ======
ageing, ageing_inflight   insert of a new source behind its receives when a count   98
                          load makes it old, every slice
========================= ========================================================= ======

Mutant 98 never sets ``pending_valid`` in ``u_slice_7``, so an insert in
flight is reported as the slice's oldest stamp only once the root has
settled with it. The older section "insert still in flight when a count
load makes it old" no longer reaches that window: since the early verdict
the insert's verdict no longer waits for the stalled results, and the
insert is written into the root long before the load takes effect. In the
new section seven receives of one key each wait for the lock of the one
before, and an insert of the same source, a new source again by then,
waits behind them. With the insert they take the slice's eight credits,
so every one is issued before the count load, written next, reaches the
core. The load then takes effect as the insert's result leaves, while the
slice is still writing the new source into its root, and the insert
offered 30 ns after the write must be preceded by the first one's spill
notice. Without the pending report the spine issues it at once:

* 98, run ``test=ageing,also=ageing_inflight``: ``BENCH FAIL unexpected
  result 0001b0000048003f (kind 0 src 1b0 handle 000048 info 003f)``, while
  the spill notice ``c001af00004723e6`` of the insert in slice 7 was still
  expected.

The run passes on the RTL, also in sign-off's mutated design with no
mutant switched on. Offered 10 to 60 ns after the write, the second
insert fails the mutant and passes the RTL. At 0 and 5 ns it is issued
before the load request reaches the core, and the expected results do not
hold. From 70 ns on it waits until the root reports the first insert, and
the mutant passes. Like the older section, the case relies on the spine
holding every event while a count load waits and loading only once its
order queue is empty (spine design description, section 2.7), since the
interface specification (section 4.5) leaves the order of a count load and
inserts in flight free.

The survivors of this draw and the reason why none can be seen at the
ports are listed below.

==== ======================= =================================================
No.  Place and change        Why no port shows it
==== ======================= =================================================
4    ``u_slice_1`` root:     As 3 of the earlier draw. ``top_pending`` loads
     ``top_pending`` loses   ``group_pending`` at every edge, and
     its reset               ``group_pending`` is reset, so from the second
                             of the slice's reset edges on the register is
                             0, as in the design.
10   Result stage: bit 2 of  ``single_kind`` only decides whether the reply
     slice 4's reply kind    to a spill is dropped (kind 3). A slice answers
     stuck at 0 in           a spill with kind 6 or kind 3 only (slice design
     ``single_kind``         description, section 6). The mutant turns 6 into
                             2, which is still emitted, and leaves 3 as it
                             is. Only a kind 7 reply to a spill, which no
                             slice sends, would be treated differently. The
                             result word is built from the chosen reply,
                             which the mutant does not touch.
23   ``u_slice_4``:          As 22 of the earlier draw. The bit toggles only
     ``rsp_src[1]``          while neither a walk nor a cached candidate
     inverted on the hold    loads the reply register, that is while
     input of the reply      ``rsp_valid`` is low, and the mid station's RSP
     register                bank of slice 4 is clocked only in cycles with
                             ``rsp_valid`` high.
26   ``u_slice_1`` root:     As 25 of the earlier draw (bit 4 of the index
     reset writes            41). The stamp of node 41 counts only while its
     ``node_stamp[57]`` in   valid bit is set, and every write that sets the
     place of                bit writes the stamp in the next edge, before
     ``node_stamp[41]``      any group step reads it. A silent write
                             follows an install that wrote the stamp.
27   ``u_slice_5``: bit 3 of As 26 of the earlier draw. In the final issue
     the head request's      of a fixed-tag search the changed value is
     source                  taken only while probes are in flight, when no
     (``head_data[86]``,     pass is issued. It reaches stage 1 of an empty
     source bit 6) stuck at  pass, where it drives only the SRC macro's
     0 while probes are in   address with its chip enable low, and every use
     flight                  in stage 2 is gated by the pass's valid bit.
94   ``u_slice_3``: the      As 94 of the earlier draw. For count loads
     reported stamp loaded   forward of every stored stamp, as the interface
     while the root settles  specification asks, the early stamp is never
                             younger than the truth, so at most a spill is
                             answered with kind 3 and dropped.
95   ``u_slice_1``: lock     As 96 of the earlier draw. With WALKS at 12 the
     compare of context 11   free-context encoder drops its third input in
     in stage 2 stuck at 0   its last step and hands out contexts 0 to 7
                             only, and every lock is set at the encoder's
                             index. Context 11 never holds a lock, so the
                             compare is 0 in the design as well.
101  ``u_slice_3``:          The flags are now set whenever the shadow is
     ``hold_installed`` and  live, the root idle and no SRC write in stage 2.
     ``install_clean`` set   The shadow is cleared by every other SRC write
     without a commit        and by the install, so a commit in that state
                             installs as in the design. A commit that meets
                             an SRC write in stage 2 does not install, but
                             that write clears ``install_clean`` and the
                             shadow in the same edge, so the rewrite marked
                             installed still writes the root in full. Only
                             the committed candidate's rewrite reads the
                             flags.
106  APB: ``apb_pslverr``    As 106 of the earlier draw. The error flag is
     ignored by the write    loaded in the setup phase from the address and
     enable                  direction that the access phase decodes, and is
                             0 for SLICE_EN and COUNT_LOAD.
==== ======================= =================================================

None of the five survivors of the draw over all modules can be reached, so
no case can bring that draw to its bar. It stays one below the bar until
sign-off's proofs replace them.

The design, bench and coverage checks
(``signoff run signoff/umq_top.toml --only design,bench,coverage``) passed
with the new case, and every run passed. Their figures are compared below
with those of the sign-off of f7cc748. The mutants check was not run again,
so the control draw's 16 of 20 with 98 caught is expected, not measured.

============================== ==================== ====================
Figure                         sign-off of f7cc748  with ageing_inflight
============================== ==================== ====================
twelve bench runs together     30.8 s               36.0 s
ageing run                     2.0 s                2.9 s
line coverage                  99.51%               99.51%
branch coverage                99.47%               99.47%
mutants, all (bar 26)          25 of 30             not run
mutants, control (bar 14)      15 of 20             not run
============================== ==================== ====================

The ageing run gains 8 us of simulated time. The rest of the difference in
seconds is spread over runs whose cases did not change.

Slice, sign-off of commit f7cc748
=================================

The sign-off of slice run 29 (``make signoff`` of commit f7cc748) caught 24
of the 30 mutants drawn over all modules (bar 26) and 15 of the 20 drawn in
control logic (bar 14). The slice's bench is the top's, with the design
under test at ``dut.u_slice_0``, so every mutant sits in slice 0 alone. Each
survivor was traced through the RTL to the ports and tried in sign-off's
mutated netlist, built with the new bench and switched on by
``+signoff_mutant=N``. Two of them are one change, the lock of context 5
that the stage-2 check no longer sees, and a new case catches both. The
other nine change nothing that an input sequence can bring to the ports.

The new case is listed below with the line on which each mutant failed. It
passes on the RTL.

======== ============================================================= ==========
Mutant   Case (run ``test=cancel``, ``+also=contexts``)                Failing line
======== ============================================================= ==========
13, 109  an any-source receive wins in slice 0 and waits for its       case line
         verdict, four cancels of other sources take the next walk     329
         contexts, a fixed receive of the next oldest header takes
         the sixth, and a second any-source receive follows; 24
         timings (slice 7 busy with 0 to 2 inserts, 0 to 7 idle
         cycles before the cancels)
======== ============================================================= ==========

Both mutants fail on the same event, the second any-source receive, which
finds the header that the fixed receive had just taken::

    event 79ab407073a4cc3f1f (case line 329)
      expected 4000080000835b68 (kind 2 src 008 handle 000083 info 5b68)
      got      4000080000827c7e (kind 2 src 008 handle 000082 info 7c7e)
    BENCH FAIL result mismatch for the event of case line 329

The free-context encoder hands out contexts 0 to 7, so context 5 does lock
sources. In this sequence the fixed receive gets it because the held
candidate and the four cancels still hold contexts 0 to 4. Of the 24
timings, the four with one slice 7 insert and up to three idle cycles put
the commit inside the fixed receive's lock, and the others keep the
sequence covered if the timing moves by a few cycles.

The survivors that no sequence reaches, and why, are listed below.

==== ============================== ============================================
No.  Place and change               Why no port shows it
==== ============================== ============================================
0    ``s[8].pass`` bit 2 inverted   The count gates only the start of a request,
     in the count of walks in       and a request starts only while the pass
     flight: a walk in stage 8 is   queue is empty and no commit is due. At most
     missed, a fix pass in stage 8  five walks are then in flight when the first
     counted                        files at stage 10. They file at edges t+10
                                    to t+18, two apart, and from t+11 a pass
                                    issues every second cycle. With two passes
                                    per descriptor and the one commit pass first,
                                    the four-entry queue holds four at t+19 and
                                    never five. A fix pass counted as a walk only
                                    delays a request by one issue slot.
8    case match of ``WALK_INSERT``  The node bits are used only under
     stuck at 1 for                 ``allocate``, which still decodes the insert
     ``allocate_node``              without the mutant. In the mutated netlist
                                    the level masks are 0 unless that unmutated
                                    term is 1, so the change is logically
                                    equivalent.
15   reset writes bit 2 of          A T4 summary is read only for a walk whose
     ``leaf_valid[41]``             T3 child is valid (every use is gated by the
                                    miss or found bit). A T4 node is reached
                                    only after the insert pass that allocated it
                                    has written its summary whole in stage 6,
                                    one edge after it wrote the T3 parent, and
                                    a walk behind it reads T3 two edges later.
                                    The reset value is never read.
17   bit 6 of the clear mask of     A push to another entry also clears
     ``verdict_decided`` inverted   ``decided[6]``, which matters only for a
                                    verdict that arrived and waits. Verdicts
                                    arrive in entry order and are taken in the
                                    cycle they arrive: a candidate's hold is
                                    filed three edges after its reply loads, and
                                    its verdict comes six or more edges after
                                    it. A push to entry 6 keeps ``decided[6]``,
                                    which matters only if entry 6's previous
                                    verdict came after the seven pushes that
                                    follow it, with eight verdicts due. The
                                    spine holds at most four any-source
                                    receives unreduced.
29   reset writes bit 2 of          ``node_child[n]`` is read only by the group
     ``u_root.node_child[61]``      step, for a member whose valid bit a node
                                    step sampled set. That bit is set only by a
                                    non-silent SRC write, which captures the
                                    node, whose node step writes
                                    ``node_child`` one edge later, and the
                                    group step reads it one edge after that.
                                    Captures are at least two edges apart.
                                    A silent write follows an install on a node
                                    already valid.
91   stored commit bit of the       The stored bit is selected only for a
     verdict queue's head inverted  verdict taken after the cycle it arrived,
                                    which never happens (see 17).
93   ``top_pending`` stuck at 1 for ``top_shadow`` and ``top_pending`` follow
     ``post_stamp``                 ``write_shadow`` and ``capture_valid`` by
                                    the same three edges, and
                                    ``capture_valid`` includes
                                    ``write_shadow``, so ``top_shadow`` implies
                                    ``top_pending``. Logically equivalent.
104  ``retry_source`` loaded in     It only decides when a root walk dropped at
     every cycle                    a lock tries again. The new walk is checked
                                    against the locks in stage 2 as before, and
                                    every lock is released once its passes
                                    issue or its verdict arrives, so only the
                                    cycle of the retry moves. The interface
                                    specification gives no cycle count under
                                    contention.
107  a probe in stage 5 missed by   A search issues at least eight probes, one
     ``probes_in_flight``           every second cycle, so a probe in stage 5
                                    always has the one before it in stage 7,
                                    and the count is zero exactly when it is
                                    zero without the mutant.
==== ============================== ============================================

For 17 and 91, a monitor in a copy of the bench outside the repository,
run on the RTL over the twelve runs, saw no verdict taken after its arrival
cycle, at least six edges from a candidate's reply to its verdict, and at
most three verdicts due in slice 0 at once. Sign-off's mutated netlist with
0, 17, 91, 104 or 107 switched on also passed 180 generated variants of the
lock sequence above (slice 7 busy with 0 to 11 inserts, and 2 to 6 inserts,
receives or cancels of other sources ahead of the fixed receive).

The sign-off of the design, bench and coverage
(``signoff run signoff/umq_slice.toml --only design,bench,coverage``) with
the new case and the frozen RTL passed. Every run passed, the twelve runs
took 26.8 s together (27.5 s in slice run 29), and coverage reached 99.37%
of lines and 99.25% of branches, as before. The mutants check was not run
here. If it repeats the results above, the draw over all modules reaches 25
of 30, one below its bar, and the draw in control logic 16 of 20.

The mutants check was then run alone on the same build, with the cases of
commit f7cc748 (``signoff run signoff/umq_slice.toml --only mutants``, 10
minutes). With no layout beside it, its equivalence proofs finished at a
peak of about 9.4 GB each, where they had been stopped for memory in the
``make signoff`` run, beside the top's layout. They proved 8, and its
replacement 30, equivalent, and the draw over all modules read 25 of 30
with survivors 0, 13, 15, 17 and 29. ``make signoff`` now runs the slice's
sign-off after the top's layout. With the contexts case catching 13, the
draw over all modules is expected at 26 of 30, its bar, once the proofs
finish again.

The release sign-off of slice run 30 (commit afabe90), run after the top's
layout, then measured 26 of 30 over all modules, with 8 and 30 proved
equivalent, and 16 of 20 in control logic, and the top's release sign-off
of run R37 25 of 30 and 16 of 20, its proofs again stopped by the kernel.

Top, proofs out of memory
=========================

In the release sign-off of top run R37 the mutants check noted, for both of
its proof runs, that the survivors were not tried: ``yosys exited with -9``,
the kernel's stop for memory. The proof's input
(``mutants/proofs/proof.json`` of that run, 77 MB) is one flattened module
of 53,282 cells, 3,760 of them memory read ports. 3,248 of those read the
slice engine's stage array (``stage_t s [1:10]``, ten entries of 1,031 bits)
at fixed indices, 406 in each slice. The proof's command line
(``proofs/proof.log.cmd``) maps the memories and then every cell to gates
before the first pass that folds constants, and R37's proof log ends in the
mapping to gates.

That command line was run by hand, alone on the otherwise idle machine, on
R37's proof input in a folder of its own, with its resident memory read
every 5 s:

============ ==================
Time         Resident memory
============ ==================
0 min 30 s   2.5 GB
5 min 10 s   29.0 GB
8 min 15 s   42.2 GB, stopped
============ ==================

It was still growing at about 3.6 GB a minute when it was stopped at 42 GB
(the machine has 47 GB), and had written no output. The proofs cannot run
on this machine even alone, so sign-off cannot replace a survivor that
changes no output, and the row ``umq_top:mutants:all`` is a ``tool:`` row
with this evidence. The slice's proofs read one slice's 406 ports and finish
at about 9.4 GB.

The RTL was not changed for this: the stage array is the design's pipeline
register, and the design is not changed to remove a survivor.

Own comparison standing in
--------------------------

``make mutant-diff`` stands in for the proofs at the top
(``scripts/mutant_diff.py``, with ``tests/mutants/top_survivors.toml``). Each
of the five survivors is written as one edit of a copy of the RTL, read from
the place and change in sign-off's ``mutants.csv`` and from the mutated
design that sign-off wrote. Where the survivor sits in one slice, the
slice's modules are copied under new names and only that instance takes the
copy. The bench is built for the design and for each mutant with a monitor
(``tb/perf/umq_port_trace.sv``) bound into ``umq_top``, which writes every
output of the top, sampled at the falling edge of its clock, whenever it
changes. Every run of the bench is repeated from two start states (all ones,
as sign-off's mutant runs start, and random), and each mutant's trace is
compared with the design's, valid or not. A sixth entry, mutant 1 of the
same draw (caught by the bench), must differ, so that a comparison that sees
nothing fails.

The run at commit 3ed63dc, whose RTL is that of release 1.0, took 17
minutes beside the top's sign-off (12 minutes alone):

=========== ======================================= ====================
Mutant      Outputs that differ                     Bench
=========== ======================================= ====================
4           in none of 24 runs                      every run passes
10          in none of 24 runs                      every run passes
23          in none of 24 runs                      every run passes
26          in none of 24 runs                      every run passes
27          in none of 24 runs                      every run passes
1 (caught)  in 14 of 24 runs, first in the          fails in the same 14
            sustained run at cycle 718 (res_data)
=========== ======================================= ====================

The check ends ``MUTANT DIFF PASS``. With mutant 1 listed as ``same`` it
ends ``MUTANT DIFF FAIL`` (``outputs differs, expected same``). The
comparison is a simulation over the bench's stimulus, not a proof: it shows
that no run brings a survivor's change to any output in any cycle, and it
cannot show that no input sequence does. The edit for 27 is the traced form
of the mutant (the source bit forced to 0 where the final issue waits for
probes in flight); the other four edits are the mutants as sign-off states
them.

Release 1.1 draws
=================

The mutants check was run on the release 1.1 RTL (commit e678412) at each
level alone, one level at a time and with no layout beside it, each into an
output folder of its own outside the repository:

* ``signoff run signoff/umq_slice.toml --only mutants -j 4 --out DIR``
* ``signoff run signoff/umq_top.toml --only mutants -j 4 --out DIR``

With the stage arrays packed, both proof conversions completed. The slice's
run took 713 s at 0.9 GB peak and proved 8, 11 and 22 of the draw over all
modules and 95 of the control draw equivalent, so their replacements were
drawn. The top's run took 911 s at 5.6 GB peak. Each of its survivors' proofs
ended undecided, and sign-off noted that it did not try survivors for
differences that no output uses, the design being too large.

Every survivor was traced through the RTL, and the bit that it hits was
read from the mutated design that sign-off wrote. Where the bit is one
element of a loop or of a packed stage register, the element was found by
running sign-off's mutated design (``+signoff_mutant=N``) on the new cases,
whose sections each name one element. Five survivors change what the
ports show, and a new case file catches them. Ten change nothing that an
input sequence can bring to an output, and one is left open.

Both runs were repeated with the new cases (602 s at the slice, 947 s at
the top), and the draws did not move. The counts are listed below.

============================ ============== ============== ==============
Draw                         Bar            Release 1.1    With the cases
============================ ============== ============== ==============
slice, all modules           26 of 30       28 of 30       28 of 30
slice, control logic         14 of 20       17 of 20       19 of 20
top, all modules             26 of 30       24 of 30       25 of 30
top, control logic           14 of 20       15 of 20       17 of 20
============================ ============== ============== ==============

The top's draw over all modules stays one below its bar. Its five remaining
survivors (4, 10, 22, 25 and 27) cannot be reached, so no case can bring it
to the bar. It reaches the bar only if sign-off's proofs replace one of
them, which they did not do within their time limit.

Every survivor of the two draws and its verdict are listed below. The
sections that follow give the failing lines and the reasons.

===== ==== ======= ======================= ================================ ===========================
Level No.  Draw    Place                   Change                           Verdict
===== ==== ======= ======================= ================================ ===========================
slice 15   all     engine, issue           op bit 2 stuck at 0 in a match   no port shows it
slice 23   all     engine, verdict queue   clear-mask bit 10 inverted       no port shows it
slice 91   control level-3 free list       found stuck at 1                 no port shows it
slice 98   control engine, runner-up       ``b.valid`` stuck at 0           caught, runner-up section
slice 107  control engine, contexts        ``cache_reply`` inverted         caught, cache section
top   4    all     ``u_slice_1`` root      reset of ``top_pending`` lost    no port shows it
top   7    all     slice 3's reply queue   body write enable stuck at 1     caught, reply queue section
top   10   all     result stage            reply kind bit stuck at 0        no port shows it
top   22   all     ``u_slice_4`` reply     ``rsp_src[1]`` hold inverted     no port shows it
top   25   all     ``u_slice_5`` issue     op constant bit inverted         no port shows it
top   27   all     ``u_slice_5`` issue     op bit 1 stuck at 0 in a match   no port shows it
top   93   control ``u_slice_7`` runner-up ``older(a, d)`` stuck at 0       caught, runner-up section
top   96   control ``u_slice_3`` report    stamp loaded while settling      no port shows it
top   97   control ``u_slice_7`` runner-up ``older(b, d)`` inverted         caught, runner-up section
top   102  control ``u_slice_1`` locks     context 11 not checked           open
top   108  control ``u_slice_0`` offers    ``offer_passed`` term stuck at 0 no port shows it
===== ==== ======= ======================= ================================ ===========================

New cases
---------

The new case file ``mutant_cases.txt`` is read by the resets run after its
own (``+test=resets +also=mutant_cases``), in the top's and the slice's
configurations alike. It begins with a core reset and has three sections,
listed below.

=================================== ============================================ ===========
Section                             Sequence                                     Mutants
=================================== ============================================ ===========
runner-up of every tag level and    In each slice, one source per tag level,     slice 98;
half, every slice                   half of the node and triple of children:     top 93, 97
                                    three headers, a fixed receive of the
                                    oldest, then two any-tag receives of the
                                    source, which must follow the runner-up
cached candidate answered as a      X loses an any-source receive and is         slice 107
walk frees its context, every       cached; a fixed receive of an empty key
slice                               takes the lowest context, the next
                                    any-source receive comes 6 to 8 cycles
                                    later and is answered from the cache as
                                    that walk frees its context, and a receive
                                    of X's key follows at once
reply queue of slice 3 full with    res_ready held low, nine receives set the    top 7
its body pointers at entry 5        queue's pointers to entry 5, then fifteen
                                    fill it, and all are released
=================================== ============================================ ===========

The triples of the first section put the second oldest child where one
compare of the runner-up's four-way pick alone decides it (pair b against
a, a against d, and b against d). The cache section's timing is exact:
only the any-source receive offered 7 idle cycles after the fixed receive
is answered from the cache in the cycle after the walk released the lowest
context, and the sequences at 6 and 8 keep it covered if the pipeline
moves by a cycle.

Each caught mutant was applied by hand to a copy of the RTL outside the
repository, in its own slice instance, and each failed the resets run on
the line below. Sign-off's mutated design with that mutant alone switched
on failed on the same line, and with no mutant it passed. Lines are those
of ``mutant_cases.txt``.

======= ======= ================================== ===== =====================================
Level   Mutant  Place and change                   Line  Failure
======= ======= ================================== ===== =====================================
slice   98      ``u_slice_0``, level-3 runner-up,  874   matched ``...1e1e8a8`` (the youngest
                children 0 to 7: ``b.valid``             header), expected ``...1214556``
                stuck at 0 in the a-against-b
                compare
slice   107     ``u_slice_0``: the cached reply's  1188  the receive of X's key matched X
                context source written when              (``...2458c56``), expected its
                ``cache_reply`` is low, not when         successor (``...246ddb9``)
                it is high
top     7       body entry 5 of slice 3's reply    1519  result ``6001738561d920bf`` (the
                queue written in every cycle in          fifteenth reply) for the fifth,
                which the write pointer is 5             expected ``600123d851ec5fb8``
top     93      ``u_slice_7``, level-2 runner-up,  865   matched ``...1d84b33``, expected
                children 8 to 15: ``older(a, d)``        ``...118ddf6``
                stuck at 0
top     97      ``u_slice_7``, level-1 runner-up,  801   matched ``...198f095``, expected
                children 0 to 7: ``older(b, d)``         ``...0d8efc3``
                inverted
======= ======= ================================== ===== =====================================

The file holds 1,368 events and adds 3 us to the resets run's 72 us of
simulated time. The sign-off of the bench with the new plusargs
(``signoff run signoff/umq_top.toml --only bench``) passed, every run
passing, with the twelve runs at 28.8 s together and the resets run at
2.3 s.

Survivors that no sequence reaches
----------------------------------

The survivors that change nothing an input sequence can bring to an
output, and why, are listed below.

======= ======= ================================ ============================================
Level   Mutant  Place and change                 Why no port shows it
======= ======= ================================ ============================================
slice   15      bit 2 of the request's op stuck  The spine issues only ops 0 to 4 (spine
                at 0 in the receive match of     design description, section 2.2), and the
                ``head_issue_head``              mutant changes the issue condition of op 5
                                                 alone, which takes the error branch.
slice   23      bit 10 of the push's clear mask  A push to another entry clears
                of ``verdict_decided``           ``decided[10]``, which matters only while
                inverted                         entry 10 holds a verdict that waits. Verdicts
                                                 wait only while the held candidate is not
                                                 filed, a second-offer walk is in stages 1
                                                 and 2, or a promotion, refresh or committed
                                                 rewrite is due, and then no any-source walk
                                                 can reach stage 7 and no cached reply can be
                                                 given. A push to entry 10 keeps the bit,
                                                 which matters only if entry 10's last
                                                 verdict came after the fifteen pushes to
                                                 the other entries, each of which clears it.
                                                 That needs sixteen requests awaiting
                                                 verdicts, and the spine's credits allow
                                                 twelve.
slice   91      found of the level-3 free list   An insert that needs a new level-3 node needs
                stuck at 1                       a new level-4 node too, and every allocated
                                                 level-3 node has one below it, taken ones
                                                 included, so level 4 is full whenever level 3
                                                 is and the insert is refused all the same.
top     4       ``u_slice_1`` root:              As 4 of the draw of f7cc748. From the second
                ``top_pending`` loses its reset  of the slice's reset edges on the register is
                                                 0, as in the design.
top     10      result stage: bit 2 of slice     As 10 of the draw of f7cc748. A slice
                4's reply kind stuck at 0 in     answers a spill with kind 6 or 3 only, and
                ``single_kind``                  the mutant turns 6 into 2, which is still
                                                 emitted.
top     22      ``u_slice_4``: ``rsp_src[1]``    As 23 of the draw of f7cc748. The bit
                inverted on the reply            toggles only while ``rsp_valid`` is low,
                register's hold input            when the RSP station's bank of slice 4 does
                                                 not sample it.
top     25      ``u_slice_5``: bit 2 of the      The branch issues only the committed
                issued op set in the urgent      candidate's rewrite pass, and every use of a
                pass branch (a constant of the   stage's op is gated by the pass being a walk.
                issue word)
top     27      ``u_slice_5``: bit 1 of the      Only an any-source request answered without
                request's op stuck at 0 in the   a walk sets ``miss``. With it clear, that
                insert, receive and cancel       pass reads the trie along the request's
                group of ``head_issue``          ignored source and tag in a slot that the
                                                 issue rules reserve for a walk, and replies
                                                 in stage 7 with its set kind. Nothing reads
                                                 what it read.
top     96      ``u_slice_3``: ``report_stamp``  As 94 of the draw of f7cc748. The stamp is
                loaded while the root settles    used only with ``report_valid``, which still
                                                 waits for the root. An unsettled root holds a
                                                 state between SRC writes, never younger than
                                                 the headers held, and a new source's insert
                                                 is covered by the pending report. At most a
                                                 spill is answered with kind 3 and dropped.
top     108     ``u_slice_0``: ``verdict_take &  A verdict taken with two offers clears
                verdict_head_candidate`` stuck   ``offer_passed`` later in the same block, so
                at 0 in the stage-7 load of      the register is loaded as in the design.
                ``offer_passed``                 Logically equivalent.
======= ======= ================================ ============================================

For 23, a monitor in a copy of the bench outside the repository saw, over
the twelve runs and in every slice, no push while a verdict waited, and at
most three verdict queue entries in use.

The comparison of every output of the top, ``make mutant-diff``, now reads
``tests/mutants/release11_survivors.toml``. It holds these ten survivors as
RTL edits, the slice's in ``u_slice_0``, and mutant 98 of the slice's draw
as its bad input. The run with the new cases took 13 minutes and ended
``MUTANT DIFF PASS``: none of the ten changes any output in any cycle of the
24 runs, and 98 differs in both starts of the resets run, first at trace
line 4408 (``res_data 4000680001e1e8a8`` against ``4000680001214556``).
With 98 listed as ``same`` it ends ``MUTANT DIFF FAIL`` (``outputs differs,
expected same``). The comparison covers the bench's stimulus only, so it
supports the reasons above rather than proves them.

Open
----

Mutant 102 of the top's control draw (``u_slice_1``: the lock of context 11
not seen by the stage-2 check of a walk from the root) was neither caught
nor shown to be out of reach. Context 11 is taken only with the other eleven
in use. A stream of requests holds at most ten, because the pass queue's
bound keeps walks and queued descriptors at eight and at most two passes
are in flight when a walk issues, so both hold registers must be full as
well. A walk from the root must then meet the source of the operation on
context 11 while that operation still holds its lock. Over the twelve runs
no slice had more than ten contexts in use, and context 11 was never
locked. No case was built, and the control draw passes without it.
