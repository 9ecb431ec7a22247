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
