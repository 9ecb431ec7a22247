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
