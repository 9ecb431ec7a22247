.. ===========================================================================
.. release11.rst  First layout of the release 1.1 RTL
.. ===========================================================================

====================================
Release 1.1, first slice layout
====================================

Slice run 32 is the first layout of the release 1.1 RTL (commit bded724,
two offers, twelve credits, eight-entry pass queue), made with ``make
final-slice`` from the flow of release 1.0, unchanged, in the frozen
outline. Synthesis gave 61,935 cells (53,122 at release 1.0), which start
at 56.9% utilization on the frozen core. Placement, the clock tree and
routing completed with no overflow and no router violation, and 675 hold
buffers were inserted (685 at release 1.0).

``signoff run signoff/umq_slice.toml --only slack,electrical`` passed the
electrical check (13 of 13) and failed setup in the func mode at SS: 1,220
of 30,040 endpoints miss, by 69.22 ns in all. Hold holds at +9.1 ps. The
worst paths are listed below (``timing/func/SS/setup.rpt`` of that run).

::

   Startpoint: u_engine.s[6121]$_SDFF_PP0_
   Endpoint: u_engine.u_header.u_macro
                                          -0.1395   slack (VIOLATED)
   Startpoint: u_engine.header_free[206]$_SDFF_PP1_
   Endpoint: u_engine.s[1002]$_SDFF_PP0_
                                          -0.1323   slack (VIOLATED)

Two paths that release 1.1 added lead. The HDR address in stage 6 now
selects between the chain head and the successor of a second-offer walk
of branch 5, after the T4 read data's select. The insert wait compares
the held candidate's entry with the lowest free entry, the output of the
256-bit find-first encoder, and feeds the decision to issue, so the free
list reaches the stage-1 register through the encoder, the compare and the
issue select. Neither path has been worked on. The fixes to try next are
to carry the successor's address in the stage so that the select moves
ahead of the T4 data, and to register the insert wait's compare on the free
list of the previous cycle, which the one-insert rule of the slice design
description (5.7) allows. The top has not been laid out with this RTL.

Closing the slice at SS
=======================

The 1,220 failing endpoints of run 32 fall into a few groups, listed below
from a timing session on that run's sign-off database and SPEF (func, SS).

======================================== ======================================== ========= =========
Start                                    End                                      Endpoints Worst ps
======================================== ======================================== ========= =========
stage registers                          HDR macro address and enable              9        -139.5
``header_free``                          stage-1 registers                         70       -132.3
intake ``waiting``                       ``cache_valid``, ``context_source``       18       -128.2
``verdict_read``                         ``context_source``, stage 1, locks        283      -122.7
HDR macro                                ``header_free``, ``level_free``           424      -85.4
root ``top_input``                       root ``post_node``, ``oldest_node``       9        -69.8
======================================== ======================================== ========= =========

Synthesis already left the ``verdict_read`` group 178 ps short. Its path
runs through the 16-way select of the verdict queue's head on the read
pointer, the take decision, the offer check and the issue select into
127 loads of the stage-1 register. The ``header_free`` group runs through
the 256-entry find-first encoder into the insert wait's compare and the
same issue select. Every other group was within about 85 ps, so the rest
was left to cell choice.

Run 33 changed only the flow. Timing repair was allowed to take SLVT cells,
as the top's repair already does, and global routing then ended at +2.8 ps
in the flow's timer against -195.1 ps in run 32. Sign-off read +10.2 ps of
setup and +8.9 ps of hold at 13.9% SLVT, but electrical failed with 15 pins
over the 320 ps slew limit.

Run 34 added two RTL changes (commit e678412). The verdict queue's head
entry is copied into three flops, loaded with the entry at the pointer's
next value, so the take decision reads flops instead of the 16-way select.
A bind check in every bench run saw the copy equal to the queue's entry in
every cycle, and a copy of the check that compared the next entry failed
in thousands of cycles. The insert wait judges the free lists as they stood
in the last cycle and covers stages 1 to 7, since releases only lengthen
the wait and an allocation of the last cycle is still in stage 7. The
sustained run kept 0.919 and every bench run passed. Setup rose to
+16.2 ps and hold to +12.9 ps, but 24 pins were over the slew limit.

Those pins are all on the scan enable's buffer tree. The func constraints
hold ``scan_en`` at 0, so the design repair passes over that tree, and the
timing repair at global routing sized down its inverters (one INVx1 drove
eleven INVx3 loads at 340 ps). Run 35 adds a hook after global routing that
lifts that hold, runs the design repair again with a 15% slew and
capacitance margin, legalizes, routes the changed nets and writes the
guides again. It found 25 violations and inserted 20 buffers.

========================= ========= ========= ========= =========
Sign-off figure           Run 32    Run 33    Run 34    Run 35
========================= ========= ========= ========= =========
setup, SS                 -139.5 ps +10.2 ps  +16.2 ps  +9.8 ps
hold                      +9.1 ps   +8.9 ps   +12.9 ps  +13.1 ps
electrical                pass      15 over   24 over   pass
synthesis cells           61,935    61,935    64,130    64,130
SLVT share                0%        13.9%     -         12.71%
========================= ========= ========= ========= =========

Setup fell by 6.4 ps from run 34 to run 35, which the larger scan enable
drivers explain only in part. The placed cells are 70,928 (logic, without
taps and fill) and the cells and macros cover 60.87% of the core, both from
``make slice-utilization``. The SLVT share is from ``make vt-share-slice``.

Top layout on the closed slice
==============================

Top run R39 is the first top of release 1.1, placed and routed on the views
of slice run 35 with the flow of release 1.0 and one added repair. The
spine's twelve-entry queues and the second offers raised the top's own
cells at synthesis from 17,671 to 23,542 (limit 24,000). It routed with no
overflow and no router violation, with 1,701 hold buffers (1,173 in R37).
``signoff --only slack,electrical`` passed with setup +10.6 ps and hold
+11.5 ps. ``make flat-timing`` passed every mode and corner, with setup
+3.7 ps (func, SS, inside a slice) and hold +12.2 ps (FF). A separate
``signoff --only ir`` run passed at 1.04%, where release 1.0's top read
6.09% with one node per slice (see below).

The added repair concerns the hand-off views. They are written without the
stated driving cell, so an event input reaches its register about 50 ps
earlier than under the func constraints. At release 1.0 that left
``ev_data[9]`` at -36.2 ps of hold at SS. After the shift-mode hold repair,
the clock tree hook now repairs the event inputs' hold once more with
their minimum input delay lowered by 55 ps, the stated driver's delay at
SS. The views read back with a worst hold of -5.5 ps at SS.

========================== ================ ================ ================
Views' hold at SS (STA)    R39 (ev, 55 ps)  R40 (+res, 75)   R41 (+res, 50)
========================== ================ ================ ================
res_ready to skid_valid    -7.4 ps          -10.5 ps         -11.5 ps
ev_data to the intake      -3.5 ps          not read         -4.2 ps
========================== ================ ================ ================

R40 and R41 added ``res_ready`` to the repaired inputs. The repair stopped
with 107 endpoints whose hold would take setup slack that the repair could
not win back, and the result stage's registers came out worse, so both
were dropped and R39 was built again, with the same paths and figures. The
integration notes (section 10) give the 10 ps that an integrator with a
driver faster than the stated one must keep at these pins.

The top IR rows of release 1.0 were tool rows: sign-off 1.6d joined each
slice's current to its pins at one node. A ``signoff --only ir`` run on
R39 read 1.04%, but without the power check, and the full sign-off of the
normal ``make signoff`` read 6.36% on VDD and 6.60% on VSS at the same
single nodes, so the rows stay. ``make ir-top`` reads 1.26% and 1.21%.

The other checks of the sign-off script ran on R39 with slice run 35:
``make vt-share`` (slice 12.71%, top 18.08%), ``make four-state`` (70
signals), ``make scan-shift-slice`` and ``make scan-shift-top`` (all
chains), ``make power-ratio`` (1.59%) and the hand-off read-back (30 of 30
reads).

Normal make signoff of commit f7e76a4
=====================================

A ``make signoff RELEASE=1`` of commit 307846b on a clean clone rebuilt both
levels with DEFs identical to slice run 35 and top run R39, and its slice
sign-off passed every check but ``record``, because ``runs/signoff.csv``
still held release 1.0's figures. It was stopped after the own checks. The
normal ``make signoff`` of commit f7e76a4, on a clean clone with an empty
``build/``, then took 118 minutes and ended as listed below, again with
identical DEFs. It wrote the new record.

====================== ======= ==============================================
Step                   Result  Figures
====================== ======= ==============================================
slice layout           pass    253 s
top layout             pass    722 s
slice sign-off         PASS    28 checks; setup +9.8 ps SS, hold +13.1 ps FF;
                               IR 0.43%; coverage 99.49% / 99.60%; mutants 28
                               of 30 and 19 of 20
scan shift, both       pass    every chain
four-state reset       pass    70 signals
flat timing            pass
SLVT share             pass    slice 12.71%, top 18.08%
slice utilization      pass    60.87%
power ratio            pass    1.59%
mutant comparison      pass    ten survivors unchanged, one caught
top sign-off           FAIL    26 checks pass; slack -0.098 ps (ev_data[7]),
                               ir 6.36% / 6.60% (tool rows), mutants 25 of 30
                               (open); hold +12.1 ps; coverage 99.59% /
                               99.70%; power 553.3 mW
top IR drop (own)      pass    1.26% VDD, 1.21% VSS
bus plan               FAIL    437 of 447 items
====================== ======= ==============================================

The setup miss at ``ev_data[7]`` was not seen by the ``--only
slack,electrical`` run of the same DEF (+10.6 ps) and has not been traced.
The bus plan's failures are the plan's own release 1.0 figures (station
flop counts, the new ``rsp_second`` wire, CTL.1 repeaters). Each open item
stands in ``signoff/pending``.

Top run R43: setup margin kept by the event inputs' repair
==========================================================

The setup miss of R42 sat on a path that the event inputs' extra hold
repair had padded: ``ev_data[7]`` reaches ``u_intake.u_in_bank.q[7]``
through three hold buffers (about 100 ps at SS) after its input buffers,
and the intake's clock arrives about 117 ps before the reference register
of the port budget. That repair ran with no setup margin at placement, and
the routed repair of R39 read the worst setup slack at +4.8 ps against its
margin of 15 ps. The two sign-off runs of the same DEF differ by 10.7 ps
on this path (+10.6 ps in ``signoff --only slack,electrical``, -0.098 ps
in the full run); that difference was not traced.

From commit be3e205 the event repair keeps the routed repair's setup
margin (15 ps). Top run R43, built from the placement of R39 with that
change, is listed below against R39 and R42.

================================= ============ ============
Figure                            R39 / R42    R43
================================= ============ ============
hold buffers of the event repair  444          401
hold buffers in the routed top    1,701        1,647
cells in the routed top           33,329       33,230
routed repair, worst setup        +4.8 ps      +16.2 ps
sign-off setup, SS (--only)       +10.6 ps     +15.3 ps
sign-off hold (--only)            +11.5 ps     +12.7 ps FF
views' hold at SS (read-back)     -5.5 ps      -15.7 ps
``make bus-plan``                 437 of 447   447 of 447
================================= ============ ============

The bus plan's 447 items pass on R42 and R43 once the plan gives release
1.1's stations (commit 50b4513). The hand-off read-back passed 30 of 30
reads on R43; its worst hold under the views' constraints fell by 10 ps,
and the integration notes (section 10) now ask an integrator with a
driver faster than the stated one to hold the event inputs and
``res_ready`` 20 ps. The top built by ``make handoff`` from scratch gave a
DEF identical to R43.

Normal make signoff of commit 50b4513
=====================================

The normal ``make signoff`` of commit 50b4513 ran on a clean clone with an
empty ``build/`` and took 102 minutes. It rebuilt the slice with a DEF
identical to slice run 35 (slice run 37) and the top with a DEF identical
to R43 (top run R44), and every step passed, as listed below. It wrote the
record in ``runs/signoff.csv`` (commit 96a6d30).

====================== ======= ==============================================
Step                   Result  Figures
====================== ======= ==============================================
slice layout           pass    176 s
top layout             pass    505 s
slice sign-off         PASS    28 checks; setup +9.8 ps SS, hold +13.1 ps FF;
                               IR 0.43%; coverage 99.49% / 99.60%; mutants 28
                               of 30 (3 more proved equivalent) and 19 of 20
scan shift, both       pass    every chain
four-state reset       pass    70 signals
flat timing            pass    setup +3.7 ps (func, SS, inside a slice), hold
                               +13.5 ps (FF); ports setup +19.4 ps, hold
                               +13.5 ps
SLVT share             pass    slice 12.71%, top 18.53%
slice utilization      pass    60.87%
power ratio            pass    1.59%
mutant comparison      pass    ten survivors unchanged at the ports in 24
                               runs, the bad-input mutant 98 caught
top sign-off           OPEN    27 checks pass; setup +15.3 ps SS, hold
                               +12.7 ps FF; coverage 99.59% / 99.70%; power
                               553.3 mW; open under their pending rows:
                               mutants 25 of 30 (17 of 20 in control), ir
                               6.36% / 6.60% (tool rows)
top IR drop (own)      pass    1.32% VDD, 1.21% VSS
bus plan               pass    447 of 447 items
====================== ======= ==============================================

The sign-off's IR figures at the top are again those of one node per slice
(``u_slice_0`` for VDD, ``u_slice_1`` for VSS), so both rows stay tool rows.

Release run of commit 790c2ae
=============================

A ``make signoff RELEASE=1`` of commit 790c2ae, which holds the record of
the normal run above, ran on a clean clone with an empty ``build/`` and
took 122 minutes. It rebuilt both levels with DEFs identical to slice run
35 and top run R43 (slice run 38, top run R45) and ran ``signoff run
--release`` at each level. Thirteen of its 14 steps passed, as listed below.

====================== ======= ==============================================
Step                   Result  Figures
====================== ======= ==============================================
slice layout           pass    264 s
top layout             pass    673 s
slice sign-off         PASS    29 checks at the release bars, the record
                               among them (56 of 56 figures); setup +9.8 ps
                               SS, hold +13.1 ps FF; mutants 28 of 30 and 19
                               of 20
scan shift, both       pass    every chain
four-state reset       pass    70 signals
flat timing            pass    setup +3.7 ps (func, SS), hold +13.5 ps (FF)
SLVT share             pass    slice 12.71%, top 18.53%
slice utilization      pass    60.87%
power ratio            pass    1.59%
mutant comparison      pass    ten survivors unchanged, mutant 98 caught
top sign-off           FAIL    28 checks pass, the record and slack among
                               them (setup +15.3 ps SS, hold +12.7 ps FF);
                               fails mutants (25 of 30, 17 of 20 in control)
                               and ir (6.36% / 6.60%, tool rows), the two
                               items of ``signoff/pending``
top IR drop (own)      pass    1.32% VDD, 1.21% VSS
bus plan               pass    447 of 447 items
====================== ======= ==============================================

The slice is signed off at the release bars. The top's release sign-off
fails only on the two open items, which the release bars do not excuse.
The excerpts ``signoff_umq_slice.txt`` and ``signoff_umq_top.txt`` are
taken from this run.

Normal make signoff of commit f692e8d
=====================================

Commit f692e8d adds the fourth section of ``mutant_cases.txt``, which
catches the top's control survivor 102 (``runs/mutants.rst``, section
Context 11), and changes neither the RTL nor the flow. A ``make signoff``
of it on a clean clone with an empty ``build/`` rebuilt both levels with
DEFs identical to slice run 35 and R43 (slice run 39, top run R46) and
took 117 minutes. Every step passed, and the figures differ from the
normal run of commit 50b4513 only in the top's control draw, as listed
below.

====================== ======= ==============================================
Step                   Result  Figures
====================== ======= ==============================================
slice sign-off         PASS    28 checks; setup +9.8 ps SS, hold +13.1 ps FF;
                               mutants 28 of 30 and 19 of 20
flat timing            pass    setup +3.7 ps (func, SS), hold +13.5 ps (FF)
mutant comparison      pass    ten survivors unchanged, mutant 98 caught
top sign-off           OPEN    27 checks pass; setup +15.3 ps SS, hold
                               +12.7 ps FF; power 553.3 mW; open under
                               their pending rows: mutants 25 of 30 (18 of
                               20 in control, 102 now caught), ir 6.36% /
                               6.60% (tool rows)
top IR drop (own)      pass    1.32% VDD, 1.21% VSS
bus plan               pass    447 of 447 items
====================== ======= ==============================================

The other steps (layouts, scan shift, four-state reset, SLVT share, slice
utilization and power ratio) passed with the figures of the normal run
above. The record that the run wrote equals the committed one.

Before this run, two shorter runs on R43 tried the tool rows and the
survivors again. ``signoff run signoff/umq_top.toml --only power,ir`` read
1.11% on VDD and 0.99% on VSS, but its power was 10.06 mW: with no run of
the slice's own beside it (``levels`` fails so), the slices' 543 mW are
left out, so it says nothing about the rows. The full run above still
joins each slice's current at one node and reads 6.36% and 6.60%. A
mutants run with ``patience = 5`` in a scratch copy of the top's
configuration left the counts unchanged (``runs/mutants.rst``).
